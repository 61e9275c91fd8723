Run rt-03: make signoff through the timing ECO
=============================================

rt-03 is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at commit 3962be4, in the clone in which rt-02 ran (runs/rt-02.rst). That clone started empty at commit f6c74a7, and rt-02 built synthesis, placement, the clock trees, global routing and detailed routing in it. Against a43b3d3, at which rt-02's routing ran, commit 3962be4 changes the timing ECO stage (``flow/eco.tcl``, the new ``flow/eco_edits.tcl`` and the ECO stage's key in the Makefile), the scan shift script, which runs after the flow, and documents. Every stage key up to detailed routing hashed to the same value, so make kept rt-02's databases to ``6_2_route.odb`` and ran the ECO, finishing, the GDS, the four views, the whole sign-off run and the own checks. This is the first run in which the committed ``make signoff`` sequence ran to its end. It took 4 h 12 min from the start of the ECO stage to the end of the own checks, at 12 threads.

Why the ECO of rt-02 did not converge
-------------------------------------

Two faults were found, both in ``flow/eco.tcl`` as rt-02 ran it.

- The stage started incremental global routing after its repairs, so global routing saw none of the changes and kept the old guides.
- The detailed router does not route only the changed nets of a routed design. Its track assignment in rt-02's ECO handled as many wires as the full route (308,344 vertical and 217,930 horizontal, against 308,314 and 217,925), so it routed every net again, over the wires that the unchanged nets kept. This gave the million markers. A trial on rt-02's routed database with no change at all stopped in its first pass with ``DRT-1231`` (a pin with no access point, on a scan enable that no change had touched), and its memory had grown to 20 GB at 20% of the die against 15 GB in the full route.

The stage now starts incremental global routing before the edits and, after legalization, takes the wires off every signal net, keeping the guides. It then routes the whole design again. It also reads the constraints only once the extracted parasitics are loaded. The SDC measures the port budgets from the registers' mean clock arrival as it is read, and read before extraction it picked another reference register: hold read +7.0 ps in rt-02's ECO and +0.6 ps now, against -1.2 ps at FF in rt-02b's sign-off.

Two edits come before the repairs:

- The stage splits long clock leaves. In rt-02b, one leaf of the gated ``u_metric.gen_group[0]`` tree reached a register 176 µm from its buffer (clock slew 200.3 ps at TT). Every register clock pin more than 50 µm from its leaf buffer now moves to a new ``BUFx12f`` at the centre of its group, each group holding the pins within 25 µm of its farthest one.
- Each ``scan_out`` gets a buffer beside its port, after its ``scan_mode`` gate.

Timing ECO
----------

.. code-block:: text

   worst slack max -39.0          (extracted, before the ECO; TNS -4.9 ns)
   worst slack min 0.6
   split long clock leaves: 72 register clock pins onto 25 new buffers
   buffered 13 scan_out ports
   [INFO RSZ-0038] Inserted 11 buffers in 7 nets.                       (slew)
       final | 0 | 202 | 0 | 5 | 107 | +0.0% | -1.238 | ... | 17 | u_sample_window.buffer\[454\]$_DFF_P_/D
   [INFO RSZ-0046] Found 59 endpoints with hold violations.            (worst -39.4 ps, u_lane_rx3.word[25] SI)
   [INFO RSZ-0032] Inserted 89 hold buffers.                            (+5.6 ps after repair)
   Total cells: 322   max displacement 41.8 u
   934 nets changed
   wires taken off 73125 nets
   [INFO DRT-0157] Number of guides:     667048                         (rt-02: 666,643)

The 25 new clock buffers serve the gated trees of ``u_metric.gen_group[0]``, the symbol buffer's write data gate and its bank 1 and 2 read clocks, and two of the tap estimator's records. They also serve one leaf of the ungated ``core_clk`` tree and single far registers of the four lane trees. The setup repair ran exactly as in rt-02's ECO: 202 cells resized (127 of them to a faster Vt), 107 pin swaps and 5 clones, reaching -1.2 ps before routing. The hold repair found 59 misses that rt-02's ECO did not have. The worst were at scan inputs of ``u_lane_rx3``, whose far registers had just moved onto new clock buffers, and 89 hold buffers repaired them.

