Run rt-02: the flow from a clean checkout
=========================================

rt-02 is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit f6c74a7, with an empty build folder. It takes the RTL of commit 350f1f2 (the frozen RTL with the selects that Icarus rejected written out, and the same function) through every stage. The fixes it carries each answer a miss of rt-01.

The run went in two parts. The first built synthesis, placement, the clock trees and global routing on 20 December, and a stop of all jobs on the machine ended it in the fourth pass of detailed routing. The clone was then moved to commit a43b3d3, whose changes since f6c74a7 touch only the floorplan and scan check, its bad-input case and its line in the Makefile, the hand-off views script and documents. Every stage key up to global routing hashed to the same value, so the same make command started again at detailed routing, which ran from its beginning. The figures from detailed routing on are from that second part, at 12 threads as before.

Fixes since rt-01
-----------------

Each fix was first measured on the rt-01 database, where that could be done without a new run.

.. list-table::
   :header-rows: 1

   * - rt-01 miss
     - Cause
     - Fix
     - Measured on rt-01's database
   * - IR drop 5.18% on VDD, 4.10% on VSS
     - the eight SRAM clock buffers legalized into one corner at the top of the core, and the macros (75 of the 94 mW) fed through M5 straps every 10.8 µm
     - M5 straps every 2.7 µm over the macros, M6 every 5.4 µm, each SRAM clock buffer under its own macro column
     - 1.84% on VDD and 2.03% on VSS, from the sign-off command's own drop script on a copy of the database with the new grid
   * - shift-mode setup -2.63 ns, removal -68 ps
     - the reset ports were timed against the 1 ns clock-to-clock bounds, and had hold and removal checks at the synchronizers that the bypass makes irrelevant
     - a 5 ns bound from each reset port (3 ns outside, 2 ns inside) with no hold check, in the shift SDC
     - a first bound of 4 ns left -150 ps on 174 endpoints behind ``core_rst_n``, which reaches every register of its domain in shift mode through about 1.2 ns of buffering. Removal passes.
   * - ``scan_out`` unknown in the functional mode
     - four chains end on registers that no reset clears
     - each ``scan_out`` is driven through an AND2 with ``scan_mode``
     - the four-state netlist run passes on rt-02's clock-tree database (6,412 checks)
   * - RTL four-state run could not compile
     - Icarus rejects a part select after a variable index into a two-dimensional packed array
     - the six selects are written out (RTL commit 350f1f2), proven equivalent module by module with Yosys
     - ``make four-state`` passes on the RTL
   * - setup -47.6 ps at SS
     - no setup repair after the clock tree stage
     - setup repair at global route with a 10 ps margin, and a timing ECO on the routed design
     - the ECO's extraction read -47.6 ps and TNS -5.8 ns, exactly the sign-off figures, and its repair reached +0.1 ps before routing
   * - 6 clock pins at 63.5 ps at TT, ``core_clk`` skew 89.7 ps
     - spread leaves of gated trees, and gated branches balanced coarsely
     - clock buffers over 50 ps upsized, early gated branches delayed by a buffer
     - with placement parasitics, the spread fell from 89.2 to 77.5 ps
   * - 1,911 router markers
     - detailed routing stopped after two passes
     - detailed routing runs to the end
     - needs a full route

Placement and clock trees
-------------------------

Synthesis gave 58,098 cells (57,880 in rt-01), and placement ended at -37.9 ps (TNS -2.2 ns) with ideal clocks, against -11.7 ps in pl-12. The rewritten selects map to slightly different logic, and the sample window's paths are again the worst.

The tree builder inserted 47 delay buffers on ``core_clk`` (30 in rt-01) to match the register branch to the gated branch, and the trees came out about 50 ps later than rt-01's. With placement parasitics the registers of ``core_clk`` clock at 323 to 420 ps, against 276 to 361 ps for rt-01's tree. Twelve clock buffers were upsized, among them all eight SRAM clock buffers, and 13 early gated branches got a delay buffer.

.. code-block:: text

   12 clock buffers upsized: sram_clock_buffer_0 ... sram_clock_buffer_7 and four gated-tree buffers
   latest core_clk register at 424.7 ps, 13 gated branches delayed

Setup repair took ``core_clk`` from -90.1 to -53.9 ps with the scan enable free (-49.8 ps, TNS -10.3 ns in the functional mode), and hold repair inserted 9,454 buffers (3,541 in rt-01) to reach its 15 ps margin. Before repair the worst hold miss was -106.7 ps at a write input of symbol buffer bank 3, against -77.5 ps at a scan input in rt-01. Two changes can explain the extra buffers, and neither was measured alone: the delayed branches capture later, so paths into them need more hold delay, and the SRAMs now clock through a longer wire from their buffers below the macro row.

