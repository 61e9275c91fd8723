# Clock tree and Gray pointer report

source flow/common.tcl

# Take a setting from the environment, else its default.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print a report line and keep it for the report file.
set report_lines {}
proc note {line} {
  set line [string trimright $line]
  puts $line
  lappend ::report_lines $line
}

proc write_report {} {
  file mkdir [file dirname $::report_file]
  set handle [open $::report_file w]
  puts $handle [join $::report_lines \n]
  close $handle
  puts "report written to $::report_file"
}

# Stop with a failure when an input is missing, because a check that cannot run must not pass.
proc stop {reason} {
  note "FAIL $reason"
  write_report
  exit 1
}

# The clock trees and the Gray pointers can be reported alone, each in a file of its own.
set part [setting CLOCK_REPORT_PART all]
set titles {all {clock tree and Gray pointer report} trees {clock tree report} gray {Gray pointer skew report}}
set files {all clock_report trees clock_tree gray gray_skew}
if {![dict exists $titles $part]} {
  set report_file $build_dir/reports/clock_report.rpt
  stop "unknown report part $part, expected all, trees or gray"
}
set database [setting CLOCK_REPORT_DB $build_dir/6_final.odb]
set spef_files [setting CLOCK_REPORT_SPEF ""]
set report_file [setting CLOCK_REPORT_FILE $build_dir/reports/[dict get $files $part].rpt]

# Name the run by the key of the stage that wrote the database, which hashes every input of the flow.
set stage_keys {2_floorplan floorplan 3_pdn pdn 4_place place 5_cts cts 6_1_grt groute 6_2_route route
  6_3_eco eco 6_final finish}
proc first_word {file} {
  set handle [open $file]
  set word [lindex [read $handle] 0]
  close $handle
  return $word
}
set stage [file rootname [file tail $database]]
set run "flow key unknown"
if {[dict exists $stage_keys $stage]} {
  set key_file [file dirname $database]/[dict get $stage_keys $stage].key
  if {[file readable $key_file]} {
    set run "run with flow key [string range [first_word $key_file] 0 11]"
  }
}
set commit_file [file dirname $database]/synth.commit
if {[file readable $commit_file]} {
  append run ", synthesized at commit [first_word $commit_file]"
}
note "ppmd [dict get $titles $part]"
note "generator   scripts/clock_report.tcl"
note "database    $database, $run"

# read the database
if {![file readable $database]} {
  stop "database $database cannot be read"
}
read_db $database

# read the libraries of both corners
source $platform_dir/liberty_suppressions.tcl
source flow/corners.tcl
read_corner_libraries
set corner_names {slow SS fast FF}

# annotate parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_files ne ""} {
  if {[llength $spef_files] == 1} {
    lappend spef_files [lindex $spef_files 0]
  }
  foreach corner {slow fast} file $spef_files {
    if {![file readable $file]} {
      stop "SPEF $file cannot be read"
    }
    puts "reading $file for the $corner corner"
    read_spef -corner $corner $file
  }
  set parasitics "read from [join [lsort -unique $spef_files] {, }]"
} elseif {$routed} {
  puts "extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build_dir/reports/clock_report.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted by OpenRCX"
} elseif {[grt::have_routes]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing, so every figure is an estimate"
} else {
  # Clock wires get M5's resistance, because the trees are routed on M4 to M7 and the platform's
  # clock estimate of 51 ohm/um is far above it.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, so every figure is an estimate"
}
note "parasitics  $parasitics"
note "timing      functional mode, SS (0.63 V, 100 C) and FF (0.77 V, 0 C), 5% derate"
if {$part ne "gray"} {
  note "            clock arrivals count from the input of the BUFx4 that the SDC puts before each clock pin"
}

# read the functional constraints
set ::clock_tree_built 1
read_constraints constraints/ppmd_func.sdc
report_worst_slack -max -digits 1

# limits in ps
set insertion_limit [setting CLOCK_INSERTION_LIMIT_PS 350]
set skew_limit [setting CLOCK_SKEW_LIMIT_PS 80]
set gray_delay_limit [setting GRAY_DELAY_LIMIT_PS 600]
set gray_skew_limit [setting GRAY_SKEW_LIMIT_PS 250]
set gray_bits [setting GRAY_POINTER_BITS 5]
set slew_limit [setting CLOCK_SLEW_LIMIT_PS 320]
set failures 0
if {$part ne "gray"} {
  note "limits      insertion $insertion_limit ps on core_clk and the lane clocks and skew $skew_limit ps in every domain,"
  note "            from the specification, and clock-pin slew $slew_limit ps, the kit's maximum transition"
}
if {$part ne "trees"} {
  note "limits      each Gray bit $gray_delay_limit ps and bit-to-bit skew $gray_skew_limit ps, from the specification"
}

