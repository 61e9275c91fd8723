Run rt-14: the deskew hold mend laid out
========================================

Commit 859830b ends a lane's marker hold in deskew search when its count reaches or passes the limit instead of only when it equals it (runs/bench-03.rst). Synthesis of the new RTL gave 61,484 cells against 61,466, and because the flow's keys hash the RTL text, the whole flow ran again with the flow of rt-13.

rt-14 ran ``make gds views`` from an empty build folder in the main checkout at 859830b, 12 threads, on 24 December from 18:13:13. ``make release-views`` followed (commit a6c8c64), and ``make signoff SIGNOFF_FLAGS=--record`` ran at a2b2314, which adds the ``period_change`` run to the extra bench and rebuilt nothing.

Stages
------

Times are from the time stamps of the log lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 9 s
     - 61,484 cells
   * - floorplan and power grid
     - 17 s
     -
   * - placement
     - 5 min 35 s
     - -71.9 ps after global placement
   * - clock trees
     - 5 min 20 s
     - -68.2 ps before repair; -1.4 ps of setup at SS and -0.0 ps of hold at FF after it
   * - global routing
     - 10 min 16 s
     - -15.8 ps before repair; +0.3 ps of setup at SS and -4.3 ps of hold at FF at the end (rt-13: -0.8 ps and +4.6 ps)
   * - detailed routing
     - 41 min 49 s
     - 14,050 markers after the first pass, 1,960, 1,177, 48, 1, 1 and 0 after the next six
   * - timing ECO
     - 8 min 33 s
     - see below
   * - finishing and GDS
     - 2 min 58 s
     - 367,547 fillers; +0.2 ps of setup at SS and +5.1 ps of hold at FF with the stage's extraction
   * - views and their check
     - 7 min 33 s
     - ``check_views: all PASS``, flow key 12ed442feeb5

The flow took 1 h 15 min 44 s from an empty build folder to the GDS and 1 h 23 min 30 s to the views.

Timing ECO
----------

The ECO started from -37.2 ps of setup and -4.4 ps of hold by its own extraction. It swapped 127 cells to a faster Vt and sized one up for setup, swapped 7 cells to RVT for hold and inserted 2 hold buffers, and lifted early core_clk branches by two Vt swaps. Because it changed 7 nets, its route rounds ran for the first time since rt-10: the first routed 13 nets, the router's checker then found 19 markers (corner spacing, end-of-line keep-out and metal spacing on M3) on 3 signal nets, the second round routed those 3 nets again, and the second check found none.

.. code-block:: text

   core_clk after the swaps at slow: registers 214.8 to 272.5 ps, skew 57.7 ps
   core_clk after the swaps at fast: registers 134.8 to 179.2 ps, skew 44.4 ps
   [INFO RSZ-0051] Resized 128 instances: 1 up, 0 up match, 0 down, 127 VT
   hold by Vt: 7 cells swapped to RVT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   136 cells changed master, 7 nets changed
   336 unchanged nets that lost their wires have them back
   worst slack max 5.1        worst slack min 5.1        (ECO estimate)
   round 1: 19 markers (Corner Spacing on M3 3, Lef58EolKeepOut on M3 12, Metal Spacing on M3 4) on 3 signal nets, checked in 35 s
   round 2: 0 markers (none) on 0 signal nets, checked in 29 s
   66280 nets with wires, 0 expected ones without, 15 nets routed in 2 rounds

The ECO's estimate of +5.1 ps of setup became +0.2 ps in the finishing stage's extraction and +0.24 ps at sign-off, on the sample window's fill path (``u_sample_window.symbol_parity`` to ``u_sample_window.buffer[118]``). In rt-12 the two readings agreed. The ECO repairs again only on a negative slack, so it stopped. Which of the routed nets or which other change moved that path was not looked into.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit a2b2314, from 19:46:11:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 125 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  clocks       40 of 40 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 685 s
   figures: bench_cycles_per_1000_symbols=5001.2 synth_cells=61484 die_area_um2=34537 core_area_um2=32838 cell_area_um2=8817.6 wire_length_um=4.0671e+05 power_mw=93.521 period_ns=1 setup_slack_ns=0.000237 hold_slack_ns=0.005096 timed_endpoints=34273 exceptions=32 excepted_endpoints=3904 max_delays_ns=6.6
   SIGNOFF PASS ppmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutants check drew the same seven survivors as at 9d3fd6f (the deskew one now on line 53). The own checks scan-shift, four-state, four-state-netlist, clock-report and slvt passed. check-floorplan missed one item on the placed database:

