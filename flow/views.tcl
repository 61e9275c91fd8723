# ppmd timing model for one mode and one corner

source flow/common.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

# name the run
source flow/run_key.tcl
set origin [run_origin flow/views.tcl]

read_db $build_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl

# Load one corner alone, because with several loaded the fast view takes the slow clock-to-output.
set tag [string toupper $corner]
if {$tag ni {SS TT FF}} {
  utl::error FLW 61 "unknown corner $corner, expected ss, tt or ff"
}

# The kit's clock gate passes the rising edge only under a when condition that a scan enable held
# at 1 makes false, so in shift mode every gated register would lose its clock. Read the sequential
# libraries from copies without that condition, as sign-off does.
set mended $build_dir/views_liberty/${mode}_$corner
file mkdir $mended
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
    SEQ_%_#_nldm_220123.lib SIMPLE_%_#_nldm_211120.lib.gz} {
    set library_file $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $flavor # $tag] $group]
    if {[string match SEQ_* $group]} {
      set handle [open $library_file]
      set text [read $handle]
      close $handle
      if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        utl::error FLW 66 "no clock gate condition found in $library_file"
      }
      set library_file $mended/[file tail $library_file]
      set handle [open $library_file w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $library_file
  }
}

# The SRAM macros have a single view, with the same fixed delays at every corner (218 ps clock to
# output, 50 ps setup and hold).
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# The kit's extraction rules have a single corner, so every model reads the same SPEF.
read_spef $build_dir/6_final.spef

# Read the mode's SDC without its set_driving_cell lines: the model would count that driver into
# every arc, and the integrator's own driver adds it again. A driving cell also takes precedence
# over set_input_transition, so the line has to go, not be overridden.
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
  utl::error FLW 62 "no set_driving_cell line found in constraints/ppmd_$mode.sdc, check the filter"
}

# constrain as sign-off does
set ::clock_tree_built 1
read_sdc $view_sdc
set_input_transition 0 [all_inputs]
sta::set_recovery_removal_checks_enabled 1

# Read the SPEF again, because the SDC's output load is not timed until the parasitics are reloaded.
read_spef $build_dir/6_final.spef

# write the model
set library ppmd_${mode}_$corner
set model $views/$library.lib
write_timing_model -library_name $library -cell_name ppmd $model.tmp

# Put the origin in a first comment line and in the library's comment.
set model_in [open $model.tmp]
set text [read $model_in]
close $model_in
set text [regsub {comment\s*:\s*"[^"]*";} $text "comment : \"ppmd $mode mode at $tag, $origin\";"]

# Give the cell the die's area instead of the sum of its instances, and close the line with the
# semicolon that the writer leaves out.
set die [[ord::get_db_block] getDieArea]
set area [expr {[$die dx] * [$die dy] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
if {![regsub {\n(\s*)area\s*:\s*[0-9.]+\s*;?\s*\n} $text [format "\n\\1area : %.3f;\n" $area] text]} {
  utl::error FLW 65 "the model has no area"
}

# The model lists VDD and VSS as plain inputs. Make them supply pins, as in the kit's libraries,
# so that a timer does not take them for signals and the pins match the abstract's.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 63 "the model has no nominal voltage"
}
set text [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {![regsub $pattern $text $replacement text]} {
    utl::error FLW 64 "the model has no $supply pin"
  }
}
# The writer emits the timing groups of a pin that has arcs to several clocks in an order that
# differs from run to run (the release run of d34b2b7 listed core_rst_n's setup arcs to lane1_clk,
# lane2_clk and lane3_clk in another order than rt-06 from the same database). Sort each run of
# adjacent timing groups by related pin, timing type and then the whole group, so that a model
# rebuilt from the same database is the same file.
proc timing_group_key {group} {
  set related ""
  set type ""
  regexp {related_pin\s*:\s*"([^"]*)"} $group -> related
  regexp {timing_type\s*:\s*([A-Za-z_]+)} $group -> type
  return [list $related $type $group]
}
proc sort_timing_groups {text} {
  set lines [split $text "\n"]
  set count [llength $lines]
  set out {}
  set sorted 0
  set i 0
  while {$i < $count} {
    set line [lindex $lines $i]
    if {![regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      lappend out $line
      incr i
      continue
    }
    # gather this timing group and every timing group that follows it directly
    set groups {}
    while {$i < $count && [regexp {^\s*timing\(\)\s*\{\s*$} [lindex $lines $i]]} {
      set depth 0
      set group {}
      while {$i < $count} {
        set line [lindex $lines $i]
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        incr i
        if {$depth == 0} {
          break
        }
      }
      if {$depth != 0} {
        utl::error FLW 67 "unbalanced braces in a timing group of the model"
      }
      lappend groups [list {*}[timing_group_key [join $group "\n"]]]
    }
    foreach group [lsort -index 0 [lsort -index 1 [lsort -index 2 $groups]]] {
      lappend out [lindex $group 2]
    }
    incr sorted [llength $groups]
  }
  return [list [join $out "\n"] $sorted]
}
lassign [sort_timing_groups $text] text sorted
if {$sorted == 0} {
  utl::error FLW 68 "the model has no timing groups to sort"
}
puts "views: sorted $sorted timing groups"

set model_out [open $model w]
puts $model_out "/* $library: ppmd $mode mode at $tag, $origin */"
puts -nonewline $model_out $text
close $model_out
file delete $model.tmp
puts "views: wrote $model"
