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

# Repair slew, then setup in the functional mode, then hold with the scan enable free, so that
# shift paths keep their hold repair. The margins are small, because extracted parasitics have
# read within a few ps of sign-off's. Incremental global routing starts first, so that it sees
# every change and gives each changed net a new guide. Setup repair by footprint-keeping Vt
# swaps and sizings alone reached only -29.2 ps from -39.0 ps on rt-03's routed database
# (runs/dr-01.rst), and every net is routed again below in any case, so the repair may buffer.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -repair_tns 100 -setup_margin 5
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

# Count the nets whose pins changed, or whose cells moved or took a cell of another width.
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

# Route every signal net again from its guide. Routing only the changed nets, with the guides of
# the other nets kept aside, was tried on rt-03's routed database (runs/dr-01.rst): with ten nets
# changed it ended its first pass with 1,023 markers, but with 476 changed nets (a footprint-
# keeping setup repair and two hold buffers) its first pass rose to 677,781 markers at 30% of the
# die. Until that is understood the wires come
# off every signal net, and the guides, updated for the changed nets, are kept.
puts "[dict size $changed] nets changed"
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "wires taken off $wired nets"
detailed_route \
  -output_drc $build_dir/reports/6_3_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $build_dir/reports/6_3_eco_antennas.rpt
global_connect
check_supplies
write_db $build_dir/6_3_eco.odb
