# Bad floorplan for the floorplan check

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# turn one symbol buffer macro so its pins face east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    break
  }
}

# close the gap of one pulse-store stack
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend stores $inst
  }
}
foreach lower $stores {
  foreach upper $stores {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    if {[$upper_box xMin] == [$lower_box xMin] && [$upper_box yMin] > [$lower_box yMax] && ![info exists closed]} {
      $lower setPlacementStatus PLACED
      $lower setLocation [$lower_box xMin] [expr {[$upper_box yMin] - ([$lower_box yMax] - [$lower_box yMin])}]
      $lower setPlacementStatus FIRM
      set closed 1
    }
  }
}

# move one lane data pin to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm "lane0_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top

# drive scan_out[5] from its chain's last flip-flop, around the scan_mode gate
set gate [$block findInst scan_out_gate_5]
set output [$block findBTerm "scan_out\[5\]"]
$output disconnect
$output connect [[$gate findITerm A] getNet]

# raise the core's north edge half an M4 pitch, with its top rows and the macros flush with it
set shift [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / 2}]
set core [$block getCoreArea]
set top [$core yMax]
set top_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == $top} {
    lappend top_rows $row
  }
}
foreach row $top_rows {
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set count [$row getSiteCount]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x [expr {$y + $shift}] $orient $direction $count $spacing
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == $top} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
  }
}

# The stored core area does not follow the rows, so it is raised with them here.
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {$top + $shift}]]

write_db $::env(BAD_FLOORPLAN_DB)
