# ppmd hand-off views for one mode and one corner

source flow/common.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

read_db $build_dir/6_final.odb

# Load one corner alone, because with several loaded the fast view takes the slow clock-to-output.
set tag [dict get {slow SS fast FF} $corner]
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
    SEQ_%_#_nldm_220123.lib SIMPLE_%_#_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $flavor # $tag] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

set ::clock_tree_built 1
read_sdc constraints/ppmd_$mode.sdc
read_spef $build_dir/6_final.spef

# Drive the ports ideally in the model, because the SDC's driving cell would be counted into
# every arc, and the integrator's own driver adds it again.
set_input_transition 0 [all_inputs]

write_timing_model -library_name ppmd_${mode}_$corner -cell_name ppmd $views/ppmd_${mode}_$corner.lib
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ppmd.lef
  file copy -force $build_dir/6_final.v $views/ppmd.v
  file copy -force $build_dir/6_final.spef $views/ppmd.spef
  file copy -force $build_dir/6_final.gds $views/ppmd.gds
  foreach sdc_mode {func shift} {
    file copy -force constraints/ppmd_$sdc_mode.sdc $views/ppmd_$sdc_mode.sdc
  }
}
