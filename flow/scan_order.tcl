# ppmd scan chain order after the clock tree

# Follow a net through buffers and inverters to the scan input that it feeds. Returns the scan
# input and the net on it, or an empty list at the end of a chain.
proc scan_input_after {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set found [scan_input_after $output]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# Remove a buffer or inverter that drives nothing any more, and the ones before it.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
  return [expr {1 + ($input eq "NULL" ? 0 : [drop_unloaded $input])}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Split a chain into the units that move together: a synchronizer first stage with the stage
# after it, which the scan stage placed there, and every other flip-flop alone.
proc chain_units {index flops} {
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set name [$inst getName]
    if {![string match {*_sync.stage1*} $name]} {
      lappend units [list $inst]
      continue
    }
    set next [lindex $flops [expr {$position + 1}]]
    set prefix [string range $name 0 [expr {[string first stage1 $name] - 1}]]
    if {$next eq "" || [string first $prefix [$next getName]] != 0} {
      utl::error FLW 62 "chain $index: $name is not followed by its second stage"
    }
    lappend units [list $inst $next]
    incr position
  }
  return $units
}

# Reorder every chain so that it takes the flip-flops of one clock leaf in a row. The scan_in net,
# the members, the last unit (beside its scan_out gate) and the synchronizer pairs stay as the
# scan stage left them. From the scan_in end, the next leaf is the one with the least wire to its
# nearest flip-flop plus wire_per_ps um for every picosecond of hold skew of the hop, and the
# flip-flops of a leaf follow by nearest neighbour.
proc order_scan_chains {{wire_per_ps 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # read places and clock arrivals
  set arrival [dict create]
  set location [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set arrival $inst [get_property $pin arrival_min_rise]
    dict set location $inst [$inst getLocation]
  }

  # trace the chains from their scan_in ports
  set chains {}
  set old_nets {}
  set reached 0
  for {set index 0} {$index < 13} {incr index} {
    set found [scan_input_after [[$block findBTerm "scan_in\[$index\]"] getNet]]
    if {![llength $found]} {
      utl::error FLW 60 "scan_in\[$index\] reaches no scan input"
    }
    set head [lindex $found 1]
    set flops {}
    while {[llength $found]} {
      lassign $found input net
      lappend flops [$input getInst]
      lappend old_nets $net
      if {[llength $flops] > [dict size $arrival]} {
        utl::error FLW 61 "chain $index does not end"
      }
      set found [scan_input_after [[[$input getInst] findITerm QN] getNet]]
    }
    incr reached [llength $flops]
    lappend chains [list $head $flops [chain_units $index $flops]]
  }
  if {$reached != [dict size $arrival]} {
    utl::error FLW 64 "the chains reach $reached of [dict size $arrival] scan flip-flops"
  }

  # walk each leaf net up to its clock port
  set parent [dict create]
  set branch_arrival [dict create]
  dict for {inst time} $arrival {
    set net [[$inst findITerm CLK] getNet]
    while {![dict exists $parent $net]} {
      if {[llength [$net getBTerms]]} {
        dict set parent $net ""
        dict set branch_arrival $net 0.0
        break
      }
      set driver [$net getFirstOutput]
      set above ""
      foreach name {CLK A} {
        set input [[$driver getInst] findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set above [$input getNet]
          break
        }
      }
      dict set parent $net $above
      set output [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      dict set branch_arrival $net [get_property $output arrival_min_rise]
      if {$above eq ""} break
      set net $above
    }
  }

  # The hold check takes the capturing clock late and the launching clock early, so past the
  # common branch point the capturing side is scaled by the late over early derate (1.05 / 0.95).
  set derate_ratio [expr {1.05 / 0.95}]

  set total_before 0.0
  set total_after 0.0
  set index 0
  foreach chain $chains {
    lassign $chain head flops units
    set last [lindex $units end]
    set units [lrange $units 0 end-1]

    # group units by the leaf of their first flip-flop
    set groups [dict create]
    foreach unit $units {
      dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set leaf_arrival [dict create]
    set ancestors [dict create]
    dict for {leaf members} $groups {
      set sum 0.0
      foreach unit $members {
        set sum [expr {$sum + [dict get $arrival [lindex $unit 0]]}]
      }
      dict set leaf_arrival $leaf [expr {$sum / [llength $members]}]
      set line {}
      for {set net $leaf} {$net ne ""} {set net [dict get $parent $net]} {
        dict set line $net 1
      }
      dict set ancestors $leaf $line
    }

    # start beside the scan_in buffer or port
    set driver [$head getFirstOutput]
    if {$driver ne "NULL"} {
      set here [[$driver getInst] getLocation]
    } else {
      set box [[lindex [$head getBTerms] 0] getBBox]
      set here [list [$box xMin] [$box yMin]]
    }

    # choose the next leaf by wire and hold skew
    set current ""
    set order {}
    while {[dict size $groups]} {
      set best ""
      set best_cost 1e18
      dict for {leaf members} $groups {
        set distance 1e18
        foreach unit $members {
          set distance [expr {min($distance, [manhattan $here [dict get $location [lindex $unit 0]]])}]
        }
        set common $current
        while {$common ne "" && ![dict exists [dict get $ancestors $leaf] $common]} {
          set common [dict get $parent $common]
        }
        set skew 0.0
        if {$common ne ""} {
          set base [dict get $branch_arrival $common]
          set skew [expr {$derate_ratio * ([dict get $leaf_arrival $leaf] - $base)
                          - ([dict get $leaf_arrival $current] - $base)}]
        }
        set cost [expr {$distance / double($dbu) + $wire_per_ps * max(0.0, $skew)}]
        if {$cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }

      # take the units of that leaf by nearest neighbour
      set members [dict get $groups $best]
      dict unset groups $best
      set current $best
      while {[llength $members]} {
        set nearest 0
        set nearest_distance 1e18
        set position 0
        foreach unit $members {
          set distance [manhattan $here [dict get $location [lindex $unit 0]]]
          if {$distance < $nearest_distance} {
            set nearest $position
            set nearest_distance $distance
          }
          incr position
        }
        set unit [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend order {*}$unit
        set here [dict get $location [lindex $unit end]]
      }
    }
    lappend order {*}$last

    # restitch the scan inputs
    set net $head
    foreach inst $order {
      set input [$inst findITerm SI]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
    }

    # count leaf changes and scan wire
    set before 0.0
    set after 0.0
    set changes_before 0
    set changes_after 0
    for {set position 1} {$position < [llength $flops]} {incr position} {
      foreach list {flops order} total {before after} changes {changes_before changes_after} {
        set previous [lindex [set $list] [expr {$position - 1}]]
        set inst [lindex [set $list] $position]
        set distance [manhattan [dict get $location $previous] [dict get $location $inst]]
        set $total [expr {[set $total] + $distance / double($dbu)}]
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr $changes
        }
      }
    }
    puts [format "chain %d: %d flip-flops on %d leaves, leaf changes %d to %d, scan wire %.0f to %.0f um" \
      $index [llength $flops] [dict size $leaf_arrival] $changes_before $changes_after $before $after]
    set total_before [expr {$total_before + $before}]
    set total_after [expr {$total_after + $after}]
    lset chains $index [list $head $order]
    incr index
  }

  # remove buffers that fed only scan inputs
  set dropped 0
  foreach net [lsort -unique $old_nets] {
    incr dropped [drop_unloaded $net]
  }

  # trace the chains again
  set index 0
  foreach chain $chains {
    lassign $chain head order
    set traced {}
    set found [scan_input_after [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $found] && [llength $traced] <= [llength $order]} {
      set inst [[lindex $found 0] getInst]
      lappend traced $inst
      set found [scan_input_after [[$inst findITerm QN] getNet]]
    }
    if {$traced ne $order} {
      utl::error FLW 63 "chain $index traces [llength $traced] flip-flops that differ from its new order of [llength $order]"
    }
    incr index
  }
  puts [format "scan chains ordered by clock leaf: scan wire %.0f to %.0f um, %d scan input buffers removed" \
    $total_before $total_after $dropped]
}
