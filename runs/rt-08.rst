rt-08: the release 1.1 outline
==============================

rt-08 builds the release 1.1 outline (doc/plan.rst, Floorplan) with the RTL and testbench of release 1.0: a 221.94 × 147.96 µm core in a 228.42 × 151.20 µm die (34,537 µm²). It ran ``make signoff SIGNOFF_FLAGS=--record`` in a clone of main at 12 threads, in /work/r11 with its own build folder, on 23 December. The synthesized netlist was copied from a synthesis of the same RTL and settings earlier that morning (same synthesis key), so the run is not one from an empty build folder. Its flow is that of commit f2959b8: the run began at commit 41fb0a7 (placement and tree stage), took the global-route change of d90dd67 before that stage started, and stopped in its timing ECO with FLW-50, after which f2959b8 changed the ECO and ``make signoff`` went on from the routed database. Every stage before the ECO is therefore the same as a run of f2959b8 would make. Times are from the time stamps that each log line got.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Beside it
   * - floorplan and power grid
     - 06:29:58 to 06:30:39, 41 s
     - gr-01's tree stage at 12 threads
   * - placement
     - 06:30:39 to 06:45:23, 14 min 44 s
     - gr-01's tree stage and global routing at 12 threads
   * - clock trees
     - 06:45:23 to 07:01:16, 15 min 53 s
     - gr-01's global routing at 12 threads
   * - global routing
     - 07:01:23 to 07:38:07, 36 min 44 s
     - one-thread reads
   * - detailed routing
     - 07:38:07 to 09:00:36, 82 min 29 s
     - one-thread reads
   * - ECO, first attempt (stopped with FLW-50)
     - 09:00:41 to 09:07:53
     - 
   * - ECO
     - 09:31:15 to 10:18:05, 46 min 50 s
     - gr-02 at 4 threads until 09:43
   * - finishing (fill, final database)
     - 10:18:05 to 10:21:26, 3 min 21 s
     - 
   * - GDS stream
     - stopped at 10:21:40 (see below)
     - 

Detailed routing took more than twice as long as in rt-06 (37 min 30 s), with the same marker count after the first pass. Its first pass alone took 23 min 46 s of wall time and 4 h 29 min of processor time, against 9 min 46 s in rt-06. The placement and tree stage also took about twice their release-run times while other jobs ran beside them, but detailed routing had the machine to itself. Whether this machine is slower than the one of rt-06 or the smaller floor makes routing harder was not separated, because release 1.0's flow was not run again on this machine.

Placement and the west zone
---------------------------

.. code-block:: text

   132 lane input registers placed beside their pins, 1.00 um inside the west core edge
   cells moved off the macros and their channels and halos: 32 below, 32 west, 107 east
   worst slack max -138.84                                  (after global placement)
   Design area 16578 um^2 50% utilization.                  (after placement)
   worst slack max 0.26   tns max 0.00   worst slack min 10.06

The strip beside the lane pins (x 0 to 30 µm, y 60 to 120 µm, ``scripts/marker_map.py --zone``), in 10 µm tiles:

.. list-table::
   :header-rows: 1

   * - After
     - Mean
     - Densest tiles
     - Release 1.0 (dr-04)
   * - global placement
     - 42.8%
     - 51, 50, 50, 50%
     - 58 to 61%
   * - placement
     - 51.1%
     - 61, 60, 60, 59%
     - 69 to 74%
   * - the tree build (``5_1_tree.odb``)
     - 53.9%
     - 69, 67, 63, 63%
     - 
   * - the tree stage with its hold buffers (``5_cts.odb``)
     - 54.7%
     - 69, 67, 63, 63%
     - 78 to 92%

Across the whole west zone (x 0 to 50 µm) the densest tile after the tree stage reads 71%.

Clock trees
-----------

.. code-block:: text

   lane clock gates: 66, their tree buffers 322 replaced by 128 BUFx8_ASAP7_75t_SL leaves of at most 16 registers
   core_clk round 3: registers 230.2 to 290.5 ps, skew 60.2 ps, target 55.0 ps
   [INFO RSZ-0032] Inserted 958 hold buffers.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   slow max worst slack -10.7   slow min worst slack 17.0   fast min worst slack 3.9

Lane tree buffers by size (``5_cts.odb``; each lane also has its 16 word gates, ICGx2 or ICGx3):

.. list-table::
   :header-rows: 1

   * - Lane
     - BUFx12f
     - BUFx8
   * - ``lane0_clk``
     - 17
     - 36
   * - ``lane1_clk``
     - 19
     - 36
   * - ``lane2_clk``
     - 20
     - 37
   * - ``lane3_clk``
     - 18
     - 36
   * - all four, release 1.1
     - 74
     - 145
   * - all four, release 1.0 (dr-04, ct-02)
     - 388 BUFx16f and the builder's smaller buffers
     - 

The clock-tree report of the finished design was not made, because the run stopped before its GDS and sign-off (see below).

Global routing
--------------

runs/gr-01.rst gives the stage's steps. No overflow is left (15.9% of the resources, 476,748 µm of wire in gr-01's trial tree). Setup repair to -10 ps found 826 endpoints below it and ended at -20.4 ps on ``u_nco.take`` with 6 endpoints short, in 24 min 36 s, and the stage wrote -23.0 ps of setup and +5.0 ps of hold at FF.

Detailed routing
----------------