Global routing
--------------

Global routing found no overflow, with M2 the busiest layer at 33%. Setup read -76.1 ps with global-route parasitics. Slew repair with a 25% margin buffered 35 nets, setup repair with a 10 ps margin reached -60.7 ps (TNS -32.3 ns, 1,062 cells resized, 101 buffers), and hold repair added 244 buffers. The worst endpoints are the sample window's buffer and its ``advancing`` and ``align_step_ready`` decisions. Utilization is 52% with 76,188 instances.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              512589        171284           33.42%             0 /  0 /  0
   M3              935165        228111           24.39%             0 /  0 /  0
   M4              779273        164639           21.13%             0 /  0 /  0
   Total          4511409        721437           15.99%             0 /  0 /  0

.. image:: rt-02-grt.png
   :width: 600
   :alt: rt-02 after global routing: cells in the west zone, the band under the macro row and the east strip, the macro row along the north edge, and the M9 supply straps

The picture shows the global-route database (cells and supply straps, with no signal wires yet), made by ``scripts/layout_image.py`` from its DEF.

Detailed routing
----------------

Detailed routing ran to its end at 12 threads in 2 h 21 min, with a peak of 27.3 GB. The passes repeated the first part's counts exactly (16,866, 1,992 and 1,339 markers after the first three), which shows the stage repeats at a fixed thread count. The fourth pass left 34 and the fifth 6, and the router's last 60 passes could not clear two spacing faults on M4. A first start of the resumed stage was killed by the kernel's out-of-memory killer at 60% of the second pass, while a second routing job of 23 GB shared the machine; the stage was started again alone.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16866.   (pass 0, 28 min)
   [INFO DRT-0199]   Number of violations = 1992.    (pass 1, 41 min)
   [INFO DRT-0199]   Number of violations = 1339.    (pass 2, 26 min)
   [INFO DRT-0199]   Number of violations = 34.      (pass 3, 14 min)
   [INFO DRT-0199]   Number of violations = 6.       (pass 4, 5 min)
   [INFO DRT-0199]   Number of violations = 2.       (passes 6 to 63)
   Viol/Layer          M4
   Metal Spacing        2
   Total wire length = 423265 um.   M2 87741, M3 135086, M4 108043, M5 32660, M6 55808, M7 3924
   Total number of vias = 690576.
   [INFO ANT-0002] Found 0 net violations.

The two faults are of one kind, at two places. The pulse store's four macros stand as two stacks that abut: ``store1`` directly on ``store0`` and ``store3`` on ``store2``, with the seam at y = 113.52 µm. Data pin 0 of the upper macro is the lowest pin of its west edge, and its M4 wire ends within spacing of the obstruction of the macro below (at x = 56.27 and 81.00 µm, on the seam). A gap between the two macros of each stack would remove the class; it is a floorplan change for the next run, and has not been made or measured.

Timing ECO
----------

The ECO stage read the routed database, extracted it with OpenRCX and read the parasitics for both corners. Detailed routing had improved setup from -60.7 ps at global route to -39.0 ps (TNS -4.9 ns), and hold read +7.0 ps. Slew repair buffered 4 nets. Setup repair with a 5 ps margin in the functional mode resized 202 cells (127 of them to a faster Vt), swapped pins on 107 and cloned 5, and ended at -1.2 ps on 17 endpoints (TNS -2.1 ps) before routing again, the worst at ``u_sample_window.buffer[454]``. Hold repair found nothing to do, but it ran with ``EST-0027`` (no estimated parasitics, wire-load models used), so the nets that setup repair had changed were judged without their wires; this is a weakness of the stage. Legalization, with every unchanged cell locked, handled 187 cells and moved one by at most 41.8 µm, and 708 nets lost their wires to be routed again.

The ECO's routing did not converge. In its first pass the router's running count went from 0 markers at 20% of the die to 699,956 at 30% and 1,113,602 at 60%, against 16,866 for the whole first pass of the full route, and the stage was stopped at 70% of that pass, 35 minutes in, because the later passes could not end in the time left. A trial of the same stage on rt-01's database had reached only 20% of that pass, also with 0 markers, when it was stopped to free memory, so it does not show whether the jump is particular to rt-02. The cause was not found in this run; runs/rt-03.rst gives it, as found afterwards. The ECO stage therefore gives no figures for rt-02, and its output was not used.