.. code-block:: text

   pass lane 0 pointers: 29 pointer and synchronizer flops within 13.6 um
   FAIL lane 1 pointers: 29 pointer and synchronizer flops within 20.5 um
   pass lane 2 pointers: 29 pointer and synchronizer flops within 5.4 um
   pass lane 3 pointers: 29 pointer and synchronizer flops within 8.0 um

Lane 1's 29 Gray pointer and synchronizer flops lay in four rows between x = 1.3 and 21.8 µm, a strip 2.7 µm high and 20.5 µm long, against the check's 20 µm. The flow had left their grouping to global placement, which met the bar in every earlier run. The Gray report itself passed (all bits and bus skews within their limits). rt-15 (runs/rt-15.rst) gathers each lane's group before legalization.

``signoff run signoff/ppmd.toml --release`` on the same build at commit 5f837be, which holds the recorded figures, with an output folder of its own, from 20:13:03 to 20:25:52:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-14 sign-off
     - rt-12 and rt-13 sign-off
     - Limit
   * - setup, functional mode, SS
     - +0.24 ps, ``u_sample_window.symbol_parity`` to ``u_sample_window.buffer[118]``
     - +5.71 ps
     - ≥ 0
   * - setup at TT and FF; shift mode at SS
     - +213.1 ps, +268.1 ps; +208.2 ps
     - +239.0 ps, +293.8 ps; +249.8 ps
     - ≥ 0
   * - hold at SS, TT and FF (both modes)
     - +25.2 ps, +11.5 ps, +5.10 ps (``u_lane_rx2.gen_word[2].stored[17]``, scan input)
     - +16.6 ps, +8.6 ps, +4.76 ps
     - ≥ 0
   * - ``core_clk`` mean arrival at SS
     - 228.0 ps
     - 244.5 ps
     -
   * - clock skew, worst domain
     - 54.7 ps (core_clk at SS)
     - 62.1 ps
     - 80 ps
   * - clock slew at TT
     - 40.7 ps
     - 34.0 ps
     - 60 ps
   * - slew, worst pin
     - 303.1 ps at FF, 289.5 ps at SS (``u_sample_window.buffer[492]/SE``)
     - 299.5 ps
     - 320 ps
   * - capacitance, worst pin
     - 11.28 fF at FF
     - 15.09 fF
     - 23.04 fF
   * - routing
     - no marker, short or open; 406,710 µm of wire
     - the same; 392,092 µm
     - none
   * - DRC
     - no judged marker in the 74 of 368 windows that the deck ran on
     - the same
     - none
   * - IR drop
     - 1.69% on ``VDD`` (11.8 mV), 1.76% on ``VSS`` (12.3 mV)
     - 1.75% and 1.76%
     - 3%
   * - power at TT over the workload
     - 93.5 mW, 74.6 mW of it in the macros
     - 93.0 mW, 74.7 mW
     - recorded
   * - die, utilization
     - 34,537 µm², 52.5% (8,817.6 µm² of cells, 8,426.9 µm² of macros)
     - 34,537 µm², 52.5%
     - ≤ 34,991 µm², 52%

The clock figures of sign-off are read from the clock-pin arrivals of its timing runs. The own clock report read core_clk at 272.5 ps latest and 57.7 ps of skew at SS, and 179.2 ps and 44.4 ps at FF. ``scripts/instance_count.py`` on the finished design gave 68,148 instances without fill: logic 58,040 (7,948 flip-flops), repair 4,650, clock 1,213, hold 1,040, port buffers 349, scan 26, taps 2,822 and macros 8.
