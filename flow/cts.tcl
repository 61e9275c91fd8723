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
# LVT on the longer core_clk branches. The roots are the south-edge clock pins.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Hang each SRAM clock pin on the register tree net whose buffer is nearest to it.
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0 && [string match {BUF*} [[$driver getMaster] getName]]} {
    lappend leaf_nets [list $net {*}[$driver getLocation]]
  }
}
foreach pin $sram_clock_pins {
  set pin_box [$pin getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set best ""
  set best_distance 1e18
  foreach entry $leaf_nets {
    lassign $entry net buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s/clk on %s, %.1f um from its buffer" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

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
repair_timing -setup -repair_tns 100 -setup_margin 0
remove_scan_strings
repair_timing -hold -hold_margin 15 -repair_tns 100
detailed_placement -max_displacement {2000 500}
optimize_mirroring
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]

# reports and checks
estimate_parasitics -placement
report_stage 5_cts
check_supplies
check_constraints
write_db $build_dir/5_cts.odb