.. code-block:: text

   worst slack max -39.0
   tns max -4911.9
   worst slack min 7.0
   [INFO RSZ-0094] Found 749 endpoints with setup violations.
       final |       0 |     202 |        0 |      5 |   107 |    +0.0% |   -1.238 |   -37113.1 |       -2.1 |     17 | u_sample_window.buffer\[454\]$_DFF_P_/D
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0033] No hold violations found.
   708 nets to route again
       Completing 20% with 0 violations.
       Completing 30% with 699956 violations.
       Completing 60% with 1113602 violations.

rt-02b: sign-off of the routed database without the ECO
--------------------------------------------------------

So that the whole sign-off could run on rt-02's routing, the routed database was finished without the ECO: a copy of the same checkout (commit a43b3d3) took rt-02's stage outputs up to detailed routing, with ``6_2_route.odb`` copied in as the ECO stage's output, and ``make signoff NUM_CORES=3 SIGNOFF_FLAGS=--record`` then ran finishing (fill, OpenRCX extraction, 52% utilization), the GDS, the four hand-off views, the sign-off command and the own checks. This is rt-02b. It is not the committed flow's sequence, which puts the ECO between routing and finishing.

The whole ``signoff run signoff/ppmd.toml --record`` took 29 minutes and ended ``SIGNOFF FAIL``: 20 checks passed, routing, slack, clocks and electrical are open in signoff/pending, and IR, DRC and LVS failed only because their pending rows from rt-01 no longer had anything to cover (the rows are now removed). ``lock`` was not applicable, because the copy had no lock to compare with; it passes in the project's own checkout (``make ci``). runs/signoff.csv is from this run.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed   (0 shorts, 0 of 73,929 nets open; only the stale pending row failed)
   OPEN  electrical   6 of 13 items passed
   OPEN  slack        39 of 42 items passed
   FAIL  ir           2 of 3 items passed   (VDD 1.84%, VSS 2.03%; only the stale pending row failed)
   FAIL  drc          3 of 4 items passed   (0 judged markers; only the stale pending row failed)
   OPEN  clocks       38 of 40 items passed
   OPEN  routing      5 of 6 items passed
   SIGNOFF FAIL ppmd (not signed off): 20 passed; failed: ir, drc, lvs; open: routing, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps), from the sign-off run
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - -39.0 (564 of 17,091 endpoints, TNS -4.9 ns)
     - +18.2
   * - func
     - TT
     - +184.6
     - +9.1
   * - func
     - FF
     - +247.8
     - -1.2 (2 endpoints, ``sm_ready`` to ``u_output_stage.in_ready``)
   * - shift
     - SS
     - +278.7
     - +18.2
   * - shift
     - TT
     - +491.5
     - +9.1
   * - shift
     - FF
     - +519.3
     - -1.2 (the same 2 endpoints)

The worst setup path runs from ``u_tap_estimator.window_count[8]`` to ``u_tap_estimator.sums[35]``; rt-01's was the window buffer. The shift mode's reset bounds now hold: setup in shift mode passes at every corner, and recovery is at least 1.64 ns. The hold miss of 1.2 ps is an input port, ``sm_ready``, whose budget starts at 0 ns, into a register of the output stage.

Classes of violation still open, counted by the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - Count and worst
   * - slack
     - setup, func, SS
     - 564 endpoints, -39.0 ps, TNS -4.9 ns
   * - slack
     - hold at an input port, FF, both modes
     - 2 endpoints, -1.2 ps
   * - electrical
     - data-pin slew over 320 ps
     - 4 pins at SS, 3 at TT, 1 at FF, in both modes; worst ``u_symbol_buffer.bank_address[2]`` D at 411 ps (SS)
   * - electrical
     - port_buffers
     - 13 ``scan_out`` ports driven straight by their ``scan_mode`` AND gates
   * - clocks
     - clock-pin slew at TT over 60 ps
     - 24 of 8,060 pins in both modes, worst ``u_metric.symbol_data[20]`` at 200.3 ps; the cause is not yet traced
   * - routing
     - M4 metal spacing
     - 2, at the seams of the abutted pulse-store macros

