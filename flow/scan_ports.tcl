# ppmd scan input hold margin

# Ask more hold of each scan input than its own delay gives. The flow times these paths in the
# functional constraints with the scan enable free, against the register nearest the mean clock
# arrival of that mode. Sign-off times them in the shift mode, whose mean arrival and reference
# register differ, and read -4.8 ps at FF from scan_in[4] in rt-08 where the flow's last repair had
# left 5 ps.
proc tighten_scan_input_hold {extra} {
  set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    lane0_clk lane1_clk lane2_clk lane3_clk hk_clk}
  foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} clock $chain_clocks {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] [get_ports "scan_in\[$chain\]"]
  }
}
