# ppmd fill, final views and extracted timing

source flow/common.tcl
source flow/corners.tcl
source flow/extract.tcl

read_db $build_dir/6_3_eco.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints constraints/ppmd_func.sdc

# Fill every empty site with plain fillers of each threshold flavour, since the placer matches the
# filler's implant to its neighbours'. Decap cells are left out, because their M1 shapes can break
# spacing to wires that are already routed.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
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
extract_design $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
