Run rt-13: rt-12's layout rebuilt after a comment change in the RTL
====================================================================

Commit bdb1f1a changed the documents on deskew search and the reset value of ``STATUS``, and the comment above the deskew unit's hold counter in ``rtl/ppmd_deskew.sv``, which had said that search never fills a buffer. The comment keeps its line count, so the source positions that synthesis attaches do not move. Synthesis of the RTL before and after the change gave the same netlist (``build/ppmd/synth.v``, sha256 1fdb8d26…). Because the flow's keys hash the RTL text, every stage key changed and the views' first line names a new flow key, so the whole flow ran again and release/ took its views.

rt-13 ran ``make gds views`` from an empty build folder in the main checkout at bdb1f1a, 12 threads, on 24 December from 14:59:24, then ``make release-views`` (commit ab2b26a) and ``make signoff SIGNOFF_FLAGS=--record`` at that commit, which rebuilt nothing.

Stages
------

Times are from the time stamps of the log lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 17 s
     - the same netlist as before the comment change
   * - floorplan and power grid
     - 24 s
     -
   * - placement
     - 5 min 14 s
     -
   * - clock trees
     - 6 min 5 s
     -
   * - global routing
     - 9 min 12 s
     - -41.26 ps before repair; -0.8 ps of setup at SS and +4.6 ps of hold at FF at the end, as in rt-12
   * - detailed routing
     - 41 min 6 s
     - 14,029 markers after the first pass, 1,730, 1,029, 49, 8 and 0 after the next five, as in rt-12
   * - timing ECO
     - 5 min 1 s
     - 143 cells changed master, 0 nets changed, 307 unchanged nets given their wires back, no net routed, as in rt-12
   * - finishing and GDS
     - 2 min 20 s
     - 370,107 fillers; +5.7 ps of setup at SS and +2.6 ps of hold at FF with the stage's extraction, as in rt-12
   * - views and their check
     - 7 min 29 s
     - the abstract and the six models equal rt-12's (release/ at 4ee6ec4) in every line but the first, and in the models also the library comment, which name the run: flow key 802f2cb352ac against ca14d5a75233

The flow took 1 h 10 min 39 s from an empty build folder to the GDS and 1 h 18 min 8 s to the views.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit ab2b26a, from 16:23:53:

.. code-block:: text

   figures: bench_cycles_per_1000_symbols=5001.2 synth_cells=61466 die_area_um2=34537 core_area_um2=32838 cell_area_um2=8745 wire_length_um=3.9209e+05 power_mw=93.03 period_ns=1 setup_slack_ns=0.005713 hold_slack_ns=0.004755 timed_endpoints=34143 exceptions=32 excepted_endpoints=3852 max_delays_ns=6.6
   SIGNOFF PASS ppmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded run wrote runs/signoff.csv with the same content as rt-12's (git shows no change), so every sign-off figure of rt-12 (runs/rt-12.rst) stands for rt-13.

``signoff run signoff/ppmd.toml --release`` on the same build, with an output folder of its own, from 16:48:38 to 16:59:27, applied the release bars, with nothing open, and compared the figures with runs/signoff.csv:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that ``make signoff`` runs after the sign-off all passed: scan-shift, four-state, four-state-netlist, clock-report (the same clock-tree figures as runs/release-1.1-clock-trees.txt), check-floorplan and slvt. The layout pictures of rt-12 stand for rt-13, whose views and sign-off figures are the same; no new picture was drawn.
