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

# Each macro's box grown by its channel to either side and its halo below, which is the area that
# the floorplan cut from the rows.
proc macro_row_boxes {channel halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - round($channel * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
      [expr {[$box xMax] + round($channel * $dbu)}] [$box yMax]]
  }
  if {![llength $boxes]} {
    utl::error FLW 90 "no macro found for the macro row"
  }
  return $boxes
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
  set boxes [macro_row_boxes $channel $halo]
  set rx0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set rx1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set counts [dict create below 0 west 0 east 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set over ""
    foreach cut $boxes {
      lassign $cut x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set over $cut
        break
      }
    }
    if {$over eq ""} continue

    # Try under this macro, west of the row and east of it, and take the least wire, then the
    # shorter move.
    set places [list \
      below [list $cx [expr {[lindex $over 1] - $h / 2}]] \
      west [list [expr {$rx0 - $w / 2}] $cy] \
      east [list [expr {$rx1 + $w / 2}] $cy]]
    set best ""
    foreach {side xy} $places {
      set cost [macro_row_cost $inst {*}$xy $max_pins]
      lassign $xy x y
      set move [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $move < $best_move)} {
        set best $side
        set best_cost $cost
        set best_move $move
        set best_xy $xy
      }
    }
    lassign $best_xy bx by
    $inst setLocation [expr {$bx - $w / 2}] [expr {$by - $h / 2}]
    dict incr counts $best
  }
  puts [format "cells moved off the macros and their channels and halos: %d below, %d west, %d east" \
    [dict get $counts below] [dict get $counts west] [dict get $counts east]]
  return $counts
}
