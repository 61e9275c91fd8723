# ppmd clock skew repair by threshold voltage

# Late clock arrival of every register clock pin of a clock, the SRAM macros left out, at the
# latest of the corners, or at one corner when it is named.
proc register_clock_arrivals {clock {corner {}}} {
  set arrivals {}
  if {$corner ne ""} {
    # The path tags are read as they stand, so the arrivals are brought up to date first.
    sta::worst_slack -max
  }
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$corner eq ""} {
      set arrival [get_property $pin arrival_max_rise]
    } else {
      set arrival [corner_clock_arrival $pin $clock $corner]
    }
    if {$arrival eq ""} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# Late rising arrival in ps of a clock at a pin at one corner, from the pin's path tags.
proc corner_clock_arrival {pin clock corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
        && $path_corner eq $corner && $path_clock eq $clock} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Walk from a clock pin up through the buffers and gates that drive it, and return them.
proc clock_ancestors {block pin_name} {
  set ancestors {}
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set term_name [lindex [split $pin_name /] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [$inst findITerm $term_name]
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    lappend ancestors $driver
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $ancestors
}

# The regular-Vt twin of a faster cell, or an empty string. A step from SLVT to LVT adds too little
# delay to matter at the leaves.
proc slower_master {master_name} {
  foreach {from to} {_SL _R _L _R} {
    if {[regexp "^(.*_ASAP7_75t)${from}\$" $master_name -> stem]} {
      return $stem$to
    }
  }
  return ""
}

# Delay the early branches of a clock tree by swapping their buffers and gates to a slower Vt,
# so that the earliest registers come within the target of the latest. A swap keeps the cell's
# footprint and pins, so no wire changes. A branch is delayed only while its own latest register
# stays clear of the tree's latest, and a swap that makes a new latest register is taken back and
# not tried again, so that the next round tries the branches below it.
# The target is one figure, held at the latest of the corners, or a list of corners with a target
# each, held at every one of them: a branch is delayed where it lies below the floor at one corner
# and clear of the latest at all, and a swap is taken back where it makes a new latest at any.
# The SRAM clock branches are left alone, because their arrival is planned.
proc lift_early_clock_branches {clock target {rounds 6} {estimate {}}} {
  set views [expr {[llength $target] == 1 ? [list {} $target] : $target}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set blocked {}
  set ancestry {}
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$estimate ne ""} {
      eval $estimate
    }
    set arrivals {}
    set latest {}
    set floor {}
    set short 0
    foreach {corner goal} $views {
      set corner_arrivals [register_clock_arrivals $clock $corner]
      dict set arrivals $corner $corner_arrivals
      set values [dict values $corner_arrivals]
      set late [tcl::mathfunc::max {*}$values]
      set early [tcl::mathfunc::min {*}$values]
      dict set latest $corner $late
      dict set floor $corner [expr {$late - $goal}]
      puts [format "%s round %d%s: registers %.1f to %.1f ps, skew %.1f ps, target %.1f ps" \
        $clock $round [expr {$corner eq "" ? "" : " at $corner"}] $early $late [expr {$late - $early}] $goal]
      if {$early < $late - $goal} {
        set short 1
      }
    }
    if {!$short} break

    # Gather each buffer's and gate's earliest and latest register at each corner, and its place in
    # the tree.
    set low {}
    set high {}
    set depth {}
    foreach {corner goal} $views {
      foreach {pin arrival} [dict get $arrivals $corner] {
        if {![dict exists $ancestry $pin]} {
          dict set ancestry $pin [clock_ancestors $block $pin]
        }
        set level 0
        foreach inst [lreverse [dict get $ancestry $pin]] {
          set key [list $corner [$inst getName]]
          if {![dict exists $low $key] || $arrival < [dict get $low $key]} {
            dict set low $key $arrival
          }
          if {![dict exists $high $key] || $arrival > [dict get $high $key]} {
            dict set high $key $arrival
          }
          dict set depth [$inst getName] [incr level]
        }
      }
    }
    set sram_branches {}
    foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
      foreach pin [get_pins -of_objects $sram -filter "is_clock"] {
        foreach inst [clock_ancestors $block [get_full_name $pin]] {
          dict set sram_branches [$inst getName] 1
        }
      }
    }

    # Swap the highest branch whose registers all lie below the floor at a corner, one per path to
    # the root.
    set swapped {}
    set taken {}
    foreach name [lsort -command [list apply {{depth a b} {
      expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $depth]] {
      if {[dict exists $sram_branches $name] || [dict exists $blocked $name]} continue
      set below 0
      set near 0
      foreach {corner goal} $views {
        if {[dict get $low [list $corner $name]] < [dict get $floor $corner]} {
          set below 1
        }
        if {[dict get $high [list $corner $name]] > [dict get $latest $corner] - 10} {
          set near 1
        }
      }
      if {!$below || $near} continue
      set inst [$block findInst $name]
      set covered 0
      foreach ancestor [clock_ancestors $block $name/[expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] {
        if {[dict exists $taken [$ancestor getName]]} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      set slower [slower_master [[$inst getMaster] getName]]
      if {$slower eq "" || [$db findMaster $slower] eq "NULL"} continue
      dict set taken $name 1
      lappend swapped [list $inst [[$inst getMaster] getName]]
      replace_cell $name $slower
    }
    puts "$clock round $round: [llength $swapped] clock cells swapped to a slower Vt"
    if {[llength $swapped] == 0} break

    # Take back every swap whose branch now holds a register later than the tree's latest at any
    # corner.
    if {$estimate ne ""} {
      eval $estimate
    }
    set after {}
    foreach {corner goal} $views {
      dict set after $corner [register_clock_arrivals $clock $corner]
    }
    set reverted 0
    foreach entry $swapped {
      lassign $entry inst master
      set late 0
      foreach {corner goal} $views {
        foreach {pin arrival} [dict get $after $corner] {
          if {$arrival <= [dict get $latest $corner]} continue
          if {[lsearch -exact [dict get $ancestry $pin] $inst] >= 0} {
            set late 1
            break
          }
        }
        if {$late} break
      }
      if {$late} {
        replace_cell [$inst getName] $master
        dict set blocked [$inst getName] 1
        incr reverted
      }
    }
    if {$reverted} {
      puts "$clock round $round: $reverted swaps taken back"
    }
  }
  if {$estimate ne ""} {
    eval $estimate
  }
  foreach {corner goal} $views {
    set values [dict values [register_clock_arrivals $clock $corner]]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts [format "%s after the swaps%s: registers %.1f to %.1f ps, skew %.1f ps" $clock \
      [expr {$corner eq "" ? "" : " at $corner"}] $earliest $latest [expr {$latest - $earliest}]]
  }
}
