# ppmd scan insertion

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Walk a clock pin back through clock gates, buffers and inverters to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Follow an output through up to three gates to the flip-flops that it feeds. A synchronizer
# stage reaches the next stage through its synchronous clear.
proc fed_flops {net {depth 3}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match {DFF*} [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 1 && ![$master isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[fed_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# sort the flip-flops by clock port
set domain_flops [dict create]
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {DFF*} $master]} continue

  # Only the reset synchronizers have asynchronous flops, and they stay off the chains.
  if {[string match {DFFASR*} $master]} {
    if {![string match {*reset_sync.*} [$inst getName]]} {
      utl::error FLW 35 "[$inst getName] has an asynchronous reset but is no reset synchronizer stage"
    }
    incr excluded
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $master -> edge drive flavor]} {
    utl::error FLW 30 "[$inst getName] ($master) has no scan twin"
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 31 "[$inst getName] has no clock port"
  }
  dict lappend domain_flops $port $inst
}
puts "reset synchronizer stages left off the chains: $excluded"

# Pair each synchronizer first stage with the stage it feeds, so the chain never ends on it
# and the first stage feeds nothing but its own second stage.
set partner [dict create]
set second_stage [dict create]
dict for {port flops} $domain_flops {
  foreach inst $flops {
    if {![string match {*_sync.stage1*} [$inst getName]]} continue
    set next [fed_flops [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
      utl::error FLW 32 "synchronizer stage [$inst getName] feeds [llength $next] flip-flops"
    }
    dict set partner $inst [lindex $next 0]
    dict set second_stage [lindex $next 0] 1
  }
}

# Order flip-flops along bands that alternate in direction, from south to north.
set band [expr {round(5.4 * $dbu)}]
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    if {[dict exists $::second_stage $inst]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $item 0]
    lappend ordered $inst
    if {[dict exists $::partner $inst]} {
      lappend ordered [dict get $::partner $inst]
    }
  }
  return $ordered
}

# Eight chains share core_clk, split by x into equal parts, and every other clock has one.
set chains {}
set core_flops {}
foreach inst [dict get $domain_flops core_clk] {
  lappend core_flops [list $inst [lindex [$inst getLocation] 0]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set part 0} {$part < 8} {incr part} {
  set first [expr {$part * $count / 8}]
  set last [expr {($part + 1) * $count / 8 - 1}]
  set members {}
  foreach item [lrange $core_flops $first $last] {
    lappend members [lindex $item 0]
  }
  lappend chains [serpentine $members $band]
}
foreach port {lane0_clk lane1_clk lane2_clk lane3_clk hk_clk} {
  lappend chains [serpentine [dict get $domain_flops $port] $band]
}
if {[dict size $domain_flops] != 6} {
  utl::error FLW 33 "flip-flops are clocked from [dict keys $domain_flops], not the six clock ports"
}

# Swap each flip-flop for its scan twin. The twin has more pins than odb's swapMaster accepts,
# so it is created anew under the same name, place and nets.
set swapped 0
set scan_chains {}
foreach chain $chains {
  set twins {}
  foreach inst $chain {
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> edge drive flavor
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    $twin setLocation {*}$location
    $twin setOrient $orient
    $twin setPlacementStatus $status
    lappend twins $twin
    incr swapped
  }
  lappend scan_chains $twins
}
set chains $scan_chains
puts "swapped $swapped flip-flops"

# All scan enables join the test enable of the clock gates on the scan_en port.
set enable [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  foreach inst $chain {
    [$inst findITerm SE] connect $enable
  }
}

# Remove a net that nothing reads any more, with the tie cell and buffers that drive it.
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match {TIE*} $master]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      drop_unread $input
    } else {
      utl::error FLW 34 "a scan output is driven by [$inst getName] ($master), not a tie cell"
    }
  }
}

# stitch each chain from its scan_in port to its scan_out port
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set index 0
foreach chain $chains {
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan_out low: drive the port from the last stage and drop the tie.
  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    drop_unread $old
  }

  # Gate the port with scan_mode, because chains can end on registers that no reset clears and
  # the port would then be unknown in functional mode.
  set last [lindex $chain end]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  $output connect $gated
  puts "chain $index: [llength $chain] flip-flops"
  incr index
}
