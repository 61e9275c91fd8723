Run rt-15: each lane's pointer group gathered at placement
==========================================================

rt-14 (runs/rt-14.rst) signed off but missed the floorplan check on lane 1, whose 29 Gray pointer and synchronizer flip-flops global placement had strung along a strip 20.5 µm long, against the check's 20 µm. Nothing in the flow held these groups together, so every earlier run had met the bar by the placer's choice alone. Commit a2f2541 moves each lane's group to its centre after global placement, and legalization packs the 29 flip-flops from there. The centre is where the placer already put the group, so the placement's slack did not move (+3.95 ps of setup and +9.02 ps of hold with placement parasitics, as in rt-14).

.. list-table::
   :header-rows: 1

   * - Lane
     - rt-14, span of the group on the placed database
     - rt-15
   * - 0
     - 13.6 µm
     - 4.6 µm
   * - 1
     - 20.5 µm (check: FAIL)
     - 4.3 µm
   * - 2
     - 5.4 µm
     - 4.3 µm
   * - 3
     - 8.0 µm
     - 4.3 µm

rt-15 ran ``make gds views`` in a checkout at a2f2541 whose build folder was a copy of rt-14's, so synthesis, the floorplan and the power grid were reused and the flow ran from placement on, 12 threads, on 24 December from 20:20:02. ``make release-views`` followed (commit 1bfe706, flow key 7785879a7f09), and ``make signoff SIGNOFF_FLAGS=--record`` ran there and rebuilt nothing.

Stages
------

Times are from the time stamps of the log lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 9 min 10 s, 6 min of it beside rt-14's release sign-off
     - -71.9 ps after global placement, as in rt-14
   * - clock trees
     - 6 min 41 s
     - -68.2 ps before repair; -1.4 ps of setup at SS and -0.0 ps of hold at FF after it, 943 hold buffers
   * - global routing
     - 10 min 49 s
     - no overflow, 505,745 µm of wire. -17.1 ps before repair; -0.0 ps of setup at SS and -2.9 ps of hold at FF at the end, 103 hold buffers
   * - detailed routing
     - 40 min 51 s
     - 14,248 markers after the first pass, 1,820, 1,064, 24 and 0 after the next four
   * - timing ECO
     - 12 min 28 s
     - see below
   * - finishing and GDS
     - 2 min 42 s
     - +5.1 ps of setup at SS and +5.1 ps of hold at FF with the stage's extraction
   * - views and their check
     - 7 min 23 s
     - ``check_views: all PASS``

The flow took 1 h 22 min 32 s from the start of placement to the GDS and 1 h 30 min 6 s to the views. With rt-14's synthesis, floorplan and power grid (1 min 26 s) it would have taken about 1 h 24 min from an empty build folder to the GDS.

Timing ECO
----------

The ECO started from -28.8 ps of setup and -3.5 ps of hold by its own extraction, after two Vt swaps on early core_clk branches. It swapped 155 cells to a faster Vt and sized two up for setup, swapped 10 cells to RVT for hold and inserted 2 hold buffers. It changed 8 nets and routed 33 in four rounds: each check found markers on 13, 4, 6 and 0 routed nets, and 7 markers in each round that name only nets the ECO kept, which its rounds do not route again.

