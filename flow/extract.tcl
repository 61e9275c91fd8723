# ppmd extraction with OpenRCX and the platform's rules

# Extract the loaded design into a SPEF file. Every routing and cut layer that carries signal
# wires must have a resistance, since a layer without one is extracted as a short: a database
# read from DEF and LEFs alone has none, and rt-04's finished design read +7.1 ps where
# sign-off, which sets the via resistances itself, read -19.0 ps.
proc extract_design {spef} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {V0 V9 Pad}
        && [$layer getResistance] <= 0} {
      utl::error FLW 74 "layer [$layer getName] has no resistance for extraction"
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}
