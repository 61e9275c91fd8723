Run rt-06: the present flow from an empty build folder, timed on a quiet machine
================================================================================

rt-06 is the present RTL (commit 4bcb916) built from an empty build folder in a fresh clone at 12 threads (fixed in the Makefile). ``make cts`` was started at commit f171e13 at 14:20:38 UTC; when it ended, ``make signoff SIGNOFF_FLAGS=--record`` was started at commit 79535d7 at 14:42:29. The two commits differ only in the global-route stage's setup margin and in documents, so every stage key from synthesis to the clock trees was the same and make kept those databases. The flow of 79535d7 changes one thing against rt-05: global routing repairs setup to zero instead of to +10 ps (the reason is in ``flow/groute.tcl``).

Unlike rt-05, whose stages shared the machine with ECO trials, rt-06 ran with at most one other job beside it: the global-route trial of ``runs/gr-01.rst`` at 3 threads (two such trials until 15:20). Times are from the time stamps that the run's log got as each line came out.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - rt-06
     - rt-05
   * - synthesis
     - 2 min (14:20:38 to 14:22:37)
     - about 3 min 30 s
   * - floorplan and power grid
     - 16 s
     - under 1 min
   * - placement
     - 6 min 38 s
     - 16 min 40 s
   * - clock trees, with setup and hold repair
     - 12 min 56 s (setup repair 8 min 45 s)
     - 52 min
   * - global routing, with repair
     - 37 min 30 s (setup repair 31 min)
     - 2 h 6 min
   * - detailed routing
     - 37 min 22 s (the router itself 35 min 23 s, seven passes)
     - 2 h 5 min 31 s
   * - timing ECO
     - 21 min 4 s, 92 nets routed in seven rounds
     - 38 min (rt-05's first ECO pass)
   * - finishing, GDS and views
     - 10 min 16 s (finishing 2 min 39 s)
     - about 8 min
   * - sign-off run
     - 12 min 27 s (16:29:18 to 16:41:45)
     - 27 min
   * - own checks
     - 10 min 26 s
     - not timed
   * - ``make signoff`` from an empty build folder
     - 2 h 31 min 6 s (14:20:38 to 16:51:44)
     - about 7 h 30 min, added up

Every stage took a third to a half of rt-05's time. The stages and their results are the same as rt-05's up to the tree stage (the same figures at each step, below), so the difference is the machine: rt-05's stages ran beside the ECO trials of runs/dr-03.rst, at 3 to 7 threads, on a machine that has since been replaced. The 6 h limit of a ``make signoff`` from an empty folder is met with more than 3 h to spare.

Placement and clock trees
-------------------------

Placement, the tree and its repair read the same figures as rt-05 at every step: setup -90.96 ps and hold -25.62 ps before the tree stage's repair, ``core_clk`` skew from 78.7 ps to 53.6 ps in the Vt skew repair (14 cells, three rounds), and at the end of the stage -11.0 ps of setup at SS and +4.0 ps of hold at FF (placement estimate).

Instances and hold buffers by class (``scripts/instance_count.py``):

.. list-table::
   :header-rows: 1

   * - Database
     - logic
     - repair
     - hold
     - clock
     - scan
     - ports
     - taps
     - macros
     - total
     - hold: SRAM / functional / scan inputs
   * - 5_cts
     - 51,644
     - 4,962
     - 850
     - 1,474
     - 26
     - 349
     - 3,227
     - 8
     - 62,540
     - 33 / 765 / 52
   * - 6_1_grt
     - 51,646
     - 5,361
     - 953
     - 1,474
     - 26
     - 349
     - 3,227
     - 8
     - 63,044
     - 34 / 858 / 61
   * - 6_final
     - 51,646
     - 5,366
     - 953
     - 1,474
     - 26
     - 349
     - 3,227
     - 8
     - 63,049
     - 34 / 858 / 61

The final database also holds 454,929 fill cells. Every hold class is under 1,000.

Global routing
--------------

.. code-block:: text

   worst slack max -60.78       worst slack min 2.56            (before repair)
   [INFO RSZ-0034] Found 60 slew violations.
   [INFO RSZ-0037] Found 171 long wires.
   [INFO RSZ-0038] Inserted 246 buffers in 198 nets.
   [INFO RSZ-0094] Found 1064 endpoints with setup violations.
       0* | ... | -61.536 | ... | 1064 | u_sample_window.buffer[593]$_DFF_P_/D
    final | 15 | 2326 | 135 | 35 | 182 | +0.2% | -23.204 | ... | -446.7 | 150 | u_nco.take$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 94 hold buffers.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   slow max worst slack -24.0   slow min worst slack 16.9
   fast max worst slack 247.3   fast min worst slack 5.1

With no setup margin the repair found 1,064 endpoints to repair, against 1,117 with rt-05's 10 ps (the trial below), and ended at -23.2 ps with 150 endpoints short of zero, in 31 minutes (14:48:15 to about 15:19). rt-05's repair with the margin ended at -23.2 ps too, with 643 endpoints short of +10 ps. Global routing has no overflow (14.63% of the resources, 479,165 µm of wire).

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14627.     (15:31:59, first pass 9 min 46 s)
   [INFO DRT-0199]   Number of violations = 1548.      (15:45:49)
   [INFO DRT-0199]   Number of violations = 949.       (15:53:13)
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 386392 um.   Total number of vias = 601618.
   [INFO DRT-0267] cpu time = 06:30:12, elapsed time = 00:35:23, memory = 20961.33 (MB), peak = 24444.71 (MB)

The first pass leaves about as many markers as in rt-05 (14,627 against 14,721), and the router clears them in the same seven passes. Their classes and places were not read in this run.

Timing ECO
----------

.. code-block:: text

   worst slack max -5.6   tns max -10.3   worst slack min -0.9      (extracted, before repair)
   core_clk round 1: registers 229.8 to 274.8 ps, skew 45.0 ps, target 70.0 ps
   34 slew and capacitance misses -> [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
   setup by Vt swaps: 4 cells resized (2 up, 2 VT), -5.648 ps left on u_nco.take
   hold by Vt: 7 cells swapped to RVT -> worst slack min 1.6
   setup by any move: 1 pin swap -> +8.947 ps
   new cell wire18006 moved 53.1 um in legalization (wire18007 51.0 um, wire18008 56.6 um)
   scan-enable load wire16696/A moved from net16696 (driver 184.8 um away) to net16701 (driver 26.9 um away)
   11 cells changed master, 19 nets changed
   worst slack max 8.9   worst slack min 1.6
   route rounds: 43 nets in the first (19 changed, 24 over new or moved cells); markers on routed
   nets in the seven checks 119 (95 on kept nets only), 92, 89, 90, 88, 75, 1 (kept nets only)
   60776 nets with wires, 0 expected ones without, 92 nets routed in 7 rounds

The checks of the ECO's route count markers that name only nets it kept (95 in the first), and no round routes those again. The sign-off's routing and DRC checks found no marker on the finished database, so these are either artifacts of the windowed check on the spliced design or are cleared by the finishing stage; which of the two was not found out. The ECO's slew report before the reconnection read 464.8 ps at ``wire16696/A``, 355.0 ps at ``wire16673/A`` and 325.2 ps at ``wire16474/A``; sign-off read at most 293.2 ps (``wire16472/A`` at SS) on the finished design. The gap between the two readings was not looked into.

Sign-off
--------

``signoff run signoff/ppmd.toml --record`` at 79535d7 ended ``SIGNOFF FAIL``: 24 checks passed; routing, drc and electrical failed only because each still had a pending row with nothing failing under it ("nothing fails under the pending row: remove the row"); rebuilt was open (no released views); lock was not applicable, because the clone had no lock to compare with. The run wrote runs/signoff.csv.

The views of this run were then released (``make release-views``, flow key 1142311a5f38) and every pending row dropped, at commit d34b2b7. ``make signoff SIGNOFF_FLAGS=--record`` at d34b2b7 in the same clone rebuilt nothing, since every stage key was the same, and ran the sign-off again: see the end of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-06
     - Limit
   * - setup, func, SS / TT / FF
     - +10.16 / +241.9 / +294.4 ps (worst ``u_farrow1.v1[9]``, then ``u_nco.take`` +10.41 ps)
     - ≥ 0
   * - setup, shift, SS / TT / FF
     - +326.6 / +485.1 / +516.0 ps
     - ≥ 0
   * - hold, SS / TT / FF (both modes)
     - +10.8 / +8.5 / +1.69 ps
     - ≥ 0
   * - slew, worst pin
     - 293.2 ps at SS (``wire16472/A``), 0 pins over in every mode and corner
     - 320 ps
   * - capacitance, worst pin
     - 12.85 fF at FF (``_070987_/Y``)
     - 23.04 fF
   * - router markers, shorts, opens
     - 0, 0, 0 of 60,784 nets
     - 0
   * - DRC
     - 0 judged markers in the 77 of 384 windows the deck ran on; 23,207 markers in 17 rules that stock blocks break too, not judged
     - 0
   * - IR drop
     - VDD 1.83% (12.8 mV), VSS 2.50% (17.5 mV)
     - 3%
   * - power, TT, workload
     - 94.42 mW (macros 74.65 mW, clock 5.43 mW, leakage 1.34 mW)
     - recorded
   * - cells
     - 55,646 synthesized, 59,814 placed; cell area 8,668.9 µm², utilization 48.7%
     - see limits
   * - wire
     - 386,233 µm, 601,961 vias
     -
   * - clock-pin slew, worst
     - 35.1 ps
     - 320 ps

Worst setup endpoints by class on the finished database (flow report, SS): Farrow second stage ``u_farrow1.v1[9]`` +10.15 ps; the window's decision into the NCO, ``u_nco.take`` +10.41 ps; the Farrow sample input ``u_farrow5.sample[3]`` +15.93 ps; the NCO basepoint ``u_nco.basepoint[30]`` +16.07 ps. Worst hold at SS is on scan inputs (``u_tap_estimator.gen_record[0].window_held[5]/SI`` +4.64 ps).

Clock report (``make clock-report`` on the final database, with the 5% derate and the BUFx4 before each clock pin):

.. list-table::
   :header-rows: 1

   * - Domain
     - SS earliest / mean / latest, skew (ps)
     - FF earliest / mean / latest, skew (ps)
   * - core_clk (5,546 registers)
     - 229.8 / 248.9 / 274.9, 45.0
     - 148.7 / 161.0 / 182.9, 34.2
   * - core_clk SRAM clock pins (8)
     - 171.7 / 192.9 / 216.5
     - 126.4 / 142.9 / 157.0
   * - lane0_clk
     - 145.1 / 159.3 / 164.3, 19.1
     - 96.2 / 102.9 / 107.2, 11.0
   * - lane1_clk
     - 149.4 / 166.2 / 192.3, 42.9
     - 98.3 / 108.3 / 133.1, 34.9
   * - lane2_clk
     - 157.0 / 173.0 / 188.4, 31.5
     - 103.6 / 113.6 / 127.1, 23.5
   * - lane3_clk
     - 159.6 / 177.1 / 200.0, 40.3
     - 105.5 / 116.6 / 138.1, 32.6
   * - hk_clk
     - 107.2 / 115.7 / 117.4, 10.3
     - 69.7 / 74.8 / 76.2, 6.4

Gray pointers: every bit of the eight buses within 148.0 ps at SS and 72.2 ps at FF (limit 600 ps), bit-to-bit skew at most 37.7 ps at SS and 17.5 ps at FF (limit 250 ps).

The own checks of the run all passed: scan shift (13 chains, 7,893 flip-flops), four-state reset on the RTL and on the netlist, the clock report, the floorplan and scan check and the SLVT share.

.. image:: rt-06-units.png
   :alt: rt-06's finished placement, cells coloured by unit: lane units stacked at the west edge, the Farrow bank, NCO and window in the south-west, framer, metric and symbol buffer control under the macro row and in the east strip, the eight SRAM macros in grey along the north edge

.. image:: rt-06-tree.png
   :alt: rt-06's core_clk tree on the finished database: trunk and branches over the placed registers, with the eight SRAM macros in grey

Both pictures are of the final database (``make pictures DATABASE=build/ppmd/6_final.odb``).

Trials beside the run
---------------------

Two global-route trials ran on rt-06's tree database at 3 threads each, with ``-skip_last_gasp`` added to rt-05's margin of 10 ps and to the run's margin of 0 ps. Both were stopped before their setup repair ended (at 15:20 and 16:15), to keep the machine for the run, and gave no figure beyond the repair's start (1,117 and 1,064 endpoints). rt-06's own global-route stage took 37 minutes, so the last-gasp phase was not pursued.

A placement change, moving the cells that global placement leaves over the macro row to the side of their nets before legalization, was tried on rt-06's global placement database: it moved 412 cells (233 under the row, 47 west, 132 east), put the symbol buffer's ``bank_address`` registers at the row's east end (x = 204.8 µm) instead of its west end (x = 47.0 µm), cut the largest legalization move from 77.5 µm to 1.9 µm and the legalized half-perimeter wire length from 277,176 to 276,836 µm. A run with it (rt-07, commit 55c3611) was stopped in its tree stage, because rt-06's sign-off found no slew miss and the release was cut from rt-06's flow; the change was taken out again (commit ea1c646). The long nets across the macro row that it removes remain in the design: rt-06's worst slew pin, ``wire16472/A`` at 293.2 ps, is one of them.

Sign-off at the release commit
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at d34b2b7, in rt-06's clone, found every stage key unchanged, built nothing and ran the sign-off and the own checks on rt-06's build (16:53:04 to 17:15:30):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  drc          3 of 3 items passed, 688 s
   SIGNOFF PASS ppmd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable because the clone had no lock beside it. Every own check passed again. The runs/signoff.csv that this run wrote is the same as the one committed at d34b2b7.
