# Broken scan chains for the scan shift simulation

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the scan flip-flop that a net feeds, through buffers and inverters.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flop {block chain position} {
  set inst [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  for {set step 1} {$step < $position} {incr step} {
    set inst [next_flop [[$inst findITerm QN] getNet]]
  }
  return $inst
}

# cut chain 3 before its 100th flip-flop
set cut [chain_flop $block 3 100]
[$cut findITerm SI] disconnect
puts "chain 3: scan input of [$cut getName] left open"

# open the scan enable of the 50th flip-flop of chain 9
set open [chain_flop $block 9 50]
[$open findITerm SE] disconnect
puts "chain 9: scan enable of [$open getName] left open"

write_db build/ppmd/tests/bad_scan.odb
