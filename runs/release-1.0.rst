Release 1.0
===========

Release 1.0 of ``ppmd`` is commit c3a31f3: the RTL of commit 4bcb916, the flow of commit 79535d7 up to the finished database (every stage input is the same at c3a31f3, so the flow key is 1142311a5f38, as in rt-06), and the view scripts of c3a31f3. ``flow/views.tcl`` there sorts the timing groups of each pin of a model by related pin and timing type, and every view names its script's SHA-256 beside the flow key. ``release/`` holds the LEF abstract and the six Liberty models written by those scripts from the finished database of the release run of d34b2b7, whose figures were all rt-06's. signoff/pending is empty at c3a31f3.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at c3a31f3, in a fresh clone, at 12 threads, from 20:33:46 to 23:10:15 UTC on 22 December (2 h 36 min 29 s, exit status 0). Times are from the time stamps that each line of the run's log got as it came out. From 21:18 to 22:27 the machine also ran the first-pass routing study of runs/dr-04.rst and the tree-stage trials of runs/ct-02.rst, at 3 to 10 threads, which is why global routing took 8 minutes longer than in rt-06.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 2 min 19 s
   * - floorplan and power grid
     - 23 s
   * - placement
     - 7 min 24 s
   * - clock trees
     - 14 min 2 s
   * - global routing
     - 46 min 19 s
   * - detailed routing
     - 38 min 10 s (14,627 markers after the first pass, 0 after the seventh)
   * - timing ECO
     - 20 min 56 s (11 cells changed, 19 nets changed, 92 nets routed in seven rounds)
   * - finishing, GDS and views
     - 9 min 2 s
   * - sign-off run
     - 10 min 34 s
   * - own checks
     - 7 min 20 s, all passed

Every figure read was the same as rt-06's: -90.96 ps of setup before the tree stage's repair and -11.0 ps after it (placement estimate), ``core_clk`` skew 53.6 ps at the tree stage, -24.0 ps of setup after global routing, the ECO -5.6 ps before and +8.9 ps after its repair, and at sign-off setup +10.155 ps at SS, hold +1.692 ps at FF, no router or judged DRC marker, IR drop 2.50%, 94.42 mW, 55,646 synthesized and 59,814 placed cells and 386,233 µm of wire. runs/signoff.csv, which the run wrote, is the same as the committed one.

The sign-off's slack by mode and corner (setup, then hold, in ps, with no negative slack and so no TNS anywhere): functional SS +10.155 and +10.8, TT +241.9 and +8.5, FF +294.4 and +1.692; shift SS +326.6 and +10.8, TT +485.1 and +8.5, FF +516.0 and +1.692. Utilization 48.7%. ``scripts/instance_count.py`` on the run's databases gave rt-06's counts: on the finished design 63,049 instances without fill (logic 51,646, repair 5,366, hold 953, clock 1,474, scan 26, port buffers 349, taps 3,227, macros 8), and hold buffers by what they feed 34 SRAM inputs, 858 functional inputs and 61 scan inputs (33, 765 and 52 at the tree stage).

.. code-block:: text

   22:52:22 PASS  lock         2 of 2 items passed, 0 s
   22:52:23 PASS  rebuilt      7 of 7 items passed, 1 s
   22:55:06 PASS  electrical   13 of 13 items passed, 164 s
   22:55:08 PASS  slack        42 of 42 items passed, 166 s
   23:00:20 PASS  routing      6 of 6 items passed, 478 s
   23:02:10 PASS  drc          3 of 3 items passed, 588 s
   23:02:18 PASS  ir           2 of 2 items passed, 596 s
   23:02:49 PASS  mutants      2 of 2 items passed, 627 s
   23:02:49 SIGNOFF PASS ppmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The six models built by the run equal the released ones, and so does the abstract. Not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block with a GDS and no netlist), ``faults`` (no fault is listed for the run) and ``record`` (the run writes the record, so it has none to compare with). The sign-off's notes say what its checks left out: the SRAM macros are timed and powered from their typical-only views, so paths through them, power and IR drop are estimates; the DRC deck ran on 77 of the die's 384 windows; the equivalence and RTL checks compared with ``scan_en`` at 0; the crossings check judges structure only; activity for power comes from a run without cell delays.

The own checks that followed (scan shift, four-state simulation of the RTL and of the netlist, clock report, floorplan and scan check, SLVT share) all passed.

The --release sign-off
----------------------

``signoff run signoff/ppmd.toml --release`` was then run on the release run's build, in its clone, from 23:10:21 to 23:21:40 UTC, after the run's own sign-off folder had been saved:

.. code-block:: text

   23:10:21 PASS  lock         2 of 2 items passed, 0 s
   23:10:22 PASS  rebuilt      7 of 7 items passed, 1 s
   23:13:06 PASS  electrical   13 of 13 items passed, 165 s
   23:13:12 PASS  slack        42 of 42 items passed, 171 s
   23:17:40 PASS  routing      6 of 6 items passed, 438 s
   23:19:13 PASS  drc          3 of 3 items passed, 532 s
   23:21:34 PASS  ir           2 of 2 items passed, 673 s
   23:21:34 PASS  record       16 of 16 items passed, 0 s
   23:21:35 SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is signed off by its release run, with the estimates that the sign-off's notes name above.

Reports
-------

runs/release-1.0-clock-trees.txt and runs/release-1.0-gray.txt are the clock-tree and Gray-pointer reports of this run, generated by ``scripts/clock_report.tcl`` with the commands of ``make clock-tree-report`` and ``make gray-report`` on its final database, with OpenROAD's banner and library warnings left out. Both carry their limits beside each figure, and every item passes. Apart from the commit in their third line (c3a31f3 against d34b2b7) and three blank lines, they are the same as the reports of the first cut's release run.

The first cut
-------------

Release 1.0 was first cut at commit d34b2b7, with the models of rt-06 as that commit's ``flow/views.tcl`` wrote them. Its release run, ``make signoff`` from an empty build folder at d34b2b7 (16:52:53 to 19:52:24, 2 h 59 min 31 s, beside two other sign-offs until 17:34), read every figure as rt-06 did, but its sign-off and its ``--release`` sign-off ended ``SIGNOFF FAIL`` on ``rebuilt`` alone:

.. code-block:: text

   FAIL  rebuilt      5 of 7 items passed, 1 s
     fail release/ppmd_shift_ss.lib: 9 entries differ from build/ppmd/views/ppmd_shift_ss.lib:
       ppmd/core_rst_n/timing/related_pin (lane3_clk against lane1_clk), ...
     fail release/ppmd_shift_tt.lib: 6 entries differ from build/ppmd/views/ppmd_shift_tt.lib: ...

The shift-mode models at SS and TT listed ``core_rst_n``'s setup arcs to ``lane1_clk``, ``lane2_clk`` and ``lane3_clk`` in another order than rt-06's, with the same value for every arc. The writer's order of a pin's arcs to several clocks changes from run to run. The sign-off of rt-06's own build at d34b2b7 had passed, with and without ``--release`` (30 checks passed with it). Commit c3a31f3 sorts the groups and cuts the release again. Two rounds of the six models from the first cut's release-run database, written by the sorting script, gave the same files, and the sorted models hold the same lines as the released ones of d34b2b7. d34b2b7 is withdrawn.