Detailed routing of the whole design took 2 h 42 min at 12 threads, with a peak of 29.4 GB, against 2 h 21 min in rt-02. It left the same 2 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17162.   (pass 0, 29 min; rt-02 16,866)
   [INFO DRT-0199]   Number of violations = 2136.    (pass 1, 40 min)
   [INFO DRT-0199]   Number of violations = 1395.    (pass 2, 26 min)
   [INFO DRT-0199]   Number of violations = 84.      (pass 3, 16 min)
   [INFO DRT-0199]   Number of violations = 2.       (from pass 7 to the end)
   violation type: Metal Spacing  srcs: inst:u_tap_estimator.store0.u_sram net:u_tap_estimator.store1.macro_data\[0\]
   violation type: Metal Spacing  srcs: inst:u_tap_estimator.store2.u_sram net:u_tap_estimator.store3.macro_data\[0\]
   Total wire length = 423728 um.   Total number of vias = 692533.
   [INFO ANT-0002] Found 0 net violations.

The new route moved setup again. The flow's extracted report after finishing read -50.0 ps (TNS -13.6 ns) and hold -13.0 ps, and sign-off read the same. Setup repair works on the old wires, and the changed nets are judged on wire-load models (``EST-0027``), so a full second route can undo what the repair gained. The hold misses sit at registers that moved onto the new clock buffers, whose long input wires the hold repair did not see.

A metal-free repair was also tried: ``repair_timing -setup -sequence "vt_swap sizeup_match" -match_cell_footprint`` on rt-03's ECO database, with its extracted parasitics. It made no progress in 20 passes at the worst endpoint, whose path is SLVT already, and then crashed in global routing's callback (``grt::GlobalRouter::addDirtyNet``), since incremental routing was not started in that session. It is not part of the flow.

Sign-off
--------

``signoff run signoff/ppmd.toml --record`` took 35 minutes and ended ``SIGNOFF FAIL``:

- 24 checks passed, lock among them, because the clone now sees the lock.
- routing, slack and electrical are open in signoff/pending.
- clocks failed only on its pending row ``ppmd:clocks``, which had nothing left to cover, because clock-pin slew now passes. The row is removed.

runs/signoff.csv is from this run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed     (0 shorts, 0 of 74,072 nets open)
   OPEN  electrical   11 of 13 items passed
   OPEN  slack        39 of 42 items passed
   PASS  drc          3 of 3 items passed     (0 judged markers; 24,546 stock-class markers)
   PASS  power        8 of 8 items passed     (95.0 mW)
   FAIL  clocks       40 of 41 items passed   (only the stale pending row)
   PASS  ir           2 of 2 items passed     (VDD 1.84%, VSS 2.03%)
   OPEN  routing      5 of 6 items passed
   SIGNOFF FAIL ppmd (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps), from the sign-off run
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - -50.0 (772 of 17,091 endpoints, TNS -13.6 ns)
     - +18.0
   * - func
     - TT
     - +166.7
     - +10.3
   * - func
     - FF
     - +234.3
     - -13.0 (10 endpoints, TNS -44 ps)
   * - shift
     - SS
     - +281.8
     - +18.0
   * - shift
     - TT
     - +492.9
     - +10.3
   * - shift
     - FF
     - +520.3
     - -13.0 (the same 10 endpoints)

The worst setup path runs from ``u_sample_window.symbol_parity`` to ``u_sample_window.align_step_ready``. Its launching register clocks at 351.0 ps and its capturing register at 304.9 ps, so the tree's skew costs this path 46 ps, and every cell of its data path is SLVT already. The worst hold path runs from ``u_symbol_buffer.write_data[19]`` to the scan input of ``u_metric.symbol_data[14]``. The ``sm_ready`` hold miss of rt-02b is gone.

Classes of violation still open, counted by the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Count and worst
   * - slack
     - setup, func, SS
     - 772 endpoints, -50.0 ps, TNS -13.6 ns
   * - slack
     - hold at registers moved onto the ECO's clock buffers, FF, both modes
     - 10 endpoints, -13.0 ps
   * - electrical
     - data-pin slew over 320 ps at SS, both modes
     - 2 pins, ``u_symbol_buffer.bank_address[0]`` D at 331.8 ps and ``wire18671/A`` at 325.5 ps
   * - routing
     - M4 metal spacing
     - 2, at the seams of the abutted pulse-store macros

Against rt-02b the run closed these classes:

