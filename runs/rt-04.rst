Run rt-04: the frame-lock RTL through the planned clock tree and global routing
===============================================================================

rt-04 is ``make signoff SIGNOFF_FLAGS=--record`` (12 threads, fixed in the Makefile) in a fresh clone, started from an empty build folder at commit 24fd9a3, the first with the frame-lock RTL. It was restarted twice, each time from the stage whose inputs had changed, and make kept the earlier stages by their keys:

- at commit 820ab8f from the floorplan, because the floorplan still sized the core from the netlist and the new RTL gave a 226.80 × 151.20 µm core instead of the outline fixed at RTL freeze;
- at commit 102bf6c from the clock trees, because the scan enable's case value did not turn the scan inputs' hold checks off, so the functional hold pass repaired them too.

The flow files up to global routing are those of commit efd7d65. The run reached detailed routing, which was stopped unfinished (see the end). Every figure below is from the flow's own reports or from the project's scripts on the stage databases, with estimated parasitics. No sign-off run was made.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (12 threads)
   * - synthesis (55,654 cells, 15,508.5 µm²)
     - 6 min
   * - floorplan and power grid
     - under 1 min
   * - placement, scan and repair
     - 17 min
   * - clock trees and repair
     - 18 min
   * - global routing and repair
     - 73 min, 55 of them in the setup repair
   * - detailed routing
     - stopped, see below

Placement
---------

The outline is the one fixed at RTL freeze (230.04 × 153.36 µm core). The pulse-store stacks are 1.06 µm apart: four rows were asked, and ``place_macro`` snapped the macro pins onto the M4 tracks. The floorplan and scan check passes, and fails on the bad floorplan with the stack closed. ``signoff run --early`` on the placed database passes lock, placement, constrained, exceptions and sdc. Placement ends at +0.52 ps of setup (placement estimate, ideal clocks) and 47.0% utilization with the macros.

Clock trees
-----------

.. code-block:: text

   19 clock gates cloned into 78 more
   clock gates sized: ICGx3_ASAP7_75t_SL 102 ICGx2_ASAP7_75t_SL 89 ICGx4_ASAP7_75t_SL 21
   4 clock buffers moved to the centre of their loads
   core_clk registers at 247.7 ps mean at SS, SRAM clock target 217.7 ps
   pass 1: u_symbol_buffer.bank0.u_sram/clk by sram_clock_buffer_0 from clknet_0_core_clk_regs at 214.4 ps
   pass 1: u_tap_estimator.store0.u_sram/clk by sram_clock_buffer_4 from clknet_2_0_0_core_clk_regs at 228.3 ps
   split long clock leaves: 11 register clock pins onto 8 new buffers
   slow max worst slack 0.4      slow min worst slack 17.0
   fast max worst slack 281.4    fast min worst slack 3.5

The clock report (``scripts/clock_report.tcl``), 5% derate, SS unless named:

.. list-table::
   :header-rows: 1

   * - Domain
     - rt-03 tree stage (``5_cts.odb``)
     - rt-04 tree stage (``5_cts.odb``)
     - rt-04 after global routing (``6_1_grt.odb``)
     - rt-03 routed and signed off
   * - core_clk latest
     - 357.4
     - 303.2
     - 315.9
     - 413.8
   * - core_clk skew, SS
     - 89.6
     - 78.3
     - 88.1
     - 101.1
   * - core_clk skew, FF
     - 77.6
     - 55.2
     - 64.3
     - 94.8
   * - SRAM clock pins
     - up to 355.4
     - 214.1 to 226.6
     - 194.5 to 240.4
     - up to 355.3
   * - lanes, largest insertion
     - 226.0
     - 236.2
     - 232.0
     - 217.4
   * - lanes, largest skew
     - 32.1
     - 57.2
     - 48.1
     - 40.4