.. code-block:: text

   core_clk after the swaps at slow: registers 214.2 to 272.0 ps, skew 57.9 ps
   core_clk after the swaps at fast: registers 141.2 to 175.9 ps, skew 34.8 ps
   [INFO RSZ-0051] Resized 157 instances: 2 up, 0 up match, 0 down, 155 VT
   hold by Vt: 10 cells swapped to RVT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   168 cells changed master, 8 nets changed
   423 unchanged nets that lost their wires have them back
   worst slack max 5.1        worst slack min 5.1        (ECO estimate)
   round 1: 17 markers (Corner Spacing on M2 1, Corner Spacing on M3 9, Lef58EolKeepOut on M3 6, Metal Spacing on M3 1) on 13 signal nets, checked in 41 s
   round 4: 7 markers (Lef58EolKeepOut on M3 6, Metal Spacing on M3 1) on 0 signal nets, checked in 19 s
   round 4: 0 markers name no signal net and 7 only nets that the ECO kept; no round routes them again
   66293 nets with wires, 0 expected ones without, 33 nets routed in 4 rounds

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 1bfe706, from 21:53:21:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 136 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 669 s
   figures: bench_cycles_per_1000_symbols=5001.2 synth_cells=61484 die_area_um2=34537 core_area_um2=32838 cell_area_um2=8819.3 wire_length_um=4.0701e+05 power_mw=93.538 period_ns=1 setup_slack_ns=0.005098 hold_slack_ns=0.005062 timed_endpoints=34273 exceptions=32 excepted_endpoints=3904 max_delays_ns=6.6
   SIGNOFF PASS ppmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: scan-shift (13 chains, 7,936 flip-flops flushed), four-state, four-state-netlist, clock-report, check-floorplan (each lane's pointer group within 4.3 to 4.6 µm) and slvt (17.7% of 65,318 standard cells). The mutants check drew the same seven survivors as in rt-14. The routing check found none of the 7 markers that the ECO's last check reported on kept nets.

``signoff run signoff/ppmd.toml --release`` on the same build at commit fb8cd2b, which holds the recorded figures, with an output folder of its own, from 22:13:45 to 22:25:22:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-15 sign-off
     - rt-14 sign-off
     - Limit
   * - setup, functional mode, SS
     - +5.10 ps, ``u_ted.lead_slope_q[7]`` to ``u_ted.step_shifted[9]``
     - +0.24 ps
     - ≥ 0
   * - setup at TT and FF; shift mode at SS
     - +210.8 ps, +266.8 ps; +219.0 ps
     - +213.1 ps, +268.1 ps; +208.2 ps
     - ≥ 0
   * - hold at SS, TT and FF (both modes)
     - +24.6 ps, +11.7 ps, +5.06 ps (``u_reassembly.third[47]``, scan input)
     - +25.2 ps, +11.5 ps, +5.10 ps
     - ≥ 0
   * - ``core_clk`` mean arrival at SS
     - 229.2 ps
     - 228.0 ps
     -
   * - clock skew, worst domain
     - 54.8 ps (core_clk at SS)
     - 54.7 ps
     - 80 ps
   * - clock slew at TT
     - 37.4 ps
     - 40.7 ps
     - 60 ps
   * - slew, worst pin
     - 316.2 ps at FF, 302.4 ps at SS (``_073029_/A``, one of 59 loads of a BUFx5)
     - 303.1 ps at FF
     - 320 ps
   * - capacitance, worst pin
     - 13.05 fF at FF
     - 11.28 fF
     - 23.04 fF
   * - routing
     - no marker, short or open; 407,010 µm of wire
     - the same; 406,710 µm
     - none
   * - DRC
     - no judged marker in the 74 of 368 windows that the deck ran on
     - the same
     - none
   * - IR drop
     - 1.69% on ``VDD`` (11.8 mV), 1.76% on ``VSS`` (12.3 mV)
     - the same
     - 3%
   * - power at TT over the workload
     - 93.5 mW, 74.6 mW of it in the macros
     - 93.5 mW
     - recorded
   * - die, utilization
     - 34,537 µm², 52.5% (8,819.3 µm² of cells, 8,426.9 µm² of macros)
     - 34,537 µm², 52.5%
     - ≤ 34,991 µm², 52%

The clock figures of sign-off are read from the clock-pin arrivals of its timing runs. The own clock report read core_clk at 272.0 ps latest and 57.9 ps of skew at SS, and 175.9 ps and 34.8 ps at FF. ``scripts/instance_count.py`` on the finished design gave 68,161 instances without fill: logic 58,040 (7,948 flip-flops), repair 4,651, clock 1,217, hold 1,048, port buffers 349, scan 26, taps 2,822 and macros 8. runs/rt-15-units.png, runs/rt-15-tree.png and runs/rt-15-lane-trees.png are the pictures of the finished design.

Not checked: the worst slew pin sits 3.8 ps under the limit at FF, and its net was not looked at further. The 4.9 ps by which rt-14's setup fell between its ECO and its finishing stage did not recur (+5.1 ps in both here), and its cause was not found.
