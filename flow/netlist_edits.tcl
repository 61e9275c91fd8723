# ppmd edits that repair_design and repair_timing do not make

# Split the long leaves of the clock trees. The tree builder clusters the few registers behind a
# clock gate into one leaf even where they lie across the die: in rt-02 one such leaf reached a
# register 176 um from its buffer, and its far registers saw clock slews up to 200 ps at TT,
# against the 60 ps of the specification's clock check. Every register clock pin farther than
# far_um (Manhattan) from its leaf buffer moves to a new clock buffer at the centre of its
# group, each group holding the pins within group_um of its farthest pin.
proc split_long_clock_leaves {{far_um 50} {group_um 25} {cell BUFx12f_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [centre $inst $dbu] x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} continue
    lassign $driver dx dy
    set far {}
    foreach sink $sinks {
      lassign $sink iterm x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far_um} {
        lappend far [list {*}$sink $distance]
      }
    }
    set far [lsort -real -decreasing -index 3 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] - sx sy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $group_um} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set pins {}
      set cx 0.0
      set cy 0.0
      foreach sink $group {
        lassign $sink iterm x y
        lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
        set cx [expr {$cx + $x / [llength $group]}]
        set cy [expr {$cy + $y / [llength $group]}]
      }
      # insert_buffer appends a number to the names that it is given, and returns the buffer.
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list $cx $cy] -buffer_name eco_clock_buffer_ -net_name eco_clock_net_]]]
      if {$buffer eq "NULL"} {
        utl::error FLW 50 "insert_buffer made no buffer for [$net getName]"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      puts [format "split %s: %d pins to %s at (%.1f, %.1f)" [$net getName] [llength $pins] [$buffer getName] $cx $cy]
      incr count
      incr moved [llength $pins]
    }
  }
  puts "split long clock leaves: $moved register clock pins onto $count new buffers"
}

proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Drive each scan_out port through a buffer beside the port. The scan stage gates each port with
# scan_mode after placement, and the specification's electrical check wants every output port
# driven by a buffer, as buffer_ports gives the other outputs.
proc buffer_scan_outputs {{cell BUFx4f_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name scan_out_buffer_ -net_name scan_out_port_]]
    set driven [[[$block findInst $buffer] findITerm Y] getNet]
    if {[$bterm getNet] ne $driven} {
      utl::error FLW 51 "[$bterm getName] is not driven by the new buffer $buffer"
    }
    incr count
  }
  puts "buffered $count scan_out ports"
}
