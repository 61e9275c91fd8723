# ppmd clock gate cloning and sizing

# Split a list of {iterm x y} sinks in half across the longer side of their box, until every
# part fits in span_um (half perimeter).
proc split_sinks {sinks span_um} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span_um || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span_um] \
                 [split_sinks [lrange $sorted $half end] $span_um]]
}

proc sink_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Clone every clock gate whose sinks spread over more than span_um into one gate per part, each
# placed at the centre of its sinks. The tree builder balances the whole domain to its slowest
# gated branch, and a gate whose registers lie across the die makes that branch: in rt-03 the
# symbol buffer's write data gate spread over 218 x 84 um and the metric group gates over 215 um.
proc clone_spread_gates {{span_um 45}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set cloned 0
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set parts [split_sinks $sinks $span_um]
    if {[llength $parts] < 2} continue
    incr cloned
    set index 0
    foreach part $parts {
      lassign [sink_centre $part] x y
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_clone$index"]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $target setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $target setPlacementStatus PLACED
      incr index
    }
    puts [format "%s: %d sinks in %d parts" [$gate getName] [llength $sinks] [llength $parts]]
  }
  puts "$cloned clock gates cloned into $clones more"
}

# Size each clock gate to its sinks, in SLVT like the tree buffers: the ICGx1 RVT of the RTL
# wrapper costs tens of picoseconds on a gate with a full leaf behind it.
proc size_clock_gates {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$sinks <= 16} {
      set cell ICGx2_ASAP7_75t_SL
    } elseif {$sinks <= 48} {
      set cell ICGx3_ASAP7_75t_SL
    } else {
      set cell ICGx4_ASAP7_75t_SL
    }
    $inst swapMaster [$db findMaster $cell]
    dict incr counts $cell
  }
  puts "clock gates sized: $counts"
}

# Move each low clock buffer that lies far from every load it drives to the centre of its loads, where
# that lies off the macros. The builder moves a branch point that falls on a macro to the nearest
# free row, which can leave it far from its loads: in the first tree with cloned gates one such
# buffer sat 60 um south of its two north-east leaves, and their 37 registers clocked 45 ps after
# the rest of core_clk. Buffers near any of their loads, and the upper levels of each tree, stay
# where the builder balanced them.
proc recentre_clock_buffers {{near_um 25}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] old_x old_y
    set loads {}
    set nearest 1e18
    set low 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] || [string match clkbuf_leaf_* [$load getName]]} {
        set low 1
      }
      lassign [$load getLocation] x y
      lappend loads [list $x $y]
      set nearest [expr {min($nearest, abs($x - $old_x) + abs($y - $old_y))}]
    }
    if {!$low || [llength $loads] < 2 || $nearest <= $near_um * $dbu} continue
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    set blocked 0
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    puts [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] [expr {$old_x / double($dbu)}] \
      [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $x $y
    incr moved
  }
  puts "$moved clock buffers moved to the centre of their loads"
}

# Instances below a clock net, reached through buffers: the buffers, and the clock pins that end
# the walk (registers, gates and anything else).
proc clock_subtree {net} {
  set buffers {}
  set ends {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend ends $iterm
      }
    }
  }
  return [list $buffers $ends]
}

# Replace the tree below each clock gate of a lane clock with the leaves that its registers need:
# one leaf_master buffer per leaf_size registers, at the centre of its registers. The tree builder
# gives every gated net an H-tree of its own whose levels all take the root buffer, so a lane word
# gate with 16 to 32 registers got about five BUFx16f (dr-04), 352 in the west zone.
proc rebuild_lane_gate_leaves {leaf_master leaf_size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $leaf_master]
  set removed 0
  set leaves 0
  set gates 0
  set most 0
  foreach lane {0 1 2 3} {
    lassign [clock_subtree [[$block findBTerm lane${lane}_clk] getNet]] buffers ends
    foreach end $ends {
      set gate [$end getInst]
      if {![string match ICG* [[$gate getMaster] getName]] || [[$end getMTerm] getName] ne "CLK"} continue
      set gated [[$gate findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        utl::warn FLW 81 "lane clock gate [$gate getName] drives no net, left as it is"
        continue
      }
      lassign [clock_subtree $gated] below sinks
      if {![llength $sinks]} {
        utl::warn FLW 82 "lane clock gate [$gate getName] clocks no register, left as it is"
        continue
      }
      set parts {}
      foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        lappend parts [list $sink [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
      set count [expr {max(1, int(ceil([llength $sinks] / double($leaf_size))))}]
      set groups [list $parts]
      while {[llength $groups] < $count} {
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
        set largest [lindex $groups 0]
        set groups [lrange $groups 1 end]
        set xs [lmap sink $largest {lindex $sink 1}]
        set ys [lmap sink $largest {lindex $sink 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $largest]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
      }

      # drop the old tree, then hang each group on a leaf of its own
      foreach sink $sinks {
        $sink disconnect
      }
      foreach inst $below {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && $output ne $gated} {
          odb::dbNet_destroy $output
        }
        incr removed
      }
      set index 0
      foreach group $groups {
        lassign [sink_centre $group] x y
        set leaf [odb::dbInst_create $block $master "[$gate getName]_leaf$index"]
        $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $leaf setPlacementStatus PLACED
        set net [odb::dbNet_create $block "[$gated getName]_leaf$index"]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $gated
        [$leaf findITerm Y] connect $net
        foreach sink $group {
          [lindex $sink 0] connect $net
        }
        set most [expr {max($most, [llength $group])}]
        incr leaves
        incr index
      }
      incr gates
    }
  }
  puts "lane clock gates: $gates, their tree buffers $removed replaced by $leaves $leaf_master leaves of at most $most registers"
  if {$most > $leaf_size} {
    utl::error FLW 83 "a lane clock leaf drives $most registers, more than $leaf_size"
  }
}
