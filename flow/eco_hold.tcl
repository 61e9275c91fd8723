# ppmd hold repair by Vt swaps, which keep every wire

# Swap cells on the data path of each hold miss to their regular-Vt twin, which is slower at the
# same footprint and pin shapes, while the setup slack through the cell stays above a guard. A
# swap that leaves the cell's setup slack under the guard, or does not help the endpoint's hold,
# is taken back and not tried again. Clock cells are left alone. Needs flow/clock_skew.tcl for
# slower_master, and incremental global routing started, as the resizer's cell swaps do.
proc repair_hold_by_vt {hold_margin setup_guard {rounds 10}} {
  set db [ord::get_db]
  set tried {}
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Take every pin and name from the paths before the first swap, which frees them. Endpoint pins
    # stay valid, since no endpoint's own cell is swapped.
    set work {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $hold_margin] {
      set endpoint [get_property $end endpoint]
      set owner ""
      if {![$endpoint is_top_level_port]} {
        set owner [[[sta::sta_to_db_pin $endpoint] getInst] getName]
      }
      set cells {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[[$iterm getInst] getName] eq $owner} continue
        lappend cells [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      lappend work [list $endpoint $cells]
    }
    if {![llength $work]} break
    set swaps 0
    foreach item $work {
      lassign $item endpoint cells
      set before [endpoint_hold_slack $endpoint]
      if {$before >= $hold_margin} continue
      foreach cell $cells {
        lassign $cell name output
        if {[dict exists $tried $name]} continue
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set slower [slower_master $master]
        if {$slower eq "" || [$db findMaster $slower] eq "NULL"} continue
        set pin [get_pins $name/$output]
        if {[get_property $pin slack_max] < $setup_guard} continue
        dict set tried $name 1
        replace_cell $name $slower
        if {[get_property [get_pins $name/$output] slack_max] < $setup_guard
            || [endpoint_hold_slack $endpoint] <= $before} {
          replace_cell $name $master
          continue
        }
        incr swaps
        incr kept
        break
      }
    }
    puts "hold by Vt round $round: [llength $work] endpoints under $hold_margin ps, $swaps swaps kept"
    if {!$swaps} break
  }
  puts "hold by Vt: $kept cells swapped to RVT"
}

# The worst hold slack at a pin, read from a path that is dropped at once.
proc endpoint_hold_slack {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
}