- clock-pin slew: 24 pins at up to 200.3 ps became 0 pins, worst 50.2 ps at ``u_metric.symbol_data[8]``.
- port_buffers: 13 ports became none.
- the ``sm_ready`` hold miss.
- the slew misses at TT and FF.

It worsened setup (-39.0 to -50.0 ps) and hold (-1.2 to -13.0 ps).

Other figures from the same run:

- IR drop: 1.84% on VDD and 2.03% on VSS.
- Power over the workload at TT: 95.0 mW, 74.6 mW of it the macros' assumed power.
- Cells: 58,090 synthesized and 73,100 placed. The database holds 76,331 instances.
- Utilization: 51.7% of the 230.04 × 153.36 µm core.
- Wire: 423,728 µm.

.. image:: rt-03.png
   :width: 600
   :alt: rt-03, the finished routed database: the macro block in the upper middle, the cells of the west zone, the band below the macros and the east strip, the wiring and the M9 straps

The picture is the finished database of rt-03, drawn by ``scripts/layout_image.py`` from its DEF (the command of ``make image IMAGE=6_final``).

Own checks
----------

``make signoff`` then ran the own checks on rt-03's databases:

- passed: the scan shift simulation (all 13 chains trace and flush, 8,048 flip-flops), the four-state simulation of the RTL and of the final netlist, the floorplan and scan check, and the SLVT share (22.4%, 16,400 of 73,100 cells, against 35%).
- missed: the clock-tree report, which is open in signoff/pending.

``make`` ended with an error because the sign-off run failed.

The clock-tree and Gray-bit report on the finished database (OpenRCX parasitics, 5% derate):

.. code-block:: text

   sinks          corner     count   largest      mean  limit result    skew  limit result
   core_clk       SS          5701     413.8     353.2    350 FAIL     101.1     80 FAIL
   core_clk SRAM  SS             8     355.3     342.3    350 FAIL         -      - -
   core_clk       FF          5701     293.9     231.6    350 PASS      94.8     80 FAIL
   lane3_clk      SS           572     217.4     207.0    350 PASS      40.4     80 PASS
   hk_clk         SS            71     140.8     139.1      - -          2.9     80 PASS
   u_lane_rx1 write   SS        5     99.7    134.5    600 PASS     34.8    250 PASS
   core_clk       SS     earliest   312.7 u_symbol_buffer.write_data[29]$_DFF_P_/CLK
   core_clk       SS     latest     413.8 u_metric.symbol_data[20]$_DFF_P_/CLK

The split of the long leaves cured the clock-pin slew but made the ``core_clk`` tree later and wider:

- latest pin: 396.6 to 413.8 ps at SS;
- skew: 84.9 to 101.1 ps at SS, and 89.8 to 94.8 ps at FF.

The latest pin is still ``u_metric.symbol_data[20]``, which now clocks through the new buffer at the far end of its gated leaf. The tree builder had already delayed every other branch to match that gated branch. A buffer at the end of a long leaf adds its own delay and takes only part of the wire's delay away, so a split after the tree is built cannot bring the insertion down. The lane trees reach at most 217.4 ps with at most 40.4 ps of skew, ``hk_clk`` 140.8 ps with 7.0 ps, and every Gray bit of the eight buses reaches its first synchronizer stage within 134.5 ps at SS, at most 34.8 ps from the other bits of its bus.

What did not run, and what is next
----------------------------------

- The full flow from an empty build folder was not run at commit 3962be4. Synthesis to detailed routing are rt-02's, with equal stage keys. At the present stage times (about 40 minutes to placement, 60 for the clock trees, 50 for global routing, 2 h 20 for detailed routing, 3 h for the ECO, 10 for finishing and views, 35 for sign-off and 25 for the own checks), a run from empty takes about 9 hours at 12 threads, more than one working session.
- The sign-off's DRC deck ran on the windows that it draws; the other windows were not checked.
- Next, in order:
  - Split the long clock leaves in the clock tree stage, ahead of global routing, so that hold repair sees their wires.
  - Clone the clock gates whose registers lie across the die, so that no gated branch sets the balance of the whole ``core_clk`` tree.
  - Put a gap between the stacked pulse-store macros.
  - Stop the route stage after its first pass, since the ECO routes everything again.
  - Follow the ECO's route with a repair that changes no wire.
