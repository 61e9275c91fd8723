# ppmd floorplan

source flow/common.tcl

# read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design ppmd
read_constraints constraints/ppmd_func.sdc
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match {DFF[HL]QN*} [$master getName]]} {
    incr flop_count
  }
}
puts [format "cells %.1f um2, macros %.1f um2, %d scan candidates" $cell_area $macro_area $flop_count]

# Size the core for the routed utilization: each flop grows by its scan swap, and clock trees and
# repair add about 16% more, before the macros are counted.
set target_utilization 0.52
set scan_swap_area 0.073
set growth 1.16
set core_area [expr {(($cell_area + $scan_swap_area * $flop_count) * $growth + $macro_area) / $target_utilization}]

# The outline of release 1.1 is sized from the content of the released design, run rt-06: 8,754
# um2 of cells and taps and 8,427 um2 of macros, 17,181 um2, which at 52% routed utilization need a
# 33,040 um2 core. A 3:2 core on the row grid takes units of four rows (1.08 um, also 22.5 M4
# pitches): 137 units high, 148.41 um rounded to 147.96 um, and 205.5 units (4,110 sites) wide,
# 221.94 um, 52.3% for the released content. The die keeps release 1.0's 3.24 um east and west and
# 2.16 um north, and 1.08 um south, so that the core's north edge, with which the macro row is flush,
# lies on the M4 track grid at 149.04 um (3,105 pitches of 0.048 um): over a 2.16 um south margin it
# would lie half a pitch off, and the north macros' M4 pins would snap out of the core. The
# size that the present netlist would give is only reported, so that an RTL change moves no macro
# or pin.
set released_content 17181.0
set grid 1.08
set core_units 137
set core_height [expr {$core_units * $grid}]
set core_width [expr {1.5 * $core_height}]
set margin_x 3.24
set margin_south 1.08
set margin_north 2.16
set m4_pitch 0.048
set fitted_unit [expr {ceil(sqrt($core_area / 6.0) / $grid) * $grid}]
puts [format "core %.2f x %.2f um for %.0f um2 of released content (%.1f%%); the netlist alone would give %.2f x %.2f um for %.0f um2" \
  $core_width $core_height $released_content [expr {100.0 * $released_content / ($core_width * $core_height)}] \
  [expr {3 * $fitted_unit}] [expr {2 * $fitted_unit}] $core_area]
