Run rt-04: the frame-lock RTL through the planned clock tree and global routing
===============================================================================

rt-04 is ``make signoff SIGNOFF_FLAGS=--record`` (12 threads, fixed in the Makefile) in a fresh clone, started from an empty build folder at commit 24fd9a3, the first with the frame-lock RTL. It was restarted twice, each time from the stage whose inputs had changed, and make kept the earlier stages by their keys:

- at commit 820ab8f from the floorplan, because the floorplan still sized the core from the netlist and the new RTL gave a 226.80 × 151.20 µm core instead of the outline fixed at RTL freeze;
- at commit 102bf6c from the clock trees, because the scan enable's case value did not turn the scan inputs' hold checks off, so the functional hold pass repaired them too.

The flow files up to detailed routing are those of commit efd7d65. Detailed routing was first stopped unfinished, then run again to its end from the global-route database, and the ECO of commits 1c13a7f and 7e31eb4, the finishing stage, the views, a whole sign-off run and the own checks followed. Figures up to global routing are from the flow's own reports with estimated parasitics.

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
     - 2 h 21 min, with other work on the machine
   * - timing ECO (extraction, repair, route of 1,124 nets, splice)
     - about 30 min
   * - fill, extraction, GDS
     - 7 min
   * - four views and the sign-off run
     - 16 and 24 min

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

The route stage ran again from the global-route database at 12 threads, with the flow of efd7d65, while other work ran on the machine, so its time is an upper bound. It ended with no marker after five passes in 2 h 20 min 39 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14599.     (49 min 21 s)
   [INFO DRT-0199]   Number of violations = 1578.      (54 min 41 s)
   [INFO DRT-0199]   Number of violations = 933.       (22 min 58 s)
   [INFO DRT-0199]   Number of violations = 14.        (11 min 17 s)
   [INFO DRT-0199]   Number of violations = 0.         (2 min 19 s)
   [INFO DRT-0267] cpu time = 19:54:09, elapsed time = 02:20:39, memory = 21730.78 (MB), peak = 25040.47 (MB)

The first pass left the same 14,599 markers as the stopped attempt, so the route repeats at a fixed thread count. The classes are the same as rt-03's: end-of-line keep-outs, rechecks and shorts on M2 make up 8,535 of them and M3 the next 3,243. They are most likely pin-access markers of dense cell rows, since M2 takes every pin's first hop, but that was reasoned, not measured: the first pass writes no marker report, so their places were not read, and no placement change was made for them.

Timing ECO
----------

The ECO ran with the stage files of commit 1c13a7f (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/clock_skew.tcl``, ``flow/eco_route.py``) and the Makefile of 9ed2ac8, on top of the route above. A first attempt with the files of 9ed2ac8 was stopped when its route stuck at 13 markers (runs/dr-02.rst).

