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
# Read the mode's SDC without its set_driving_cell lines: the model would count that driver into
# every arc, and the integrator's own driver adds it again. A
# driving cell also takes precedence over set_input_transition, so the line has to go, not be
# overridden. The ports are then driven ideally.
set sdc_in [open constraints/ppmd_$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $build_dir/view_${mode}_${corner}.sdc
set sdc_out [open $view_sdc w]
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
if {$dropped == 0} {
  error "views: no set_driving_cell line found in constraints/ppmd_$mode.sdc; check the filter"
}
read_sdc $view_sdc
read_spef $build_dir/6_final.spef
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
