# ppmd timing ECO on the routed design

source flow/common.tcl
source flow/corners.tcl

# The first pass repairs the routed design. The second repairs the design after the first pass's
# route with parasitics extracted again, because the nets that the first pass routed again are
# timed there only by estimate (rt-04: a path that the first pass read at +8.3 ps was -19.0 ps
# once extracted).
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass == 1} {
  read_db $build_dir/6_2_route.odb
  set eco_spef $build_dir/6_3_eco_before.spef
} else {
  read_db $build_dir/6_3_eco.odb
  set eco_spef $build_dir/6_3_eco_after.spef
}
file delete $build_dir/6_3_eco_met.txt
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
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}
read_constraints constraints/ppmd_func.sdc
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# A second pass is needed only where the first left a miss.
if {$eco_pass > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  puts "pass $eco_pass: setup and hold met with extracted parasitics, nothing to repair"
  set met [open $build_dir/6_3_eco_met.txt w]
  puts $met "pass $eco_pass"
  close $met
  exit
}

# Note each cell's master and place, and each net's pins, so that every changed net can be found.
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
# Each routed net's wire is copied aside, so that a net whose cells keep their places and pin
# shapes gets its own wire back if a repair takes it off (rt-11: the Vt swaps of the setup repair
# took the wires off 307 nets, whose route in the ECO's rounds then left 144 to 160 markers). The
# copies belong to no net, so the stage's DEF leaves them out; destroying them warned ODB-0062 once
# for each.
set pins {}
set saved {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block 0]
      $copy append [$net getWire]
      dict set saved [$net getName] $copy
    }
  }
}

# The resizer's cell swaps crash unless incremental global routing has started. It is never ended,
# because ending it takes the wires off every net of a swapped cell, and the routing step gives
# the changed nets their guides.
global_route -start_incremental

# Delay the early branches of the core_clk tree to a skew of 60 ps at SS and 65 ps at FF, against
# the specification's 80 ps, by swapping their cells to a slower Vt, which keeps every pin shape.
# A target at SS alone closed less of the skew at FF: rt-10 read 70.0 ps at SS and 83.5 ps at FF
# after a 70 ps target, and on rt-10's routed design a 60 ps target stopped at 65.6 ps at SS and
# 78.7 ps at FF, so each corner has its own target.
source flow/clock_skew.tcl
lift_early_clock_branches core_clk {slow 60 fast 65}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each net that a move changes must be routed again, and each such route leaves markers against
# the kept wires (runs/dr-03.rst), so the moves that keep every wire come first, and the others
# only where a miss is left. Slew and capacitance are repaired first, with scan_mode free, and
# only where they miss, since the resizer failed to build a net from the global routes
# (RSZ-0074) when it ran after the cell swaps. Wires over 130 um are buffered at global routing
# and not here: on rt-04 the ECO's long-wire buffers over the macro row were legalized up to
# 160 um from their drivers and broke the slew limit, and on rt-04's finished design the same
# rule found 104 long wires again.
source flow/eco_hold.tcl
unset_case_analysis [get_ports scan_mode]
# Fanout is not counted, because the count crashed in sta::CheckFanouts here (rt-04 trial); the
# sign-off's electrical check judges it.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "$electrical slew and capacitance misses"
if {$electrical} {
  repair_design
}
set_case_analysis 0 [get_ports scan_mode]

# Setup by Vt swaps with a 5 ps margin, without pin swaps, which change the nets, and hold by
# swaps to RVT with a 5 ps margin while the setup slack through each swapped cell stays above
# 15 ps, with the scan enable free, so that shift paths are repaired too.
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
source flow/scan_ports.tcl
tighten_scan_input_hold 15
repair_hold_by_vt 5 15
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Then setup by any move with 3 ps and hold by buffers with 5 ps, where a miss is left. The
# margins are small, because extracted parasitics have read within a few ps of sign-off's.
# The resizer can fail to build a net from the global routes here (RSZ-0074, rt-09 at -82.5 ps),
# and the stage then goes on with the moves made so far, which sign-off judges.
if {[sta::worst_slack -max] < 0} {
  if {[catch {repair_timing -setup -setup_margin 3 -repair_tns 100} message]} {
    puts "setup repair by any move stopped: $message"
  }
}
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 5 -repair_tns 100
}
set_case_analysis 0 [get_ports scan_en]

# Legalize with every cell of unchanged width locked, Vt swaps included, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [[[ord::get_db] findMaster [lindex [dict get $cells $name] 0]] getWidth]
         == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization moved each new cell from where the repair put it. In rt-04 three
# long-wire buffers over the macro row moved 160 um to a free site and then broke the slew limit.
set far 0
set worst 0
foreach {name location} $placed {
  set inst [$block findInst $name]
  lassign $location x y
  lassign [$inst getLocation] x2 y2
  set moved [expr {(abs($x2 - $x) + abs($y2 - $y)) / double([$block getDbUnitsPerMicron])}]
  set worst [expr {max($worst, $moved)}]
  if {$moved > 10} {
    incr far
    puts [format "new cell %s moved %.1f um in legalization" $name $moved]
  }
}
puts [format "%d new cells, %d moved over 10 um in legalization, at most %.1f um" [dict size $placed] $far $worst]

# A buffer that legalization took far from its net drives a longer wire than the repair saw, so
# slew is repaired once more on the legal design, and only the cells that this adds are placed.
if {$far} {
  set legal {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend legal $inst
    }
  }
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
  detailed_placement
  foreach inst $legal {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A scan-enable load that a wire across the macro row leaves over the slew limit is fed from a
# nearer branch of the tree (flow/scan_enable.tcl): rt-05's sign-off read 480 ps at wire16696/A,
# a global-route buffer that legalization had put at the far end of its wire.
source flow/scan_enable.tcl
puts "[reparent_scan_enable_loads scan_en] scan-enable loads fed from a nearer branch"

proc vt_stem {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} stem
  return $stem
}

# Find the nets whose pins changed, or whose cells moved or took a cell of another width. A Vt
# swap keeps the width and every pin shape, so its nets keep their wires.
set changed {}
set swaps 0
set moved [open $build_dir/6_3_eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr swaps
    }
    # Only a Vt twin keeps every pin shape: a cell of another drive strength can have the same
    # width and other pins.
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {[[$inst getMaster] getWidth] == $width && [list $x $y] eq [$inst getLocation]
        && [vt_stem $master] eq [vt_stem [[$inst getMaster] getName]]} continue
  }
  puts $moved $name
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
close $moved
puts "$swaps cells changed master, [dict size $changed] nets changed"

# Put back the wire of every net that lost it and is not changed: its cells kept their places,
# and a Vt twin has the same pin shapes (the kit's LEF gives the same shapes for the L, R and SL
# twin of each cell). The resizer's swaps in repair_timing took the wires off every net of a
# swapped cell in rt-08 (18 nets), rt-09 (30, with a stopped repair) and rt-11 (307), but off none
# in rt-10, whose 170 swaps followed a slew repair; the skew repair's take-back did so to a clock
# net in rt-11. The cause in the resizer was not found.
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $saved $name] || [dict exists $changed $name] || [$net getWire] ne "NULL"} continue
  set wire [odb::dbWire_create $net 0]
  $wire append [dict get $saved $name]
  incr restored
}
puts "$restored unchanged nets that lost their wires have them back"

# Take the wires off the changed nets and hand the design to the routing step as DEF, because the
# router crashes on the routed database when it writes its pin access back.
set names [open $build_dir/6_3_eco_nets.txt w]
foreach {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names $name
}
close $names
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_def $build_dir/6_3_eco_edit.def
