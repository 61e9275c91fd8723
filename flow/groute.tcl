# ppmd global routing

source flow/common.tcl
source flow/corners.tcl

# Print the wall time of each step, to find where the stage's time goes.
set stage_start [clock milliseconds]
set step_start $stage_start
proc step_time {label} {
  set now [clock milliseconds]
  puts [format "step time %s: %.1f s (stage %.1f min)" $label [expr {($now - $::step_start) / 1000.0}] \
    [expr {($now - $::stage_start) / 60000.0}]]
  set ::step_start $now
}

read_db $build_dir/5_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints constraints/ppmd_func.sdc
source $platform_dir/setRC.tcl

# Use layer values fitted to this design's extraction (runs/gr-01.rst). The platform's values give
# M2, which carries a third of the wire, 1.63 times the extracted capacitance, so its estimate put
# 643 endpoints under zero where extraction put 2, and setup repair took 826 endpoints and 25 min.
set_layer_rc -layer M2 -resistance 3.692e-02 -capacitance 1.132e-01
set_layer_rc -layer M3 -resistance 3.463e-02 -capacitance 1.451e-01
set_layer_rc -layer M4 -resistance 2.086e-02 -capacitance 1.828e-01
set_layer_rc -layer M5 -resistance 2.036e-02 -capacitance 1.474e-01
set_layer_rc -layer M6 -resistance 1.348e-02 -capacitance 1.540e-01
set_layer_rc -layer M7 -resistance 1.466e-02 -capacitance 1.589e-01
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */SDFH*]

# Signals stay on M2 to M7, because M8 and M9 carry the supply mesh. M1 holds only the cells' own
# shapes and rails. M2 loses half its capacity to the rails and pin access, M3 a third.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Keep M2 and M3 out of the strip between the core's north edge and the die's. No macro obstructs
# it, so the router ran long nets there on M2: rt-10's sign-off read 378.0 ps of slew at SS at the
# end of 150 um of M2 along y = 149.96 um (wire13933/A), where no buffer can stand in between.
set north_strip [list 0 149.04 228.42 151.2]
set_global_routing_region_adjustment $north_strip -layer M2 -adjustment 1.0
set_global_routing_region_adjustment $north_strip -layer M3 -adjustment 1.0

file mkdir $build_dir/reports
pin_access
step_time pin_access
global_route -congestion_report_file $build_dir/reports/6_1_congestion.rpt -verbose
step_time global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with global-route parasitics, scan enable free as in placement. The margins allow for the
# detours of detailed routing, which left 16 pins of the symbol buffer's address over the slew
# limit without them. Wires longer than 130 um are buffered whatever their estimate, because the
# scan_mode branch to the east scan_out gates (183 um from one BUFx16f) reached 371 ps in rt-04
# after the last incremental route.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 130
step_time repair_design
set_case_analysis 0 [get_ports scan_mode]
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
global_route -start_incremental
detailed_placement -max_displacement {2000 500}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_repair.rpt
step_time incremental_route_1

# Repair slew once more on the legal design.
# Legalization can put a long-wire buffer far from where the repair placed it, over the macro row,
# and its wire then breaks the slew limit: rt-08's sign-off read 335.5 ps at the end of 157 um of
# M2 from wire16551, a buffer of this stage, and the ECO's repair left it.
set far 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] x y
  lassign [$inst getLocation] x2 y2
  if {abs($x2 - $x) + abs($y2 - $y) > 10 * [$block getDbUnitsPerMicron]} {
    incr far
  }
}
puts "$far cells moved over 10 um in legalization"
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 130
global_route -start_incremental
detailed_placement -max_displacement {2000 500}
global_route -end_incremental
set_case_analysis 0 [get_ports scan_mode]
step_time repair_design_legal

# Repair setup at SS in the functional mode, then hold at both corners: the functional paths with
# 15 ps, then the shift paths with the scan enable free and 5 ps, as in the tree stage. Setup is
# repaired to zero with the fitted layer values: trial gr-02 repaired 98 endpoints in 3 min 50 s,
# where the platform's values put 643 endpoints under zero that extraction met and their repair
# to -10 ps took 826 endpoints and 24 min 36 s (rt-08). Setup is repaired with the enable held, so
# that the hold buffers on the scan inputs stay.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
step_time repair_setup
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -repair_tns 100
step_time repair_hold_functional
unset_path_exceptions -hold -to $scan_inputs
unset_case_analysis [get_ports scan_en]
source flow/scan_ports.tcl
tighten_scan_input_hold 15
repair_timing -hold -hold_margin 5 -repair_tns 100
step_time repair_hold_shift
global_route -start_incremental
detailed_placement -max_displacement {2000 500}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_timing.rpt
step_time incremental_route_2
set_case_analysis 0 [get_ports scan_en]

# ASAP7 has no antenna rules, so this only records that none are broken.
check_antennas -report_file $build_dir/reports/6_1_antennas.rpt
step_time check_antennas

# checks, database and reports
check_placement -verbose
global_connect
check_supplies
check_constraints
write_db $build_dir/6_1_grt.odb
step_time checks_and_database
estimate_parasitics -global_routing
report_stage 6_1_grt
step_time report_stage
