# Global-route estimate against extraction, net by net

source flow/common.tcl
source flow/corners.tcl

set database $::env(RC_DB)
set spef $::env(RC_SPEF)
set output $::env(RC_CSV)
foreach path [list $database $spef] {
  if {![file exists $path]} {
    puts "FAIL $path does not exist"
    exit 1
  }
}

read_db $database
read_libraries
set ::clock_tree_built 1
read_constraints constraints/ppmd_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# the estimate that global routing repairs with
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing [$layer getNumber] [$layer getName]
  }
}
set estimate {}
set lengths {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
  set name [get_full_name $net]
  dict set estimate $name [list [$net wire_capacitance [sta::cmd_scene] max] [rsz::sum_parasitic_network_resist $net] \
    [llength [$db_net getITerms]] [$db_net getSigType]]
  dict set lengths $name [grt::route_layer_lengths $db_net]
}
set endpoints_estimate {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
  dict set endpoints_estimate [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# the same nets extracted
read_spef $spef
report_worst_slack -max -digits 1
report_tns -digits 1
set endpoints_extracted {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
  dict set endpoints_extracted [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# one line a net, then one a timed endpoint
set handle [open $output w]
puts -nonewline $handle "kind,name,type,pins,estimate_cap,estimate_res,extracted_cap,extracted_res"
foreach {number name} $routing {
  puts -nonewline $handle ",$name"
}
puts $handle ""
set count 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![dict exists $estimate $name]} continue
  lassign [dict get $estimate $name] cap res pins type
  set layer_lengths [dict get $lengths $name]
  puts -nonewline $handle [format "net,%s,%s,%d,%.6e,%.6e,%.6e,%.6e" $name $type $pins $cap $res \
    [$net wire_capacitance [sta::cmd_scene] max] [rsz::sum_parasitic_network_resist $net]]
  foreach {number layer} $routing {
    puts -nonewline $handle [format ",%.3f" [ord::dbu_to_microns [lindex $layer_lengths $number]]]
  }
  puts $handle ""
  incr count
}
foreach name [lsort -unique [concat [dict keys $endpoints_estimate] [dict keys $endpoints_extracted]]] {
  set before nan
  set after nan
  if {[dict exists $endpoints_estimate $name]} {
    set before [dict get $endpoints_estimate $name]
  }
  if {[dict exists $endpoints_extracted $name]} {
    set after [dict get $endpoints_extracted $name]
  }
  puts $handle "endpoint,$name,,,$before,,$after,"
}
close $handle
puts "rc_correlation: $count nets and [dict size $endpoints_estimate] / [dict size $endpoints_extracted] endpoints under 20 ps in $output"
