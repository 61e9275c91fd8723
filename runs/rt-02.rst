Run rt-02: the flow from a clean checkout
=========================================

rt-02 is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit f6c74a7, with an empty build folder. It takes the RTL of commit 350f1f2 (the frozen RTL with the selects that Icarus rejected written out, and the same function) through every stage. The fixes it carries each answer a miss of rt-01.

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

Detailed routing started at 22:15 UTC at 12 threads, with no end pass set. The first pass took about 45 minutes and left 16,866 markers (16,548 in rt-01). The second took 47 minutes and left 1,992 (1,911 in rt-01), mostly end-of-line keep-outs on M2 and spacing on M3, the same classes as rt-01's. The signal wiring is 423,465 µm on M2 to M7. The third pass took about 28 minutes and left 1,339 markers, and the fourth was running when this record was written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1992.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     58      0     19      0      4      0
   EOL                  0    135      0     19      0     18      0      1      0      0
   Metal Spacing       30     43      0    266      0     53      0     11      0      1
   Recheck              9    201      0    161      0     19      0      0      0      0
   Short                0     72      2     23      0     15      0      0      0      0
   eolKeepOut           0    669      0     72      0     88      0      3      0      0
   [INFO DRT-0267] cpu time = 08:33:00, elapsed time = 00:46:53, memory = 23641.22 (MB), peak = 26389.63 (MB)

What did not run
----------------

The run had not finished when this record was written, so the following stages and checks of rt-02 have no figures: the end of detailed routing (the fourth and later passes), the timing ECO, fill and extraction, the GDS, the hand-off views, the whole sign-off run and the own checks on the final database (scan shift, four-state netlist, clock-tree and Gray-bit report, floorplan and scan check, SLVT share). rt-01's sign-off figures stand for every check until then, with the fixes above measured only where the table says.
