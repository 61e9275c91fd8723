# ppmd timing ECO on the routed design

source flow/common.tcl
source flow/corners.tcl

read_db $build_dir/6_2_route.odb
read_corner_libraries
set ::clock_tree_built 1
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */SDFH*]
set_routing_layers -signal M2-M7 -clock M4-M7
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted parasitics of the routed design, read before the constraints: their port delays are
# taken at the registers' mean clock arrival, which the SDC measures as it is read. Read before
# extraction, it picked another reference register, and the stage saw +7.5 ps of hold on
# sm_ready where the sign-off of rt-02b reads -1.2 ps at FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_3_eco_before.spef
}
read_constraints constraints/ppmd_func.sdc
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place, and each net's pins, so that every changed net can be routed again.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# Repair slew, then setup in the functional mode by Vt swaps that keep every cell's footprint,
# so that no wire moves, then hold with the scan enable free, so that shift paths keep their
# hold repair. The margins are small, because extracted parasitics have read within a few ps of
# sign-off's. Incremental global routing starts first, so that it sees every change and gives
# each changed net a new guide.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -repair_tns 100 -setup_margin 5 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

# Legalize with the unchanged cells locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed, or whose cells moved or took a cell of another width. A Vt
# swap keeps the footprint and the pins, so its nets keep their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master x y
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {[[$inst getMaster] getWidth] == $width && [list $x $y] eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_3_eco_congestion.rpt

# Route only the changed nets. The detailed router routes every net that has a guide, over the
# wires that it keeps, so the guides of the unchanged nets are kept aside and their wires stay.
# The router can stop with DRT-1231 on a pin of an unchanged net that its own wire leaves without
# an access point: that net then loses its wire, gets its guide back and the route starts again.
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  dict set guides [$net getName] $boxes
  $net clearGuides
}
puts "[dict size $changed] nets changed, to be routed again"
proc restore_guides {net} {
  foreach item [dict get $::guides [$net getName]] {
    lassign $item layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
set routed [dict size $changed]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/reports/6_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $log - pin]} {
    utl::error FLW 52 "the ECO's detailed route failed: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  puts "DRT-1231 on $pin: routing [$net getName] again as well"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  restore_guides $net
  incr routed
}
puts "ECO routed $routed nets in $attempt detailed route runs"
check_antennas -report_file $build_dir/reports/6_3_eco_antennas.rpt
global_connect
check_supplies
write_db $build_dir/6_3_eco.odb
