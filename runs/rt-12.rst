Run rt-12: the mended RTL laid out and signed off
=================================================

rt-12 lays out the RTL of commit 952f9a7 (the deskew hold and the register port's read data, runs/bench-02.rst) in the release 1.1 outline, a 228.42 × 151.20 µm die (34,537 µm²), with the flow of rt-11 (runs/rt-11.rst) and an ECO that puts back the wires that its Vt swaps take off. It ran ``make gds`` from an empty build folder in a clone of main at 12 threads on 24 December from 05:59, then ``make views release-views``. The clone was at b1c6281 for synthesis and the floorplan, at 30d7b4e from the power grid on, and at dc3d42d from the ECO on; the stages before the ECO have the same inputs at all three commits, and every stage key of the build equals that of commit 64b430f. The views went into release/ (commit 64b430f), and ``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone at that commit and rebuilt nothing.

ECO changes
-----------

- Commit 30d7b4e copies each routed net's wire aside before the ECO's repairs, and gives a net whose pins and cells are unchanged its own wire back where a repair took it off. A Vt twin has the same pin shapes as the cell it replaces (the kit's LEF gives the same shapes for the L, R and SL twin of each cell), so the old wire fits. Why the resizer's swaps took the wires off 307 nets in rt-11 and none in rt-10 was not found; with the copies it no longer matters to the flow.
- The same commit lifts the early core_clk branches against a target at each corner, 60 ps at SS and 65 ps at FF. A branch is delayed where it lies below the floor at one corner and clear of the latest register at both, and a swap that makes a new latest register at either corner is taken back. The single-target form that the tree stage uses behaves as before, and the tree stage's result is the same as rt-10's.
- Commit dc3d42d leaves the copies to the session instead of destroying them, since each destruction warned ODB-0062.

Trial on rt-11's routed database (eco-01)
--------------------------------------------

Before rt-12, the ECO of 30d7b4e ran on rt-11's detailed-routed database in a clone with rt-11's build copied in, and the finishing stage, the views, ``make signoff`` and the own checks followed. Its ECO is the one below, line for line. Its sign-off ended ``SIGNOFF FAIL`` on ``rebuilt`` alone, because release/ then held rt-10's views, with 29 checks passed, and every own check passed. Its databases equal rt-12's: the routed database, the ECO's edited DEF, the finished DEF and the netlist have the same checksums.

Stages
------

Times are from the time stamps of the log lines and the databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 30 s
     - 61,466 cells, the same netlist as rt-10's
   * - floorplan and power grid
     - 20 s
     - the power grid was stopped once and run again at 30d7b4e
   * - placement
     - 5 min 47 s
     - -152.4 ps after global placement; the placed DEF equals rt-10's
   * - clock trees
     - 6 min 44 s
     - -55.2 ps before repair, -1.8 ps at SS and +4.4 ps of hold at FF after it, 978 hold buffers
   * - global routing
     - 9 min 8 s
     - no overflow, 489,097 µm of wire. -41.3 ps before repair, -0.8 ps of setup at SS and +4.6 ps of hold at FF at the end, 35 hold buffers
   * - detailed routing
     - 46 min 28 s, 31 min of it beside the trial's sign-off and own checks
     - 14,029 markers after the first pass, 1,730, 1,029, 49, 8 and 0 after the next five, 24.2 GB at most
   * - timing ECO
     - 4 min 34 s
     - see below
   * - finishing and GDS
     - 2 min 28 s
     - 370,107 fillers; +5.7 ps of setup at SS and +2.6 ps of hold at FF with the stage's extraction
   * - views and their check
     - 11 min 42 s
     - ``check_views: all PASS``

The flow took 1 h 18 min from an empty build folder to the GDS (05:59 to 07:17:30) and 1 h 30 min to the checked views. The sign-off took 10 min 36 s, and the own checks took 8 min 13 s after it. Every own check passed. The core_clk skew at FF, which rt-10's clock report read at 83.5 ps, is 64.9 ps.

Timing ECO
----------

.. code-block:: text

   worst slack max -25.8      worst slack min -0.2       (extracted, before repair)
   core_clk round 1 at slow: registers 233.5 to 302.8 ps, skew 69.3 ps, target 60.0 ps
   core_clk round 1 at fast: registers 147.1 to 215.4 ps, skew 68.3 ps, target 65.0 ps
   core_clk round 1: 16 clock cells swapped to a slower Vt
   core_clk round 1: 1 swaps taken back
   core_clk after the swaps at slow: registers 243.3 to 302.8 ps, skew 59.6 ps
   core_clk after the swaps at fast: registers 150.5 to 215.4 ps, skew 64.9 ps
   0 slew and capacitance misses
   [INFO RSZ-0051] Resized 88 instances: 0 up, 0 up match, 0 down, 88 VT
   hold by Vt: 38 cells swapped to RVT
   worst slack max 5.7        worst slack min 0.5        (ECO estimate)
   143 cells changed master, 0 nets changed
   307 unchanged nets that lost their wires have them back
   round 1: no net to route

No net changed, so the ECO routed nothing and its check had nothing to look at. The hold repair by buffers was not needed, because the hold slack stood at +0.5 ps after the Vt swaps; the sign-off reads +4.76 ps at FF on its own extraction.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 64b430f:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  routing      6 of 6 items passed, 429 s
   PASS  clocks       40 of 40 items passed, 515 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ppmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/ppmd.toml --release`` on the same build, with an output folder of its own, from 07:54:49 to 08:05:27, applied the release bars, with nothing open, and compared the figures with the runs/signoff.csv that the recorded run had just written:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-12 sign-off
     - rt-10 sign-off
     - Limit
   * - setup, functional mode, SS
     - +5.71 ps, ``u_nco.step_now[11]`` to ``u_nco.basepoint[31]``
     - +5.04 ps
     - ≥ 0
   * - setup at TT and FF; shift mode at SS
     - +239.0 ps, +293.8 ps; +249.8 ps
     - +234.4 ps, +284.2 ps; +249.7 ps
     - ≥ 0
   * - hold at SS, TT and FF (both modes)
     - +16.6 ps, +8.6 ps, +4.76 ps (``u_farrow3.sample[0]`` to ``sample[1]``, scan input)
     - +21.2 ps, +10.7 ps, +5.01 ps
     - ≥ 0
   * - ``core_clk`` mean arrival at SS
     - 244.5 ps
     - 248.2 ps
     - 
   * - clock skew, worst domain
     - 62.1 ps
     - 79.7 ps
     - 80 ps
   * - clock slew at TT
     - 34.0 ps
     - 33.7 ps
     - 60 ps
   * - slew, worst pin at SS
     - 299.5 ps (``_071859_/A``); 279.3 ps at TT on ``wire13900/A``
     - 378.0 ps (``wire13933/A``), 2 pins over
     - 320 ps
   * - capacitance, worst pin
     - 15.09 fF at FF
     - 14.87 fF
     - 23.04 fF
   * - routing
     - no marker, short or open; 392,092 µm of wire
     - the same; 392,353 µm
     - none
   * - DRC
     - no judged marker in the 74 of 368 windows that the deck ran on
     - the same
     - none
   * - IR drop
     - 1.75% on ``VDD`` (12.2 mV), 1.76% on ``VSS`` (12.3 mV)
     - 1.68% and 1.76%
     - 3%
   * - power at TT over the workload
     - 93.0 mW, 74.7 mW of it in the macros
     - 93.0 mW
     - recorded
   * - die, utilization
     - 34,537 µm², 52.5% (8,745.0 µm² of cells, 8,426.9 µm² of macros)
     - 34,537 µm², 52.6%
     - ≤ 34,991 µm², 52%
   * - synthesized cells, placed cells
     - 61,466 and 65,000
     - 61,466 and 65,068
     - 

Own checks
----------

The lines below are condensed from the own checks' logs of that ``make signoff``.

.. code-block:: text

   == scan-shift          every chain flushed, 13 chains and 7920 flip-flops
   == four-state          four-state check passed
   == four-state-netlist  four-state check passed (simulation took 202 s)
   == clock-report        passed
      core_clk  SS  5573 registers  slew 41.1  earliest 243.3  mean 262.9  latest 302.8  skew 59.6 (limit 80)
      core_clk  FF  5573 registers  slew 27.7  earliest 150.5  mean 166.1  latest 215.4  skew 64.9 (limit 80)
      lane3_clk SS   572 registers  latest 194.0  skew 41.9, the largest of the lane clocks
   == check-floorplan     floorplan and scan checks passed
   == slvt                65000 standard cells: 13238 LVT, 40096 RVT, 11666 SLVT; pass SLVT share 17.9%, limit 35%

Not run or not read
-------------------

- The DRC deck ran on 74 of the die's 368 windows, as the sign-off draws them.
- Power and the drop rest on the SRAM macros' typical-only view and are estimates, and the activity comes from a simulation without cell delays.
- The ECO's own check looked at no window, because no net was routed; the sign-off's routing and DRC checks judged the finished design.
