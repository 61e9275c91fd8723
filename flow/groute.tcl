# ppmd global routing

source flow/common.tcl
source flow/corners.tcl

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
global_route -congestion_report_file $build_dir/reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Upsize the clock buffers whose registers or SRAMs see more than 50 ps at SS, because sign-off
# holds clock pins to 60 ps at TT and the spread leaves of some gated trees came out above it.
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 50} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[lsearch -exact {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} [get_property $driver ref_name]] >= 0} {
    dict set upsized [get_full_name $driver] $driver
  }
}
global_route -start_incremental
foreach driver [dict values $upsized] {
  replace_cell $driver BUFx16f_ASAP7_75t_SL
}
puts "[dict size $upsized] clock buffers upsized: [dict keys $upsized]"
detailed_placement -max_displacement {2000 500}
global_route -end_incremental
estimate_parasitics -global_routing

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
global_route -start_incremental
set count 0
foreach gate $delayed {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
    -buffer_name clock_delay_$count -net_name clock_delay_$count \
    -location [lmap value [[sta::sta_to_db_inst $gate] getLocation] {expr {$value / 1000.0}}]
  incr count
}
puts [format "latest core_clk register at %.1f ps, %d gated branches delayed: %s" $latest $count [lmap gate $delayed {get_full_name $gate}]]
detailed_placement -max_displacement {2000 500}
global_route -end_incremental
estimate_parasitics -global_routing

# Repair with global-route parasitics, scan enable free as in placement. The margins allow for the
# detours of detailed routing, which left 16 pins of the symbol buffer's address over the slew
# limit without them.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement -max_displacement {2000 500}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_repair.rpt

# Repair setup at SS, then hold at both corners. Detailed routing has cost up to 50 ps of setup
# from the clock tree stage's placement estimate.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 10
remove_scan_strings
repair_timing -hold -hold_margin 15 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {2000 500}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]

# ASAP7 has no antenna rules, so this only records that none are broken.
check_antennas -report_file $build_dir/reports/6_1_antennas.rpt

# checks, database and reports
check_placement -verbose
global_connect
check_supplies
check_constraints
write_db $build_dir/6_1_grt.odb
estimate_parasitics -global_routing
report_stage 6_1_grt