Against rt-01 the run closed IR drop (5.18% to 1.84% on VDD, 4.10% to 2.03% on VSS, worst now inside ``u_tap_estimator.store1``'s footprint rather than at the gathered clock buffers), LVS (65 shorts to none), the judged DRC rules (45 markers to none; the deck ran on 77 of 384 windows, and 24,368 markers lie in 20 rules that stock blocks break too), shift-mode setup and removal, and router markers (1,350 to 2). It worsened clock-pin slew (6 pins at 63.5 ps to 24 at 200.3 ps) and added the port_buffers class with the ``scan_out`` gates. Power over the workload at TT is 94.9 mW, 74.7 mW of it the macros' assumed power, with 1.4 mW of leakage and 4.9 mW in the clock network. 58,090 synthesized cells, cell area 9,703.5 µm² without macros, wire 423,265 µm.

.. image:: rt-02.png
   :width: 600
   :alt: rt-02b, the finished routed database: the macro block in the upper middle, the cells of the west zone, the band below the macros and the east strip, the wiring and the M9 straps

The picture is the finished database of rt-02b, made by ``make image IMAGE=6_final`` (``scripts/layout_image.py``) from its DEF.

Own checks on rt-02b
--------------------

The clock-tree and Gray-bit report on the finished database (OpenRCX parasitics, 5% derate):

.. code-block:: text

   sinks          corner     count   largest      mean  limit result    skew  limit result
   core_clk       SS          5701     396.6     352.3    350 FAIL      84.9     80 FAIL
   core_clk SRAM  SS             8     355.0     342.0    350 FAIL         -      - -
   core_clk       FF          5701     288.5     231.0    350 PASS      89.8     80 FAIL
   lane3_clk      SS           572     217.0     206.5    350 PASS      38.6     80 PASS
   hk_clk         FF            71      90.2      84.6      - -          6.9     80 PASS
   u_lane_rx1 write   SS        5    100.7    135.8    600 PASS     35.1    250 PASS
   core_clk       SS     earliest   311.7 u_symbol_buffer.write_data[29]$_DFF_P_/CLK
   core_clk       SS     latest     396.6 u_metric.symbol_data[20]$_DFF_P_/CLK

The ``core_clk`` tree misses insertion at SS by 46.6 ps and skew at both corners. Its latest pin, ``u_metric.symbol_data[20]``, is the sign-off's worst clock-pin slew too (200.3 ps at TT), so one slow leaf branch of the metric unit sets both figures; the tree was not traced further in this run. The lane trees reach at most 217.0 ps with at most 38.6 ps of skew, ``hk_clk`` 140.6 ps with 6.9 ps, and every Gray bit of the eight buses reaches its first synchronizer stage within 135.8 ps at SS, at most 35.1 ps from the other bits of its bus.

The scan shift simulation of commit a43b3d3, which ``make signoff`` ran, stopped each chain's path at its last flip-flop, because it did not follow the AND gate with ``scan_mode`` that now drives every ``scan_out``. The script now follows a two-input AND whose other input comes from ``scan_mode`` through buffers. Run on rt-02b's database, it traces all 13 chains and flushes every one:

.. code-block:: text

   pass chain 0 path: 712 flip-flops on core_clk, 712 inversions to scan_out[0]
   pass chain 12 path: 69 flip-flops on hk_clk, 69 inversions to scan_out[12]
   pass scan flip-flops on chains: 8048 of 8048
   pass chain 12 flush: pattern inverted at scan_out[12] after 69 cycles, 1421 bits compared
   every chain flushed, 13 chains and 8048 flip-flops

On the broken-chain case (``tests/cases/bad_scan.tcl`` on the same database, one scan input cut and one scan enable left open) the new script still fails as ``make scan-shift-test`` expects:

.. code-block:: text

   FAIL 4 scan checks: chain 3 path, scan flip-flops on chains, chain 3 flush, chain 9 flush

The own checks of ``make signoff`` on rt-02b: the four-state simulation of the RTL and of the final netlist, the floorplan and scan check and the SLVT share (22.3%, 16,259 of 72,957 cells, limit 35%) passed; the clock-tree report missed, open in signoff/pending; the scan shift of commit a43b3d3 missed as described above, and the run ended with ``make`` reporting that miss.

What did not run
----------------

- The timing ECO stage of rt-02 was stopped in the first pass of its routing, so rt-02 did not reach fill, the GDS, the views or the sign-off run through the committed sequence, and the ECO's setup repair (-1.2 ps before routing) was not measured by sign-off.
- rt-02b's figures are those of the routed database without the ECO. The lane and ``hk_clk`` per-clock setup figures were not taken from it; the README keeps rt-01's.
- The gap between the stacked pulse-store macros, the cause of the clock-pin slew at ``u_metric.symbol_data[20]``, the slew on the symbol buffer's bank address, the ``sm_ready`` hold miss and a buffer behind each ``scan_out`` gate have no fix in this run.
- The sign-off's DRC deck ran on 77 of the die's 384 windows, as it draws them; the other windows were not checked.
- ``lock`` was not compared in rt-02b's copy of the checkout, which has no lock beside it.