.. code-block:: text

   worst slack max -11.4        tns max -11.8          worst slack min -2.5     (extracted, before the ECO)
   core_clk round 1: registers 206.7 to 274.9 ps, skew 68.2 ps, target 70.0 ps
   [INFO RSZ-0037] Found 149 long wires.
   [INFO RSZ-0038] Inserted 150 buffers in 149 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
       final |  0 |  1 |  0 |  0 |  1 | +0.0% |  8.325 | ... |  0 | u_sample_window.buffer\[520\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 101 hold buffers.
   1 cells changed master, 503 nets changed
   503 changed nets and 251 new or moved cells
   held 62121 nets as 1027660 fixed shapes in 21 s, 621 nets over new or moved cells released, 1124 nets to route
   first route in 1503 s
   0 router markers after the first route

With extracted parasitics the routed design read -11.4 ps of setup and -2.5 ps of hold, and a ``core_clk`` skew of 68.2 ps at SS, already inside the 70 ps target, so the skew repair swapped nothing. Buffering the 149 wires over 130 µm left three setup misses, which one Vt swap and one pin swap repaired, and hold took 101 buffers. The route of the 1,124 nets took 25 min and left no marker (1,973, 186, 104, 8, 5, 5 and 0 in seven passes).

The router had taken the wires off every net that it held, so the finished database first extracted only 34,632 wires and read +83.0 ps of setup. The splice and assembly steps of commit 7e31eb4 were then run by hand on the DEF of that route's database, with the same edited DEF and the list of the 1,124 routed nets, and the route was not repeated. The eco key was brought up to date afterwards, so make took the database as built by commit 7e31eb4's ECO. A rebuild by make runs the route again.

.. code-block:: text

   spliced 1124 routed nets into 63255 nets of the edited design
   63245 nets with wires, 0 expected ones without

Finished design
---------------

.. code-block:: text

   [INFO DPL-0001] Placed 449861 filler instances.
   [INFO RCX-0045] Extract 63253 nets, 392177 rsegs, 392177 caps, 691943 ccs
   slow max worst slack 7.1      slow min worst slack 19.3
   fast max worst slack 302.6    fast min worst slack 4.7

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` then built the views (the four models of the Makefile of 9ed2ac8), ran the sign-off command and the own checks. The sign-off run took 24 min:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire19551/A 0.4263 ns (at most 0.32), wire19549/A 0.4157 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.01903 ns (at least 0), u_sample_window.symbol_parity$_SDFFE_PP0P_/QN to u_nco.take$_SDFF_PP0_/D; 2 of 16858 endpoints miss, by 0.02097 ns in all
   FAIL  drc          3 of 6 items passed
           fail rule/M2.S.6: 24 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 80 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm'
   OPEN  routing      5 of 13 items passed
           fail rules/Corner_Spacing/M2: 71, M3: 179, M4: 9; Lef58EolKeepOut/M4: 15, M5: 12; Lef58SpacingEndOfLine/M4: 3, M5: 2; Metal_Spacing/M5: 1
   SIGNOFF FAIL ppmd (not signed off): 24 passed; failed: drc; open: routing, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-03 sign-off
     - rt-04 sign-off
   * - setup, func, SS
     - -50.0 ps, 772 endpoints, TNS -13.6 ns
     - -19.0 ps, 2 endpoints, TNS -21.0 ps
   * - hold, FF
     - -13.0 ps, 10 endpoints
     - +4.4 ps
   * - core_clk latest and skew at SS (clock report)
     - 413.8 ps, 101.1 ps
     - 268.7 ps, 66.1 ps
   * - slew over 320 ps
     - 2 pins
     - 3 pins
   * - router markers
     - 2
     - 292
   * - judged DRC markers
     - 0
     - 108
   * - IR drop, worse rail
     - 2.03%
     - 2.02%
   * - power over the workload at TT (estimate)
     - 95.0 mW
     - 94.5 mW

Every router marker lies between a net that the ECO kept and one that it routed again (checked against the list of the 1,124 routed nets), and the DRC markers sit at the same places (for example M4 at 160.87, 65.58 µm). The router held the kept wires as special nets and does not apply corner spacing and end-of-line rules between a routed wire and a special net's shapes, so it saw none of them. The three slew pins are repair buffers for wires over 130 µm: each lies at x ≈ 47 µm beside the pulse-store macros, 160 µm from its driver at the east end of the macro row, because legalization found no site for it under the macros. The setup miss is a path of the sample window into the NCO through a 22.6 fF net; the flow's own extracted report of the finished design read +7.1 ps, and the gap to the sign-off's figure was not looked into.

The own checks all passed: the scan shift simulation through all 13 chains, the four-state simulation of the RTL and of the final netlist, the clock-tree and Gray report (core_clk 268.7 ps and 66.1 ps at SS), the floorplan and scan check, and the SLVT share (23.2%, 14,436 of 62,283 cells).

The views and reports of the present flow (commit ca032ee) were also built from rt-04's final database in a separate clone, with the finished files linked in: the six models, the abstract and both netlists passed ``check-views``, and the clock-tree and Gray reports passed every limit (core_clk 268.7 ps and 66.1 ps at SS, 176.7 ps and 46.9 ps at FF, Gray bits within 141.5 ps). The first ``check-views`` failed all 13 ``scan_out`` ports in the functional models, where ``scan_mode`` holds them at 0, and the check was corrected in ca032ee.

Not run
-------

- ``make signoff`` was not run from an empty build folder at the present flow. rt-04's stages took about 6 hours in all, with other work sharing the machine during detailed routing and the ECO.
- The route of the ECO of commit 7e31eb4 was not repeated. Its splice and assembly ran by hand on the output of 1c13a7f's route (see Timing ECO).
- The views were not released, so sign-off's ``rebuilt`` check had nothing to compare.