Insertion now meets the 320 ps tree-stage target and the 350 ps limit after global routing, with 34 ps to spare. The skew at SS misses both: 78.3 ps against the tree stage's 60 and 88.1 ps against the limit of 80 after global routing. The spread is no longer in the ungated tree but between gated branches of the symbol buffer's read data: the latest pin is behind bank 3's read gate clone 2 (eight registers, 297 to 304 ps at the tree stage, gate output at 253 ps under two levels of BUFx16f), and the earliest behind bank 0's read gate (gate output at 182 ps). The builder's balancing does not bring such gates to one arrival, and ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132). The lane skew grew because the leaf split now gives each lane's reset synchronizer, which sits by its reset pin at the south edge, a buffer of its own; those flip-flops are the latest of their lanes (up to 236.2 ps).

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - SRAM inputs
     - functional inputs
     - scan inputs
     - total
   * - rt-03, finished database
     - 261
     - 1,987
     - 7,538
     - 9,786
   * - rt-04, first tree stage (one pass, 15 ps on every path)
     - not counted
     - not counted
     - not counted
     - 6,741
   * - rt-04, tree stage
     - 62
     - 838
     - 2,026
     - 2,926
   * - rt-04, after global routing
     - 66
     - 962
     - 2,312
     - 3,340

Hold is repaired in two passes: the functional paths with 15 ps and the scan inputs' checks set false, then every path with 5 ps and the scan enable free. The SRAM inputs need few buffers with the macros clocked 30 ps ahead of the registers. The scan class is still above 1,000. Its worst paths join neighbours on a chain whose clocks come from different gated branches, up to 36 ps apart (for example the scan input of ``u_symbol_buffer.bank2.read_pending``). Ordering each chain after the tree so that neighbours share a leaf is the next step and was not made.

Global routing
--------------

.. code-block:: text

   Total          4511641        650985           14.43%             0 /  0 /  0
   worst slack max -50.69        worst slack min -10.67          (before repair)
       final |       2 |    3237 |      153 |     33 |   223 |    +0.3% |  -15.320 | ... |    288 | u_nco.take$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 127 hold buffers.      (functional, 15 ps)
   [INFO RSZ-0032] Inserted 287 hold buffers.      (shift, 5 ps)
   slow max worst slack -16.2    slow min worst slack 18.8
   fast max worst slack 271.2    fast min worst slack 5.0

Global routing has no overflow. Setup after repair reads -16.2 ps with global-route parasitics, on the sample window's buffer inputs and ``u_nco.take``. In rt-02 global-route parasitics read -60.7 ps where the routed design read -39.0 ps, so this is expected to be near met after detailed routing, but that was not measured. Four pins are over the 320 ps slew limit: the ``scan_mode`` inputs of ``scan_out_gate_7`` and ``scan_out_gate_6`` (371.4 and 363.6 ps), ``u_symbol_buffer.bank_address[5]`` D (334.7 ps) and ``wire15279`` (330.2 ps).

Instances after global routing (``scripts/instance_count.py``): 65,267, of which 51,646 logic, 5,197 repair, 3,340 hold, 3,227 taps, 1,474 clock, 349 port buffers, 26 scan and 8 macros (rt-03 finished: 76,331).

Detailed routing
----------------

The route stage started at 12 threads. Its first pass took 34.5 min and the second had reached 50% of the die after 28 min when the run was stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14599.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0      0    159      0     82      0     13      0      1
   EOL                  0      0    666      0     90      0     49      0      3      0      3      0
   Metal Spacing       64      0    349      0    633      0    231      0     59      0     19      0
   Recheck              8      0   3233      0   2010      0    459      0     47      0      7      0
   Short                0      1    940     27    163      7    191     17     30      2     22      0
   eolKeepOut           0      0   4362      0    347      0    272      0     21      0     12      0
   [INFO DRT-0267] cpu time = 05:57:04, elapsed time = 00:34:31, memory = 21247.48 (MB), peak = 23226.43 (MB)

rt-03's first pass left 16,866 markers in 28 min. The classes are the same: end-of-line keep-outs, rechecks and shorts on M2 make up 8,535 of the 14,599, and M3 the next 3,243. They are most likely pin-access markers of dense cell rows, since M2 takes every pin's first hop, but that was reasoned, not measured. The first pass writes no marker report (the stage reports every fifth pass), so their places were not read, and no placement change was made for them.

Not run
-------

Detailed routing was stopped halfway through its second pass, unfinished, and so were the timing ECO, the GDS, the views, the sign-off run and the own checks on the routed design. The time for ``make signoff`` from an empty build folder is therefore not measured. The stages measured here took 1 h 55 min from synthesis to the end of global routing.
