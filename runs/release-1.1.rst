Release 1.1
===========

Release 1.1 of ``ppmd`` is commit 4ee6ec4: the RTL of commit 952f9a7 (the deskew hold and the register port's read data, runs/bench-02.rst) in the release 1.1 outline, a 228.42 × 151.20 µm die (34,537 µm²), with the flow of commit dc3d42d. ``release/`` holds the LEF abstract and the six Liberty models of run rt-12 (runs/rt-12.rst, flow key ca14d5a75233), committed at 64b430f; 4ee6ec4 adds rt-12's recorded figures to runs/signoff.csv. signoff/pending is empty at 4ee6ec4. The later commits change documents and records only.

The release run
---------------

``make signoff`` from an empty build folder at 4ee6ec4, in a fresh clone, at 12 threads, from 07:55:30 to 09:27:33 UTC on 24 December (1 h 32 min, exit status 0). Times are from the time stamps that each line of the run's log got as it came out. Until 08:05 the machine also ran the ``--release`` sign-off of rt-12's build, which is why placement took 3 minutes longer than in rt-12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1 min 21 s
   * - floorplan and power grid
     - 22 s
   * - placement
     - 9 min 4 s
   * - clock trees
     - 5 min 46 s
   * - global routing
     - 7 min 26 s
   * - detailed routing
     - 34 min 0 s (14,029 markers after the first pass, 0 after the sixth)
   * - timing ECO
     - 4 min 16 s (143 cells changed master, 0 nets changed, 307 wires put back, no net routed)
   * - finishing and GDS
     - 2 min 23 s
   * - views
     - 7 min 17 s
   * - sign-off run
     - 10 min 46 s
   * - own checks
     - 9 min 15 s, all passed

The run's databases equal rt-12's: the detailed-routed database, the ECO's edited DEF, the finished DEF and the netlist have the same checksums, and its flow key is ca14d5a75233. Every figure of its sign-off is therefore rt-12's: setup +5.71 ps at SS (functional mode, ``u_nco.basepoint[31]``), +239.0 ps at TT and +293.8 ps at FF, +249.8 ps in the shift mode at SS; hold +16.6 ps at SS, +8.6 ps at TT and +4.76 ps at FF in both modes, with no negative slack and so no TNS anywhere; no pin over the slew or capacitance limit (worst 299.5 ps and 15.09 fF); no router marker, short or open; no judged DRC marker in the 74 of 368 windows that the deck ran on; IR drop 1.75% on ``VDD`` and 1.76% on ``VSS``; 93.0 mW at TT over the workload, 74.7 mW of it in the macros; 52.5% utilization. ``scripts/instance_count.py`` on rt-12's finished design gave 67,830 instances without fill: logic 58,060, repair 4,462, clock 1,090, hold 1,013, port buffers 349, scan 26, taps 2,822 and macros 8, with 370,107 fill cells; the hold buffers feed 78 SRAM inputs, 887 functional inputs and 48 scan inputs.

.. code-block:: text

   09:07:27 PASS  rebuilt      7 of 7 items passed, 1 s
   09:18:11 PASS  record       16 of 16 items passed, 0 s
   09:18:11 SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

The abstract and the six models that the run built equal the released ones, and its figures lie within the record's bounds of runs/signoff.csv. Not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block with a GDS and no netlist) and ``faults`` (no fault is listed for the run). The sign-off's notes say what its checks left out: the SRAM macros are timed and powered from their typical-only views, so paths through them, power and IR drop are estimates; the DRC deck ran on 74 of the die's 368 windows; activity for power comes from a run without cell delays.

The own checks that followed (scan shift, four-state simulation of the RTL and of the netlist, clock report, floorplan and scan check, SLVT share) all passed.

The --release sign-off
----------------------

``signoff run signoff/ppmd.toml --release`` was then run on the release run's build, in its clone, with an output folder of its own, from 09:30:25 to 09:42:53 UTC:

.. code-block:: text

   09:30:26 PASS  rebuilt      7 of 7 items passed, 1 s
   09:41:25 PASS  drc          3 of 3 items passed, 660 s
   09:42:53 PASS  ir           2 of 2 items passed, 748 s
   09:42:53 PASS  record       16 of 16 items passed, 0 s
   09:42:53 SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is signed off by its release run, with the estimates that the sign-off's notes name above.

Reports
-------

runs/release-1.1-clock-trees.txt and runs/release-1.1-gray.txt are the clock-tree and Gray-pointer reports of this run, written by ``scripts/clock_report.tcl`` through ``make clock-tree-report`` and ``make gray-report`` on its final database, and copied from ``build/ppmd/reports/``. Both carry their limits beside each figure, and every item passes:

- ``core_clk``: insertion 302.8 ps and skew 59.6 ps at SS, 215.4 ps and 64.9 ps at FF; the SRAM clock pins arrive at 167.3 to 208.1 ps at SS.
- Lane clocks: insertion at most 194.0 ps (``lane3_clk`` at SS), skew at most 41.9 ps; ``hk_clk`` 115.0 ps and 5.5 ps.
- Gray pointers: every bit within 151.3 ps (``u_lane_rx1`` write pointer, bit 1, at SS) against 600 ps, and bit-to-bit skew at most 46.9 ps against 250 ps.

Not run
-------

- The flow's time on another machine of this kind, as a new user would run it, was not measured for this release.
- The lane-tree buffers by size were not counted for this release.
