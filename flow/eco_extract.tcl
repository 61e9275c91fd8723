# ppmd extraction of the routed design for the timing ECO

source flow/common.tcl
source flow/extract.tcl

# Extract in a session of its own, because extraction drops the router's patches from the wires,
# and the ECO keeps every unchanged wire. The ECO's second pass extracts the design that its
# first pass routed.
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) > 1} {
  read_db $build_dir/6_3_eco.odb
  extract_design $build_dir/6_3_eco_after.spef
} else {
  read_db $build_dir/6_2_route.odb
  extract_design $build_dir/6_3_eco_before.spef
}
