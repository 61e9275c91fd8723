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

# Clone the clock gates whose registers lie apart, one gate per group of registers, and size
# every gate to its load. The clones load their enable nets across the die, so those nets are
# buffered again before the gates are legalized.
source flow/clock_gates.tcl
clone_spread_gates 45
size_clock_gates
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement -max_displacement {2000 500}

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
# LVT on the longer core_clk branches. The roots are the south-edge clock pins, and every level of
# the builder's H-trees takes the root buffer: BUFx12f gave 7 ps more setup after global routing
# than BUFx16f at the same skew, with 54 um2 less clock buffer (ct-02). The builder
# times each gated branch and delays the other branches to match it, which is why the gates are
# cloned first. It finds no layout for its dummy load cells when both corners are loaded
# (CTS-0118), so it goes without.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load

# Move the low clock buffers that the builder left far from their loads.
recentre_clock_buffers 25

# Give each lane clock gate only the leaves that its word needs.
rebuild_lane_gate_leaves BUFx8_ASAP7_75t_SL 20
detailed_placement -max_displacement {2000 500}

# Time the trees from here on, with the port budgets taken from the mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/ppmd_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock each SRAM through a buffer of its own, fed from the ungated core_clk tree at the tap that
# brings its clock pin nearest the planned arrival: sram_lead_ps ahead of the mean core_clk
# register at SS. The lead keeps the macros' 50 ps hold on the write inputs within reach of a
# register's clock-to-output delay, and it gives the read paths the same time back. The taps are
# found from the clock port through buffers alone, so that no macro lands behind a clock gate.
set sram_lead_ps 30
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set sram_target [expr {$register_mean - $sram_lead_ps}]
puts [format "core_clk registers at %.1f ps mean at SS, SRAM clock target %.1f ps" $register_mean $sram_target]

# Place each buffer in the rows under its macro column, 6 um apart for a stacked pair. Gathered in
# one corner at the top of the core, the eight buffers dropped the supply by 5%.
set core_top [[$block getCoreArea] yMax]
set macro_row_bottom $core_top
foreach pin $sram_clock_pins {
  set macro_row_bottom [expr {min($macro_row_bottom, [[[$pin getInst] getBBox] yMin])}]
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set buffers {}
foreach pin $sram_clock_pins {
  set macro_box [[$pin getInst] getBBox]
  set x [expr {[$macro_box xMin] + ([$macro_box yMax] == $core_top ? 7 : 1) * $dbu}]
  set y [expr {$macro_row_bottom - 3 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_[llength $buffers]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_[llength $buffers]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend buffers $buffer
}

# Feed each buffer from the tap within 60 um whose arrival, plus the buffer's own delay, comes
# nearest the target. The buffer delay starts at 25 ps and is then taken from the timed result,
# macro by macro, for a second choice.
proc tap_arrival {net} {
  return [get_property [get_pins [[[$net getFirstOutput] getInst] getName]/Y] arrival_max_rise]
}
set taps {}
foreach net $ungated {
  if {[$net getFirstOutput] ne "NULL"} {
    lappend taps [list $net [tap_arrival $net] {*}[[[$net getFirstOutput] getInst] getLocation]]
  }
}
set delays [lrepeat [llength $buffers] 25.0]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach buffer $buffers delay $delays {
    lassign [$buffer getLocation] x y
    set best ""
    set best_error 1e18
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) > 60 * $dbu} continue
      set error [expr {abs($arrival + $delay - $sram_target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::error FLW 4 "no ungated core_clk tap within 60 um of [$buffer getName]"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  estimate_parasitics -placement
  set delays {}
  foreach buffer $buffers pin $sram_clock_pins {
    set feed [[$buffer findITerm A] getNet]
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    lappend delays [expr {$arrival - [tap_arrival $feed]}]
    puts [format "pass %d: %s/clk by %s from %s at %.1f ps" $pass [[$pin getInst] getName] [$buffer getName] \
      [$feed getName] $arrival]
  }
}

# Give the register clock pins that still lie more than 50 um from their leaf buffer a buffer of
# their own, ahead of hold repair and routing.
source flow/netlist_edits.tcl
split_long_clock_leaves
estimate_parasitics -placement

# Delay the early branches of the core_clk tree by a slower Vt, to within 55 ps of the latest
# register. In rt-04 the tree stage read 78.3 ps, the symbol buffer's bank 0 read data earliest.
source flow/clock_skew.tcl
lift_early_clock_branches core_clk 55 6 {estimate_parasitics -placement}

# Order each scan chain by clock leaf now that every register's leaf is final, so that few
# neighbours on a chain hang on different branches when hold is repaired.
source flow/scan_order.tcl
order_scan_chains
estimate_parasitics -placement
global_connect
write_db $build_dir/5_1_tree.odb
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

repair_timing -setup -repair_tns 100 -setup_margin 0
remove_scan_strings

# Repair hold on the functional paths first, with the scan inputs' hold checks set false for the
# pass, and then on the shift paths with a smaller margin. A shift path is a short wire between
# neighbours on a chain, which routing barely changes. With 15 ps on every path, 7,538 of rt-03's
# 9,786 hold buffers sat on scan inputs. The scan enable's case value does not turn the scan
# input checks off, because the timer does not apply the library's conditions to them.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_case_analysis 0 [get_ports scan_en]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -repair_tns 100
unset_path_exceptions -hold -to $scan_inputs
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -repair_tns 100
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
