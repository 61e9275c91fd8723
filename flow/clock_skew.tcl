# ppmd clock skew repair by threshold voltage

# Late clock arrival of every register clock pin of a clock, the SRAM macros left out.
proc register_clock_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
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
# The SRAM clock branches are left alone, because their arrival is planned.
proc lift_early_clock_branches {clock target {rounds 6} {estimate {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set blocked {}
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$estimate ne ""} {
      eval $estimate
    }
    set arrivals [register_clock_arrivals $clock]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set floor [expr {$latest - $target}]
    puts [format "%s round %d: registers %.1f to %.1f ps, skew %.1f ps, target %.1f ps" \
      $clock $round $earliest $latest [expr {$latest - $earliest}] $target]
    if {$earliest >= $floor} break

    # Gather each buffer's and gate's earliest and latest register, and its place in the tree.
    set low {}
    set high {}
    set depth {}
    foreach {pin arrival} $arrivals {
      set level 0
      foreach inst [lreverse [clock_ancestors $block $pin]] {
        set name [$inst getName]
        if {![dict exists $low $name] || $arrival < [dict get $low $name]} {
          dict set low $name $arrival
        }
        if {![dict exists $high $name] || $arrival > [dict get $high $name]} {
          dict set high $name $arrival
        }
        dict set depth $name [incr level]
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

    # Swap the highest branch whose registers all lie below the floor, one per path to the root.
    set swapped {}
    set taken {}
    foreach name [lsort -command [list apply {{depth a b} {
      expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $depth]] {
      if {[dict exists $sram_branches $name] || [dict exists $blocked $name]} continue
      if {[dict get $low $name] >= $floor} continue
      if {[dict get $high $name] > $latest - 10} continue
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

    # Take back every swap whose branch now holds a register later than the tree's latest.
    if {$estimate ne ""} {
      eval $estimate
    }
    set after [register_clock_arrivals $clock]
    set reverted 0
    foreach entry $swapped {
      lassign $entry inst master
      foreach {pin arrival} $after {
        if {$arrival <= $latest} continue
        if {[lsearch -exact [clock_ancestors $block $pin] $inst] >= 0} {
          replace_cell [$inst getName] $master
          dict set blocked [$inst getName] 1
          incr reverted
          break
        }
      }
    }
    if {$reverted} {
      puts "$clock round $round: $reverted swaps taken back"
    }
  }
  if {$estimate ne ""} {
    eval $estimate
  }
  set values [dict values [register_clock_arrivals $clock]]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  puts [format "%s after the swaps: registers %.1f to %.1f ps, skew %.1f ps" $clock $earliest $latest \
    [expr {$latest - $earliest}]]
}
