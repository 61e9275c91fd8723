# ppmd clock trees

source flow/common.tcl
source flow/corners.tcl

read_db $build_dir/4_place.odb
read_corner_libraries
read_constraints constraints/ppmd_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */SDFH*]

# The platform estimates clock wires at 51 ohm/um. The trees are routed on M4 to M7, and M5's 19
# ohm/um is nearer what they get.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets, because the tree builder would give the macros a
# tree of their own, clocked well ahead of the registers that read and write them.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the clock nets"

# Build the trees with SLVT buffers, because the 350 ps insertion budget leaves no room for
# LVT on the longer core_clk branches. The roots are the south-edge clock pins. The builder
# clocks the 70 gates on core_clk as macros and delays the register tree to match them. It finds
# no layout for its dummy load cells when both corners are loaded (CTS-0118), so it goes without.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load

# Clock each SRAM through a buffer of its own, driven from the ungated
# core_clk net three levels above the nearest register leaf. The macro then clocks near the
# registers around it, not 40 to 80 ps after them as from the leaf net itself, which eases its
# 50 ps hold time on the write inputs and helps the read path. The nets are found from the clock port through buffers alone, so that no
# macro lands behind a clock gate.
set ungated [list [[$block findBTerm core_clk] getNet]]
for {set index 0} {$index < [llength $ungated]} {incr index} {
  foreach iterm [[lindex $ungated $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $ungated $output] < 0} {
        lappend ungated $output
      }
    }
  }
}
set leaf_buffers {}
foreach net $ungated {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    lappend leaf_buffers $driver
  }
}
puts "[llength $ungated] ungated core_clk nets, [llength $leaf_buffers] of them clock registers"
set dbu [$block getDbUnitsPerMicron]

# Place each buffer in the rows under its macro column, 6 um apart for a stacked pair. Gathered in
# one corner at the top of the core, the eight buffers dropped the supply by 5%.
set core_top [[$block getCoreArea] yMax]
set macro_row_bottom $core_top
foreach pin $sram_clock_pins {
  set macro_row_bottom [expr {min($macro_row_bottom, [[[$pin getInst] getBBox] yMin])}]
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set count 0
foreach pin $sram_clock_pins {
  set macro_box [[$pin getInst] getBBox]
  set x [expr {[$macro_box xMin] + ([$macro_box yMax] == $core_top ? 7 : 1) * $dbu}]
  set y [expr {$macro_row_bottom - 3 * $dbu}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [[$feed getFirstOutput] getInst]
    if {![string match {BUF*} [[$driver getMaster] getName]]} break
    set feed [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s/clk by %s from %s, beside leaf buffer %s %.1f um away" [[$pin getInst] getName] \
    [$buffer getName] [$feed getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr count
}
global_connect
write_db $build_dir/5_1_tree.odb

# Time the trees from here on, with the port budgets taken from the mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/ppmd_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

# The flow times the scan enable, so shift paths get hold repair too. The sign-off modes hold it
# by case analysis.
unset_case_analysis [get_ports scan_en]

# Legalize the clock buffers, then repair setup at SS and hold at both corners. The hold margin
# covers the SRAM inputs, whose typical-only view hides some of their hold need.
detailed_placement -max_displacement {2000 500}
estimate_parasitics -placement

# Upsize the clock buffers whose registers or SRAMs see more than 50 ps at SS, because sign-off
# holds clock pins to 60 ps at TT and the spread leaves of some gated trees came out above it
# after routing.
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 50} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[lsearch -exact {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} [get_property $driver ref_name]] >= 0} {
    dict set upsized [get_full_name $driver] $driver
  }
}
foreach driver [dict values $upsized] {
  replace_cell $driver BUFx16f_ASAP7_75t_SL
}
puts "[dict size $upsized] clock buffers upsized: [dict keys $upsized]"
detailed_placement -max_displacement {2000 500}
estimate_parasitics -placement

# Delay the gated core_clk branches whose registers all clock more than 75 ps ahead of the latest
# register, by one buffer after the gate. The tree builder balances the 70 gated branches only
# coarsely, and rt-01 routed with 89.7 ps of skew against 80 ps, its earliest registers all behind
# the read gate of one symbol buffer bank.
proc clock_sinks {net} {
  set sinks {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend sinks {*}[clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {[get_property $load is_clock]} {
      lappend sinks $load
    }
  }
  return $sinks
}
set latest 0
set core_sinks {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  dict set core_sinks [get_full_name $pin] 1
}
set delayed {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set arrivals {}
  foreach pin [clock_sinks [get_nets -of_objects $output]] {
    if {[dict exists $core_sinks [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} continue
  if {$latest - [tcl::mathfunc::min {*}$arrivals] > 75 && [tcl::mathfunc::max {*}$arrivals] + 25 < $latest} {
    lappend delayed $gate
  }
}
set count 0
foreach gate $delayed {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
    -buffer_name clock_delay_$count -net_name clock_delay_$count \
    -location [lmap value [[sta::sta_to_db_inst $gate] getLocation] {expr {$value / 1000.0}}]
  incr count
}
puts [format "latest core_clk register at %.1f ps, %d gated branches delayed: %s" $latest $count [lmap gate $delayed {get_full_name $gate}]]
detailed_placement -max_displacement {2000 500}
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -setup_margin 0
remove_scan_strings
repair_timing -hold -hold_margin 15 -repair_tns 100
detailed_placement -max_displacement {2000 500}
optimize_mirroring
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]

# checks, database and reports
check_supplies
check_constraints
write_db $build_dir/5_cts.odb
estimate_parasitics -placement
report_stage 5_cts
