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
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */SDFH*]

# Signals stay on M2 to M7, because M8 and M9 carry the supply mesh. M1 holds only the cells' own
# shapes and rails. M2 loses half its capacity to the rails and pin access, M3 a third.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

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
global_route -start_incremental
detailed_placement -max_displacement {2000 500}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_repair.rpt
step_time incremental_route_1

# Repair setup at SS in the functional mode, then hold at both corners: the functional paths with
# 15 ps, then the shift paths with the scan enable free and 5 ps, as in the tree stage. The
# global-route estimate is the pessimistic one: the worst endpoint read 13 to 22 ps better once
# extracted after detailed routing (rt-02 -60.7 and -39.0 ps, rt-05 -23.2 and -9.9 ps, rt-06 -24.0
# and -5.6 ps), and the timing ECO repairs the routed design with extracted parasitics. Setup is
# therefore repaired here only to -10 ps. Repairing to zero took 31 of rt-06's 37 minutes in this
# stage, one endpoint after another with a timing update after each move, and still ended at
# -23.2 ps. Setup is repaired with the enable held, so that the hold buffers on the scan inputs
# stay.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin -10 -verbose
step_time repair_setup
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -repair_tns 100
step_time repair_hold_functional
unset_path_exceptions -hold -to $scan_inputs
unset_case_analysis [get_ports scan_en]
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