set north_edge [expr {$margin_south + $core_height}]
if {abs($north_edge / $m4_pitch - round($north_edge / $m4_pitch)) > 1e-6} {
  utl::error FLW 17 [format "the core's north edge at %.3f um is off the M4 track grid" $north_edge]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + $margin_south + $margin_north}]] \
  -core_area [list $margin_x $margin_south [expr {$margin_x + $core_width}] [expr {$margin_south + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# find the macros
set pulse_store {}
set symbol_buffer {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend pulse_store $inst }
    fakeram_256x128 { lappend symbol_buffer $inst }
  }
}
if {[llength $pulse_store] != 4 || [llength $symbol_buffer] != 4} {
  utl::error FLW 10 "expected four fakeram_256x64 and four fakeram_256x128, found [llength $pulse_store] and [llength $symbol_buffer]"
}
proc by_name {a b} {
  string compare [$a getName] [$b getName]
}
set pulse_store [lsort -command by_name $pulse_store]
set symbol_buffer [lsort -command by_name $symbol_buffer]

# Place the macro row flush with the north edge, pins facing west, each behind an 8 um channel
# and on the site grid. The pulse store is 2 x 2 from x = 45 um, and the symbol buffer follows in a row of four.
set west_zone 45.0
set channel 8.0

# Leave four rows between the two macros of each pulse-store stack. The lowest data pin of the
# upper macro sits 48 nm above its edge, and with the macros abutted its wire met the lower
# macro's edge in an M4 spacing fault that detailed routing could not clear (rt-02, rt-03).
set stack_gap [expr {4 * double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
proc on_site {x} {
  return [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
}
set x [expr {$core_left + $west_zone}]
foreach {south north} $pulse_store {
  set x [on_site [expr {$x + $channel}]]
  set width [expr {double([[$north getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$north getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$north getName] -orientation R0 -location [list $x [expr {$core_top - $height}]]
  place_macro -macro_name [$south getName] -orientation R0 -location [list $x [expr {$core_top - 2 * $height - $stack_gap}]]
  set x [expr {$x + $width}]
}
foreach inst $symbol_buffer {
  set x [on_site [expr {$x + $channel}]]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x [expr {$core_top - $height}]]
  set x [expr {$x + $width}]
}
set macro_row_end $x
set macro_row_bottom $core_top
foreach inst [concat $pulse_store $symbol_buffer] {
  set macro_row_bottom [expr {min($macro_row_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}
puts [format "macro row %.2f to %.2f um, east strip %.2f um, band under it %.2f um" \
  [expr {$core_left + $west_zone}] $macro_row_end [expr {$core_right - $macro_row_end}] [expr {$macro_row_bottom - $core_bottom}]]

# check the macros
set macros [concat $pulse_store $symbol_buffer]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 11 "$name is not in R0"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 12 "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0} {
    utl::error FLW 13 "$name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 14 "$name overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}
foreach inst [concat [lrange $pulse_store 1 1] [lrange $pulse_store 3 3] $symbol_buffer] {
  if {[[$inst getBBox] yMax] != [$core yMax]} {
    utl::error FLW 15 "[$inst getName] is not flush with the north core edge"
  }
}

# Cut the rows 8 um to either side of each macro, so the channels hold no cells, and 2 um below.
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $channel \
  -halo_width_y $halo

# Pins by edge. Horizontal pins go on M4 tracks and vertical pins on M5 tracks.
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# west edge: lane N in the Nth quarter from the south
set quarter [expr {$core_height / 4.0}]
foreach lane {0 1 2 3} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "lane${lane}_data\[$bit\]"
  }
  lappend names lane${lane}_valid
  set pitch [expr {$quarter / ([llength $names] + 1)}]
  set y [expr {$core_bottom + $lane * $quarter}]
  foreach name $names {
    set y [expr {$y + $pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0.12 [on_track $y 0.012 0.048]] -pin_size {0.24 0.024}
  }
}

# east edge: soft metric output, full height
set names {sm_valid sm_ready}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend names "sm_data\[$bit\]"
}
set pitch [expr {$core_height / ([llength $names] + 1)}]
set y $core_bottom
foreach name $names {
  set y [expr {$y + $pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_right - 0.12}] [on_track $y 0.012 0.048]] -pin_size {0.24 0.024}
}

# south edge, west to east: lane clocks, scan, core clock, hk clock and the register port, at
# release 1.0's positions scaled to the core's width (230.04 um then)
set south_scale [expr {$core_width / 230.04}]
proc place_south {names from to} {
  set pitch [expr {($to - $from) / ([llength $names] + 1)}]
  set x $from
  foreach name $names {
    set x [expr {$x + $pitch}]
    place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0.12] -pin_size {0.024 0.24}
  }
}
set names {}
foreach lane {0 1 2 3} {
  lappend names lane${lane}_clk lane${lane}_rst_n
}
place_south $names $core_left [expr {$core_left + 16 * $south_scale}]

set names {scan_en scan_mode}
for {set chain 0} {$chain < 13} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_south $names [expr {$core_left + 20 * $south_scale}] [expr {$core_left + 80 * $south_scale}]

# Keep the register port east of the core clock pair, with hk_clk between them. In release 1.0 the
# port started west of the middle, so core_clk lay between reg_req and reg_write.
set middle [expr {$core_left + $core_width / 2}]
place_south {core_clk core_rst_n} [expr {$middle - 6 * $south_scale}] [expr {$middle}]

set register_west [expr {$middle + 5 * $south_scale}]
set register_east [expr {$register_west + 60 * $south_scale}]
place_south {hk_clk hk_rst_n} [expr {$register_west - 4 * $south_scale}] $register_west
set names {reg_req reg_write}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend names "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "reg_wdata\[$bit\]"
}
lappend names reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "reg_rdata\[$bit\]"
}
place_south $names $register_west $register_east

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 16 "port [$bterm getName] has no place"
  }
}

# split tie fanout
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

report_design_area
write_db $build_dir/2_floorplan.odb
