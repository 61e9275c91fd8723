# ppmd flow common setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/ppmd
set vt_flavors {L R SL}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef]

# slow corner Liberty, the macros typical only
set liberty_files {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
    SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $flavor] $group]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib

# These cells stay out of repair: the smallest drives route badly, and the scan flops and clock
# gates are placed only by the scan script and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Read the mode's constraints and stop on any warning, so a name that matches nothing fails the stage.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|Warning} $messages]} {
    utl::error FLW 1 "$file gave warnings while being read"
  }
}

# Stop on endpoints and clocks that the constraints leave open.
proc check_constraints {} {
  puts "checking constraints"
  if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    utl::error FLW 2 "the constraints leave endpoints or clocks open"
  }
}

# Stop on any supply pin that is not on its net.
proc check_supplies {} {
  puts "checking supply connections"
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are unconnected"
  }
}
