# ppmd timing corners after placement

# Setup is closed at SS and hold at SS and FF, so the stages from the clock tree on load both.
# The SRAM macros have a typical view only, which serves both corners with a 10% derate.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach flavor {LVT RVT SLVT} {
      foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
        SEQ_%_#_nldm_220123.lib SIMPLE_%_#_nldm_211120.lib.gz} {
        read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $flavor # $tag] $group]
      }
    }
    read_liberty -corner $corner $::platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $::platform_dir/lib/NLDM/fakeram_256x64.lib
  }
}

# Setup repair strings dozens of buffers between a register output and the scan input that it
# also drives, one a pass, to shield the output from that load. Remove every buffer that feeds
# nothing but a scan input after each repair. Names are checked first, because remove_buffers
# strips every buffer in the design when given a name that matches nothing.
proc remove_scan_strings {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL"} continue
    set net [$input getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match {BUF*} [[$buffer getMaster] getName]]} break
      set net [[$buffer findITerm A] getNet]
      if {[llength [$net getBTerms]]} break
      lappend names [$buffer getName]
    }
  }
  puts "removing [llength $names] buffers that feed only scan inputs"
  if {[llength [get_cells $names]] != [llength $names]} {
    utl::error FLW 41 "scan input buffers not found by name"
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# Write the timing reports of a stage for both corners.
proc report_stage {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  utl::teeFileBegin $reports/${stage}_area.rpt
  report_design_area
  utl::teeFileEnd
  set slack $reports/${stage}_slack.rpt
  report_worst_slack -max -digits 1 > $slack
  report_tns -max -digits 1 >> $slack
  report_worst_slack -min -digits 1 >> $slack
  report_tns -min -digits 1 >> $slack
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      puts [format "%s %s worst slack %.1f" $corner $delay [get_property $path slack]]
    }
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${stage}_endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
  report_clock_min_period >> $reports/${stage}_skew.rpt
  report_cell_usage -verbose -file $reports/${stage}_cells.rpt
}
