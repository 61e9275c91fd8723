# ppmd cells that global placement leaves over the macro row, moved to the side their nets are on
#
# The floorplan cuts the rows 8 um to either side of each macro and 2 um below it
# (flow/floorplan.tcl), so no cell may stay in the macro row or its channels. Global placement
# still puts there the cells that pull towards the macros' west-edge pins, and legalization then
# takes each to the nearest free site, whichever side that is. In rt-05 and rt-06 the symbol
# buffer's bank_address registers, whose address pins lie at the top of the four symbol-buffer
# macros' west edges (x = 105.7 to 179.9 um) and whose input logic lies in the east strip, were
# legalized at the row's west end (x = 46.7 um). Their input nets then crossed the whole row,
# 158 um with no site under them for a buffer, and sign-off read up to 480 ps of slew against the
# 320 ps limit on the long-wire buffers of global routing (rt-05; rt-06's ECO: 355 and 325 ps).
#
# Each such cell is moved, before legalization, to whichever of three places gives its nets the
# least half-perimeter wire length: the band under the row at the same x, the west zone at the same
# y, or the east strip at the same y. Nets of more than max_pins pins (clocks, resets, the scan
# controls) are left out of the sum, because one cell does not change their box. Legalization then
# takes the cell to a free site near that place.

proc macro_row_region {channel halo} {
  set block [ord::get_db_block]
  set region {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$region eq ""} {
    utl::error FLW 90 "no macro found for the macro row"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $region x0 y0 x1 y1
  return [list [expr {$x0 - round($channel * $dbu)}] [expr {$y0 - round($halo * $dbu)}] \
    [expr {$x1 + round($channel * $dbu)}] $y1]
}

# Centre of a pin: the pin's own shape on a macro, the cell's centre otherwise.
proc macro_row_pin_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half-perimeter wire length of the cell's nets with its centre at x, y, the other pins where they are.
proc macro_row_cost {inst x y max_pins} {
  set cost 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set terms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $terms] + [llength $bterms] > $max_pins} continue
    set xs [list $x]
    set ys [list $y]
    foreach other $terms {
      if {[$other getInst] eq $inst} continue
      lassign [macro_row_pin_xy $other] ox oy
      lappend xs $ox
      lappend ys $oy
    }
    foreach bterm $bterms {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cost [expr {$cost + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $cost
}

# Move every placed standard cell whose centre lies in the macro row's region. Returns the number
# moved to each side as a dict.
proc move_cells_off_macro_row {channel halo max_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [macro_row_region $channel $halo] rx0 ry0 rx1 ry1
  set counts [dict create below 0 west 0 east 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx <= $rx0 || $cx >= $rx1 || $cy <= $ry0 || $cy >= $ry1} continue
    # centres of the three places: under the row, west of it, east of it
    set places [list \
      below [list $cx [expr {$ry0 - $h / 2}]] \
      west [list [expr {$rx0 - $w / 2}] $cy] \
      east [list [expr {$rx1 + $w / 2}] $cy]]
    set best ""
    foreach {side xy} $places {
      set cost [macro_row_cost $inst {*}$xy $max_pins]
      if {$best eq "" || $cost < $best_cost} {
        set best $side
        set best_cost $cost
        set best_xy $xy
      }
    }
    lassign $best_xy bx by
    $inst setLocation [expr {$bx - $w / 2}] [expr {$by - $h / 2}]
    dict incr counts $best
  }
  puts [format "cells moved off the macro row region (%.2f, %.2f) to (%.2f, %.2f) um: %d below, %d west, %d east" \
    [expr {double($rx0) / $dbu}] [expr {double($ry0) / $dbu}] [expr {double($rx1) / $dbu}] [expr {double($ry1) / $dbu}] \
    [dict get $counts below] [dict get $counts west] [dict get $counts east]]
  return $counts
}
