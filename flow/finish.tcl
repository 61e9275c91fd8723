# ppmd fill, final views and extracted timing

source flow/common.tcl
source flow/corners.tcl

read_db $build_dir/6_2_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints constraints/ppmd_func.sdc

# Fill every empty site with plain fillers. Decap cells are left out, because their M1 shapes
# can break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies

# final database and views, written before extraction
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/6_final.v

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_power > $build_dir/reports/6_final_power.rpt
report_stage 6_final
