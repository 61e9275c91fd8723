Run rt-10: release 1.1
======================

rt-10 builds release 1.1: the RTL of commit 952f9a7 (the deskew hold and the register port's read data, runs/bench-02.rst) in the release 1.1 outline, a 228.42 × 151.20 µm die (34,537 µm²). Its synthesis maps with the platform's area script, which maps for delay (commit 780e906), because the speed script's netlist of this RTL missed setup by 82.5 ps in rt-09 (runs/rt-09.rst). It ran ``make gds views`` from an empty build folder in a clone of main at 780e906, at 12 threads, on 24 December from 02:22. Its first ECO released held nets around each check's markers and did not converge, so it was stopped, commit 2d8779a took that change out, and ``make gds views`` went on from the routed database with only the ECO stage and those after it run again. The views went into release/ (commit 1bef658), and ``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone at that commit, with every stage key unchanged.

Stages
------

Times are from the time stamps of the log lines and the databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 8 s
     - 61,466 cells
   * - floorplan and power grid
     - 20 s
     - 
   * - placement
     - 6 min 2 s
     - -152.4 ps after global placement, +4.4 and +0.2 ps after the two setup repairs
   * - clock trees
     - 5 min 18 s
     - -55.2 ps before repair, -1.8 ps at SS and +4.4 ps of hold at FF after it, 978 hold buffers
   * - global routing
     - 9 min 58 s
     - no overflow, 489,102 µm of wire. -41.3 ps before repair. The second slew repair found 77 of the first's buffers moved over 10 µm by legalization and added 93 buffers on 92 nets. Setup repair took 31 s on 79 endpoints. The stage read +0.1 ps of setup at SS and +4.5 ps of hold at FF, with 91 hold buffers more.
   * - detailed routing
     - 33 min 23 s
     - 13,831 markers after the first pass, 0 after the seventh, 24.0 GB at most
   * - timing ECO (second run)
     - 8 min 8 s
     - see below
   * - finishing, GDS and views
     - 9 min 55 s
     - 369,951 fillers, 17,259 µm² of cells, taps and macros (52.6% of the core)

The flow took 1 h 34 min from an empty build folder to the views (02:22:51 to 03:56:55), of which 19 min went to the ECO's first run that was stopped. The fitted layer values of global routing (runs/gr-01.rst) leave the stage's setup repair at half a minute, against 24.6 minutes in rt-08. Setup read 34.5 ps worse after extraction than the fitted estimate at global routing, where the platform's values had read 20 ps better (gr-01).

Timing ECO
----------

.. code-block:: text

   03:40:39 worst slack max -34.4      worst slack min -10.7      (extracted, before repair)
   03:40:53 core_clk after the swaps: registers 251.8 to 321.8 ps, skew 70.0 ps
   03:42:38 hold by Vt: 15 cells swapped to RVT
   03:42:42 worst slack max 5.0        worst slack min -7.1       (after the Vt swaps)
   03:43:27 worst slack max 5.0        worst slack min 5.0        (after hold repair, ECO estimate)
   03:45:33 round 1: 11 markers ... on 2 signal nets; 10 only nets that the ECO kept
   03:46:13 round 2: 1 markers (Corner Spacing on M3 1) on 2 signal nets
   03:46:48 round 3: 0 markers (none) on 0 signal nets

170 cells changed master and 19 nets changed. The setup repair by any move was not needed. The finishing stage read +5.0 ps of setup at SS and +5.0 ps of hold at FF with extracted parasitics.

In the first run of the ECO, with the rounds of commit d1463ca, the rounds released 57, 251, 192, 112 and 410 held nets around the last check's markers and found 6, 8, 3 and 13 markers on the nets that they routed. Routing only the nets of each marker, as in rt-06 and rt-08, cleared the one marker of the first check in two rounds.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 1bef658 ran the sign-off from 03:59 to 04:10 and the own checks after it. Every stage key was unchanged, so nothing was rebuilt.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 208 s
         fail slew/func/SS: 2 pins over; worst wire13933/A 0.378 ns (at most 0.32), wire13901/A 0.3239 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst wire13933/A 0.3682 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst wire13933/A 0.364 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 210 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  routing      6 of 6 items passed, 550 s
   PASS  drc          3 of 3 items passed, 621 s
   SIGNOFF FAIL ppmd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-10 sign-off
     - Limit
   * - setup, worst of all modes and corners
     - +5.04 ps (func, SS)
     - ≥ 0
   * - hold, worst
     - +5.01 ps (FF, both modes)
     - ≥ 0
   * - ``core_clk`` mean arrival at SS
     - 248.2 ps
     - 
   * - clock skew, worst domain
     - 79.7 ps
     - 80 ps
   * - clock slew
     - 33.7 ps
     - 
   * - slew
     - 378.0 ps at SS on ``wire13933/A``, 323.9 ps on ``wire13901/A``
     - 320 ps
   * - routing
     - no router marker, short or open
     - none
   * - DRC
     - no judged marker
     - none
   * - IR drop, worse rail
     - 1.76% (``VSS``, 12.3 mV), ``VDD`` 1.68%
     - 3%
   * - power at TT over the workload
     - 93.0 mW, 74.7 mW of it in the macros
     - recorded
   * - die, utilization
     - 34,537 µm², 52.6% (8,749.6 µm² of cells, 8,426.9 µm² of macros)
     - ≤ 34,991 µm², 52%
   * - synthesized cells, placed cells
     - 61,466 and 65,068
     - 
   * - throughput
     - 5,001.2 cycles per 1,000 symbols
     - ≤ 5,025

Both slew misses are inputs of long-wire buffers at the west end of the macro row, each at the end of about 150 µm of M2 that the router ran along y = 149.96 µm. That is the 2.16 µm strip between the core's north edge and the die's, north of the macro row, where no macro obstructs M2 and no cell can stand. The ECO counted three slew and capacitance misses and its repair left both. Commit db8ba2e keeps M2 and M3 out of that strip in global routing and in the ECO's routes, and run rt-11 takes it up from the global-route stage.

The own checks ran after the sign-off. scan-shift (13 chains, 7,920 flip-flops), four-state, four-state-netlist, check-floorplan and slvt (18.0% SLVT) passed. clock-report missed:

.. code-block:: text

   domain         corner sinks   slew limit result earliest   mean   latest limit result   skew limit result
   core_clk       SS      5573   41.4   320 PASS      251.8  266.9    323.9   350 PASS     72.0    80 PASS
   core_clk       FF      5573   27.7   320 PASS      151.0  167.3    234.5   350 PASS     83.5    80 FAIL

The latest register at both corners is ``u_symbol_buffer.write_index[5]``, 57 ps above the mean at SS. The ECO's Vt swaps delay the early branches until the skew at SS meets its target of 70 ps, and they close less of it at FF. Sign-off's ``clocks`` check, which passed, read 79.7 ps. The next run's ECO aims at 60 ps at SS.
