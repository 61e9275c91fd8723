# ppmd placement

source flow/common.tcl
source flow/corners.tcl

# CI_PLACE=1 leaves out the setup repair and writes to a folder of its own, so that the clock
# tree stage never reads a database placed without it.
set ci_place [expr {[info exists ::env(CI_PLACE)] && $::env(CI_PLACE)}]
set place_dir [expr {$ci_place ? "$build_dir/ci" : $build_dir}]

read_db $build_dir/3_pdn.odb
read_libraries
read_constraints constraints/ppmd_func.sdc
check_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
file mkdir $place_dir/reports

# The flow times the scan enable, so its tree is buffered and the shift paths are repaired.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Drop the synthesis buffers, so that repair buffers the placed nets afresh.
remove_buffers

# Each lane's input registers beside its own pins, held through global placement
# (flow/lane_inputs.tcl).
source flow/lane_inputs.tcl
set lane_input_registers [place_lane_input_registers 1.0]

# Keep room for the tree stage beside the lane pins, where the lane units, deskew and reassembly
# crowd together. Without it the strip's densest 10 um tiles read 60 to 62% after global placement,
# and in release 1.0 the tree stage took them to 78 to 92%. A partial blockage over the west zone
# from y = 55 to 125 um that limits density to 80% takes them to about 49%. It is removed before
# legalization, because the legalizer treats it as a full blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set lane_room [odb::dbBlockage_create $block [$core_box xMin] [expr {round(55.0 * $dbu)}] \
  [expr {[$core_box xMin] + round(45.0 * $dbu)}] [expr {round(125.0 * $dbu)}]]
$lane_room setMaxDensity 80.0

# global placement
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density
release_lane_input_registers $lane_input_registers
odb::dbBlockage_destroy $lane_room

# Cells left over the macro row go to the side of their nets before anything is legalized
# (flow/macro_row.tcl). The 8 um channel and 2 um halo are the row cuts of flow/floorplan.tcl.
source flow/macro_row.tcl
move_cells_off_macro_row 8.0 2.0 40

# Gather each lane's Gray pointers and their synchronizers at the group's centre, so that
# legalization packs them together beside the lane unit. Global placement alone strung lane 1's
# 29 flops along a 20.5 um strip in rt-14.
foreach lane {0 1 2 3} {
  set group {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_lane_rx${lane}.*" $name] && [[$inst getMaster] isSequential]
        && [regexp {write_gray|read_gray} $name]} {
      lappend group $inst
    }
  }
  if {$group eq {}} {
    utl::error FLW 81 "no Gray pointer flops found in lane $lane"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {round($sum_x / [llength $group])}]
  set centre_y [expr {round($sum_y / [llength $group])}]
  foreach inst $group {
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  }
  puts [format "lane %d: %d pointer and synchronizer flops gathered at (%.2f, %.2f) um" $lane \
    [llength $group] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
estimate_parasitics -placement
report_worst_slack -max
write_db $place_dir/4_1_global.odb

# scan chains
source flow/scan.tcl

# Let repair size the scan flip-flops, which are on the dont-use list only to keep them out of
# synthesis.
unset_dont_use [get_lib_cells */SDFH*]
estimate_parasitics -placement

# Put a buffer between each scan_out gate and its port, which buffer_ports leaves out.
source flow/netlist_edits.tcl
buffer_scan_outputs

# Port buffers and electrical repair, with scan_mode free as well, so that the reset bypass nets,
# which only the shift mode drives, are buffered too.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# setup repair at the slow corner, then again once the cells are legal
if {!$ci_place} {
  repair_timing -setup -repair_tns 100 -setup_margin 0
  remove_scan_strings
}
detailed_placement -max_displacement {2000 500}
estimate_parasitics -placement
if {!$ci_place} {
  repair_timing -setup -repair_tns 100 -setup_margin 0
  remove_scan_strings
}
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement -incremental -max_displacement {2000 500}
optimize_mirroring
check_placement -verbose
global_connect

# restore the functional case of the scan enable
set_case_analysis 0 [get_ports scan_en]

# reports
estimate_parasitics -placement
set reports $place_dir/reports
utl::teeFileBegin $reports/place_area.rpt
report_design_area
utl::teeFileEnd
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_cell_usage -verbose -file $reports/place_cells.rpt

# final checks
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints
write_db $place_dir/4_place.odb
write_def $place_dir/4_place.def