proc verdict {value limit} {
  if {$value <= $limit} {
    return PASS
  }
  incr ::failures
  return FAIL
}

# Late arrival in ps of the clock's rising edge at a pin at one corner, empty where none arrives.
proc clock_arrival {pin clock corner} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Late slew in ps of the rising edge at a pin at one corner.
proc clock_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
}

# sort the clock pins by domain
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hk_clk}
set domain_count {}
foreach clock $clocks {
  set register_pins($clock) {}
  set sram_pins($clock) {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [$pin instance] is_memory]} {
      lappend sram_pins($clock) $pin
    } else {
      lappend register_pins($clock) $pin
      dict incr domain_count [get_full_name $pin]
    }
  }
  puts "$clock reaches [llength $register_pins($clock)] registers and [llength $sram_pins($clock)] SRAM macros"
}

# find registers outside the six domains or in two
set outside {}
set shared {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] is_memory]} continue
  set name [get_full_name $pin]
  if {![dict exists $domain_count $name]} {
    lappend outside $name
  } elseif {[dict get $domain_count $name] > 1} {
    lappend shared $name
  }
}

# count the SRAM macros
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}

# measure the clock trees
set clock_details {}
if {$part ne "gray"} {
  note ""
  note "Clock trees, rising edge at the clock pins with the 5% derate (ps): worst slew, earliest, mean and"
  note "latest late arrival, the latest being the insertion delay, and the skew between late arrivals"
  set format "%-14s %-6s %5s %6s %5s %-6s %8s %6s %8s %5s %-6s %6s %5s %-6s"
  note [format $format domain corner sinks slew limit result earliest mean latest limit result skew limit result]
  foreach clock $clocks {
    foreach {corner tag} $corner_names {
      foreach kind {registers SRAM} {
        set pins [expr {$kind eq "registers" ? $register_pins($clock) : $sram_pins($clock)}]
        if {$kind eq "SRAM" && $clock ne "core_clk"} continue
        set label [expr {$kind eq "registers" ? $clock : "$clock SRAM"}]
        set arrivals {}
        set slews {}
        set missing 0
        foreach pin $pins {
          set arrival [clock_arrival $pin $clock $corner]
          if {$arrival eq ""} {
            incr missing
          } else {
            lappend arrivals [list $arrival [get_full_name $pin]]
            lappend slews [list [clock_slew $pin $corner] [get_full_name $pin]]
          }
        }
        set expected [expr {$kind eq "registers" ? [llength $pins] : $macro_count}]
        if {![llength $arrivals] || $missing || [llength $arrivals] != $expected} {
          incr failures
          note [format "%-14s %-6s %5s FAIL %d of %d clock pins have an arrival" \
            $label $tag [llength $arrivals] [llength $arrivals] $expected]
          continue
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set smallest [lindex $arrivals 0 0]
        set largest [lindex $arrivals end 0]
        set slew [lindex [lsort -real -decreasing -index 0 $slews] 0]
        set sum 0.0
        foreach entry $arrivals {
          set sum [expr {$sum + [lindex $entry 0]}]
        }
        set mean [expr {$sum / [llength $arrivals]}]

        # Only core_clk and the lane clocks have an insertion limit, and skew is taken over registers.
        if {$clock eq "hk_clk"} {
          set insertion [list - -]
        } else {
          set insertion [list $insertion_limit [verdict $largest $insertion_limit]]
        }
        if {$kind eq "registers"} {
          set skew [list [format %.1f [expr {$largest - $smallest}]] $skew_limit \
            [verdict [expr {$largest - $smallest}] $skew_limit]]
        } else {
          set skew [list - - -]
        }
        note [format $format $label $tag [llength $arrivals] [format %.1f [lindex $slew 0]] $slew_limit \
          [verdict [lindex $slew 0] $slew_limit] [format %.1f $smallest] [format %.1f $mean] [format %.1f $largest] \
          {*}$insertion {*}$skew]
        lappend clock_details [format "%-14s %-6s earliest %7.1f %s" $label $tag $smallest [lindex $arrivals 0 1]]
        lappend clock_details [format "%-14s %-6s latest   %7.1f %s" $label $tag $largest [lindex $arrivals end 1]]
        lappend clock_details [format "%-14s %-6s slew     %7.1f %s" $label $tag {*}$slew]
      }
    }
  }
  if {[llength $outside]} {
    incr failures
    note "FAIL [llength $outside] registers are reached by none of the six clocks, first [lindex $outside 0]"
  }
  if {[llength $shared]} {
    incr failures
    note "FAIL [llength $shared] registers are reached by two clocks, first [lindex $shared 0]"
  }
  foreach clock $clocks {
    if {![llength $register_pins($clock)]} {
      incr failures
      note "FAIL $clock reaches no register"
    }
  }
}

# measure the Gray pointer bits
set gray_details {}
if {$part ne "trees"} {
  note ""
  note "Gray pointers, from the launching register's clock pin to the first synchronizer stage's D pin (ps),"
  note "each bit against the bit limit and the spread of the bits against the skew limit"
  set bit_names {}
  for {set bit 0} {$bit < $gray_bits} {incr bit} {
    lappend bit_names bit$bit
  }
  set format "%-18s %-6s [string repeat {%6s } $gray_bits]%5s %-6s %6s %5s %-6s"
  note [format $format bus corner {*}$bit_names limit result skew limit result]
  foreach lane {0 1 2 3} {
    foreach {pointer synchronizer launch_clock} [list write u_write_gray_sync lane${lane}_clk \
      read u_read_gray_sync core_clk] {
      set bus "u_lane_rx$lane $pointer"

      # list the first stage D pins by bit
      set stages [get_cells -quiet u_lane_rx$lane.$synchronizer.stage1*]
      set d_pins {}
      foreach stage $stages {
        if {![regexp {stage1\\?\[(\d+)\\?\]} [get_full_name $stage] -> bit]} {
          stop "no bit index in [get_full_name $stage]"
        }
        foreach pin [get_pins -of_objects $stage -filter "lib_pin_name == D"] {
          dict set d_pins $bit $pin
        }
      }
      set bits [lsort -integer [dict keys $d_pins]]
      set expected_bits {}
      for {set bit 0} {$bit < $gray_bits} {incr bit} {
        lappend expected_bits $bit
      }
      if {$bits ne $expected_bits || [llength $stages] != $gray_bits} {
        incr failures
        note [format "%-18s %-6s FAIL %d first stages with D pins for bits {%s}, %d bits expected" \
          $bus all [llength $stages] $bits $gray_bits]
        continue
      }

      foreach {corner tag} $corner_names {
        set delays {}
        foreach bit $bits {
          set d_pin [dict get $d_pins $bit]
          set path [lindex [find_timing_paths -from [get_clocks $launch_clock] -to $d_pin \
            -path_delay max -corner $corner] 0]
          if {$path eq ""} {
            lappend gray_details [format "%-18s %-6s bit %d no path from %s" $bus $tag $bit $launch_clock]
            continue
          }
          set start [get_property $path startpoint]
          set launch ""
          if {![$start is_top_level_port]} {
            set start [get_pins -of_objects [$start instance] -filter is_register_clock]
            if {[llength $start] == 1} {
              set launch [clock_arrival $start $launch_clock $corner]
            }
          }
          if {$launch eq ""} {
            lappend gray_details [format "%-18s %-6s bit %d starts at %s, which is no register clocked by %s" \
              $bus $tag $bit [get_full_name [get_property $path startpoint]] $launch_clock]
            continue
          }
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          set delay [expr {$arrival - $launch}]
          lappend delays $delay
          lappend gray_details [format "%-18s %-6s bit %d %7.1f from %s" $bus $tag $bit $delay [get_full_name $start]]
        }
        if {[llength $delays] != [llength $bits]} {
          incr failures
          note [format "%-18s %-6s FAIL %d of %d bits have a path from %s" \
            $bus $tag [llength $delays] [llength $bits] $launch_clock]
          continue
        }
        set largest [tcl::mathfunc::max {*}$delays]
        set skew [expr {$largest - [tcl::mathfunc::min {*}$delays]}]
        set columns {}
        foreach delay $delays {
          lappend columns [format %.1f $delay]
        }
        note [format $format $bus $tag {*}$columns $gray_delay_limit [verdict $largest $gray_delay_limit] \
          [format %.1f $skew] $gray_skew_limit [verdict $skew $gray_skew_limit]]
      }
    }
  }
}

# list the details
if {$part ne "gray"} {
  note ""
  note "Earliest and latest clock pins, and the pin with the worst slew"
  foreach line $clock_details {
    note $line
  }
}
if {$part ne "trees"} {
  note ""
  note "Gray pointer bits and their launching registers"
  foreach line $gray_details {
    note $line
  }
}

note ""
if {$failures} {
  note "clock report: $failures FAIL"
  write_report
  exit 1
}
note "clock report: all PASS"
write_report
