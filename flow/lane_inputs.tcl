# ppmd lane input registers placed beside their own pins

# The capture register of a lane input port: the register whose D pin the port's net reaches,
# directly or through one gate (the valid bit's reset gate).
proc lane_input_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach depth {0 1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {$depth == 0 && ![[$inst getMaster] isSequential]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    if {[llength $next] != 1} break
    set net [lindex $next 0]
  }
  return ""
}

# Place each lane input register in the row at its pin's height, inset_um from the core's west
# edge, and fix it for global placement. Only the capture registers are held, and only until
# global placement ends, because fencing each whole lane unit beside its pins made global
# placement diverge and legalization stall (pl-08). The rest of each lane unit still gathers with
# the deskew and reassembly logic between y = 63 and 122 um.
proc place_lane_input_registers {inset_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set x [expr {[$core xMin] + round($inset_um * $dbu / double($site_width)) * $site_width}]
  set placed {}
  foreach lane {0 1 2 3} {
    set ports {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend ports "lane${lane}_data\[$bit\]"
    }
    lappend ports lane${lane}_valid
    foreach name $ports {
      set bterm [$block findBTerm $name]
      set inst [lane_input_register $bterm]
      if {$inst eq ""} {
        utl::error FLW 80 "no capture register found for port $name"
      }
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set index [expr {int(($y - [$core yMin]) / $row_height)}]
      set row_y [expr {[$core yMin] + $index * $row_height}]
      set orient R0
      foreach row $rows {
        if {[[$row getBBox] yMin] == $row_y} {
          set orient [$row getOrient]
          break
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend placed $inst
    }
  }
  puts [format "%d lane input registers placed beside their pins, %.2f um inside the west core edge" \
    [llength $placed] $inset_um]
  return $placed
}

proc release_lane_input_registers {registers} {
  foreach inst $registers {
    $inst setPlacementStatus PLACED
  }
}