.. code-block:: text

   08:05:23 [INFO DRT-0199]   Number of violations = 14414.     (first pass, 23 min 46 s)
   08:36:04 [INFO DRT-0199]   Number of violations = 1253.
   08:49:59 [INFO DRT-0199]   Number of violations = 699.
   08:57:08 [INFO DRT-0199]   Number of violations = 25.
   08:59:10 [INFO DRT-0199]   Number of violations = 3.
   08:59:52 [INFO DRT-0199]   Number of violations = 1.
   09:00:19 [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:10:32, elapsed time = 01:18:43, memory = 20387.18 (MB), peak = 23800.79 (MB)

The first pass left 14,414 markers against rt-06's 14,627, so keeping room in the west zone did not lower the count. dr-04 found the count to follow local cell area over the whole die, and the strip's 1,800 µm² are a small part of it. The band under the macro row, at 55.6% after placement on 11% less floor, is now the densest zone.

Timing ECO
----------

The first attempt stopped:

.. code-block:: text

   09:06:04 [INFO RSZ-0051] Resized 7 instances: 3 up, 0 up match, 0 down, 4 VT
   09:07:51 13 cells changed master, 9 nets changed
   09:07:51 lost its wire: _001504_
   09:07:51 [ERROR FLW-0050] 32 unchanged nets lost their wires in the ECO

A copy of the stage with a probe after each step (wired nets left without a wire) showed the cause. The resizer's Vt swaps in ``repair_timing -sequence vt_swap`` took the wires off every net of each swapped cell (18 nets after that step, for seven swapped cells, among them ``_075686_`` from AND2x2 RVT to SLVT and ``place13197`` from BUFx12f LVT to SLVT), and the repair by any move 23 more. Lifting the early clock branches, the project's own hold swaps and the legalization took none. The stage counted a Vt swap as keeping its wires, which is true of the shapes but not of what the resizer does. Commit f2959b8 routes again every net that lost its wire and has a swapped cell on it, and still stops on any other. On the same database the stage then reported 32 such nets and went on.

.. code-block:: text

   09:35:23 worst slack max -5.5    worst slack min -2.9          (extracted, before repair)
   09:37:56 13 cells changed master, 9 nets changed
   09:37:56 32 nets of swapped cells lost their wires and are routed again
   09:38:18 worst slack max 5.1     worst slack min 0.5           (ECO estimate, both corners)
   09:38:30 round 1: 41 nets to route and 3 new or moved cells
   09:48:37 round 1: 83 markers ... 58 only nets that the ECO kept
   10:17:48 round 8: 10 markers ... 8 only nets that the ECO kept

The ECO routed 41 nets in its first round and 33, 14, 23, 9, 7, 7 and 8 nets of markers in the seven rounds after, and ended after its eighth check with 10 checker markers, 8 of them naming only nets that it kept (dr-05's question, taken up in runs/dr-06.rst when that record is written). The finishing stage placed 377,100 filler cells and read:

.. code-block:: text

   10:20:54 Design area 17030 um^2 52% utilization.
   10:21:05 slow max worst slack 4.6    slow min worst slack 11.8
   10:21:05 fast max worst slack 290.1  fast min worst slack -0.6

The routed design fills 51.9% of the core (17,030 µm² of 32,838 µm²), within the grid's step of 52%. The flow's own estimate of the finished design reads -0.6 ps of hold at FF, which sign-off has not judged yet. Release 1.0 read +1.69 ps there at sign-off.

Sign-off
--------

The GDS stream stopped:

.. code-block:: text

   10:21:26 tee: /work/r11/build/ppmd/orfs/logs/asap7/ppmd/base/6_1_merge.log: No such file or directory
   10:21:40 make[2]: *** [/opt/orfs/flow/Makefile:681: do-gds-merged] Error 1

The stream itself ended normally, but the platform's merge step writes its log into the ORFS log folder that synthesis creates, and rt-08's synthesis was copied rather than run, so the folder did not exist. A run from an empty build folder creates it in synthesis. The folder was made by hand at 11:45 and ``make signoff SIGNOFF_FLAGS=--record`` started again from the finished database. It streamed the GDS at 11:46, wrote the views, and sign-off ended:

.. code-block:: text

   12:04:51 FAIL  electrical   7 of 13 items passed, 366 s
   12:05:05 FAIL  slack        40 of 42 items passed, 380 s
   12:17:41 FAIL  routing      5 of 6 items passed, 1136 s
   12:17:43 SIGNOFF FAIL ppmd (not signed off): 25 passed; failed: routing, slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` fails because release/ still holds release 1.0's views. The other three are real misses of rt-08 (runs/dr-06.rst). ``routing`` has 2 corner-spacing markers on M2 between nets that the ECO routed. ``slack`` has a hold miss of -4.8 ps at FF from ``scan_in[4]`` to ``u_nco.mu[12]/SI``. ``electrical`` has 335.5 ps of slew at SS (323.7 ps at FF) on ``_063850_/A``, at the end of a 157 µm M2 wire across the macro row from ``wire16551``, which the ECO's ``repair_design`` found and left. The own checks scan-shift, four-state, four-state-netlist, clock-report, check-floorplan and slvt passed.

Not run
-------

The run was not made from an empty build folder (synthesis was copied), and it is not the release run of release 1.1. The release run, the clock-tree and Gray reports and the first-pass marker map were not made, and sign-off's figures were not copied into runs/signoff.csv, because the run failed. The strip's densities after the tree stage come from the databases, and the lane-tree counts from ``5_cts.odb``. ``signoff/pending`` was emptied in the clone before the run, because rt-08's die meets the goal.
