# ppmd abstract and netlists

source flow/common.tcl

set views $build_dir/views
file mkdir $views

# name the run
source flow/run_key.tcl
set origin [run_origin flow/abstract.tcl]

# Move a finished view into place behind a first comment line.
proc finish_view {file comment} {
  set handle [open $file.tmp]
  set text [read $handle]
  close $handle
  set handle [open $file w]
  puts $handle $comment
  puts -nonewline $handle $text
  close $handle
  file delete $file.tmp
  puts "views: wrote $file"
}

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# simulation netlist without taps and fill, LVS netlist with them and the supplies
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $views/ppmd.v.tmp
finish_view $views/ppmd.v "// ppmd netlist for simulation, without physical-only cells, $origin"
write_verilog -include_pwr_gnd $views/ppmd_lvs.v.tmp
finish_view $views/ppmd_lvs.v "// ppmd netlist for LVS, with taps, fill and supply connections, $origin"

# The grid makes supply pins of the M9 straps only. Add the M8 straps to the pins too, in memory
# only, so that the abstract shows them instead of an obstruction and the database stays as routed.
foreach net {VDD VSS} {
  set bpin [odb::dbBPin_create [$block findBTerm $net]]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 72 "$net has no M8 strap"
  }
  $bpin setPlacementStatus FIRM
  puts "views: $net pin takes $count M8 straps"
}

write_abstract_lef -bloat_occupied_layers $views/ppmd.lef.tmp

# Block M1 to M7 over the whole die and drop the obstructions on M8 and M9, where the block has
# nothing but its supply straps, so that the chip grid can reach them. Other layers stay as written.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_rect [format "0 0 %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set handle [open $views/ppmd.lef.tmp]
set lines [split [read $handle] "\n"]
close $handle
set output {}
set section ""
set layer ""
foreach line $lines {
  if {$section eq "" && [regexp {^\s*OBS\s*$} $line]} {
    set section obstructions
    lappend output $line
    continue
  }
  if {$section eq "obstructions"} {
    if {[regexp {^\s*END\s*$} $line]} {
      foreach signal_layer $signal_layers {
        lappend output "    LAYER $signal_layer ;" "     RECT  $die_rect ;"
      }
      lappend output $line
      set section done
      continue
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer in $signal_layers || $layer in {M8 M9}} continue
  }
  lappend output $line
}
if {$section ne "done"} {
  utl::error FLW 73 "the abstract has no obstruction section"
}
set handle [open $views/ppmd.lef.tmp w]
puts -nonewline $handle [join $output "\n"]
close $handle
finish_view $views/ppmd.lef "# ppmd abstract, $origin"
