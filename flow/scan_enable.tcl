# ppmd scan-enable loads over the slew limit, fed again from a nearer branch of the same tree
#
# The scan enable is held constant in both signed-off modes (0 in func, 1 in shift), so no path
# is timed through its buffer tree and every net of the tree with the same polarity carries the
# same value. A load of the tree that a wire across the macro row leaves over the slew limit can
# therefore be moved to a branch of the same polarity near it. In rt-05 the global-route stage
# buffered a 158 um scan-enable net from x = 47 um to the east end of the macro row, legalization
# put the buffer (wire16696) at x = 205 um with its input wire still crossing the row, and
# sign-off read 480 ps at its input against the 320 ps limit, while the ECO's repair_design left
# it as it was. The macros fill the row to the north core edge, so no site lies under that wire.

# Cells that pass the tree's value on: buffers keep the polarity, inverters flip it.
proc scan_enable_stage {master_name} {
  if {[regexp {^(BUF|HB)[^_]*_ASAP7_75t_(SL|L|R)$} $master_name]} {
    return 0
  }
  if {[regexp {^INV[^_]*_ASAP7_75t_(SL|L|R)$} $master_name]} {
    return 1
  }
  return ""
}

# The nets of the tree under a port: a dict of net name to {polarity level}, the port's own net at
# level 0.
proc scan_enable_tree {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 84 "no net on port $port_name"
  }
  set tree [dict create [[$bterm getNet] getName] {0 0}]
  set work [list [$bterm getNet]]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    lassign [dict get $tree [$net getName]] polarity level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set flip [scan_enable_stage [[$inst getMaster] getName]]
      if {$flip eq ""} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        if {[dict exists $tree [$next getName]]} continue
        dict set tree [$next getName] [list [expr {$polarity ^ $flip}] [expr {$level + 1}]]
        lappend work $next
      }
    }
  }
  return $tree
}

# The output nets of a tree cell and of every tree cell under it.
proc scan_enable_below {inst tree} {
  set below {}
  set work [list $inst]
  while {[llength $work]} {
    set cell [lindex $work 0]
    set work [lrange $work 1 end]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      if {![dict exists $tree [$net getName]] || [dict exists $below [$net getName]]} continue
      dict set below [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [scan_enable_stage [[[$iterm getInst] getMaster] getName]] ne ""} {
          lappend work [$iterm getInst]
        }
      }
    }
  }
  return $below
}

# The input pins that are over their slew limit now, with the constants on the scan ports lifted
# so that the tree's nets carry transitions.
proc slew_violator_pins {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Move each scan-enable load over the slew limit to the tree net of its polarity whose driver is
# nearest to it, if that driver is nearer than its own and the net is not fed by the load itself.
# Returns the number of loads moved.
proc reparent_scan_enable_loads {port_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree [scan_enable_tree $port_name]
  set moved 0
  foreach pin_name [slew_violator_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {![dict exists $tree [$net getName]]} {
      puts "slew miss $pin_name is not on the $port_name tree"
      continue
    }
    set polarity [lindex [dict get $tree [$net getName]] 0]
    set load [$iterm getInst]
    lassign [$load getLocation] lx ly
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "slew miss $pin_name: its net is driven by the port"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set own [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
    set below {}
    if {[scan_enable_stage [[$load getMaster] getName]] ne ""} {
      set below [scan_enable_below $load $tree]
    }
    set best ""
    set best_distance $own
    dict for {name entry} $tree {
      if {[lindex $entry 0] != $polarity || $name eq [$net getName] || [dict exists $below $name]} continue
      set candidate [$block findNet $name]
      set out [$candidate getFirstOutput]
      if {$out eq "NULL"} continue
      lassign [[$out getInst] getLocation] cx cy
      set distance [expr {(abs($cx - $lx) + abs($cy - $ly)) / double($dbu)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "slew miss %s: no branch nearer than its own driver (%.1f um)" $pin_name $own]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "scan-enable load %s moved from %s (driver %.1f um away) to %s (driver %.1f um away)" \
      $pin_name [$net getName] $own [$best getName] $best_distance]
  }
  return $moved
}
