# Detailed routing, first pass only

source flow/common.tcl

# Take the global-routed database of a run and stop the router after its first pass, so that the
# markers it leaves there can be read by class and by place.
set database $::env(DRT_FIRST_DB)
set report $::env(DRT_FIRST_REPORT)
read_db $database
set_routing_layers -signal M2-M7 -clock M4-M7

# route as the flow does, but for one pass
detailed_route \
  -output_drc $report \
  -droute_end_iter 0 \
  -verbose 1

puts "drt_first_pass: markers of the first pass in $report"
