# ppmd extraction of the routed design for the timing ECO

source flow/common.tcl

# Extract in a session of its own, because extraction drops the router's patches from the wires,
# and the ECO keeps every unchanged wire.
read_db $build_dir/6_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco_before.spef
