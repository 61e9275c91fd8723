Run ct-01: a planned core_clk tree on rt-03's placement
======================================================

ct-01 builds the clock trees of commit c99caec (``flow/cts.tcl`` and ``flow/clock_gates.tcl``) on rt-03's placed database, up to ``5_1_tree.odb`` (before legalization and repair), at 4 threads, and reads them with the project's clock report at the tree-stage targets (``CLOCK_INSERTION_LIMIT_PS=320 CLOCK_SKEW_LIMIT_PS=60``). The parasitics are estimated from placement, with M5's resistance on clock wires, so every figure is an estimate. The netlist is rt-03's (RTL of commit 350f1f2).

Cause
-----

rt-03 read 413.8 ps of core_clk insertion and 101.1 ps of skew at SS. The tree builder times each gated branch and delays the others to match the slowest, and several gates drove registers across the die. Reading rt-03's placed database, gate by gate, gave the spread of each gate's registers (half perimeter of their box):

.. code-block:: text

   u_symbol_buffer.u_write_data_gate.u_icg           128 sinks  218.1 x 84.0 um
   u_metric.gen_group[0].u_group_gate.u_icg           32 sinks  215.5 x 49.7 um
   u_metric.gen_group[1..3].u_group_gate.u_icg        32 sinks  about 216 x 16 to 25 um
   u_symbol_buffer.bank1.u_read_gate.u_icg           128 sinks  106.8 x 67.2 um
   u_tap_estimator.u_sums_gate.u_icg                 155 sinks   95.8 x 72.4 um
   u_tap_estimator.gen_record[0..1].u_record_gate     74 sinks  about 105 x 25 um
   u_framer.u_energy_gate.u_icg                      400 sinks   80.5 x 27.0 um

Every gate was an ICGx1 RVT, whatever it drove.

Fix
---

- Before the tree, every gate whose registers spread over more than 45 µm is cloned, one gate per group, by halving the group across the longer side of its box until it fits. Each clone sits at the centre of its registers. 21 gates became 98.
- Every gate is sized to its registers in SLVT: 77 ICGx2, 110 ICGx3 and 21 ICGx4.
- The branch-delay buffers after the gates and the loop that upsized clock buffers with more than 50 ps of slew are gone.
- The first tree with cloned gates had 56 registers in the north-east corner at 290 to 301 ps, 45 ps after the bulk of core_clk (240 to 270 ps). Their leaf buffers hung 94 µm from ``clkbuf_4_15__f_core_clk_regs``, which the builder had placed south of the macro row because its branch point fell on a macro. A low clock buffer (one that drives registers or leaf buffers) that lies more than 25 µm from every load is now moved to the centre of its loads, unless that is on a macro. Five buffers moved, that one to (216.8, 122.7).
- Each SRAM clock buffer is fed from the ungated tree at the tap whose timed arrival brings the macro nearest a target 30 ps ahead of the mean register, instead of three levels above the nearest register leaf. The choice runs twice, the second time with each buffer's delay taken from the first.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree stage, SS unless named
     - rt-02/rt-03 tree (``5_cts.odb``)
     - cloned and sized gates (``5_1_tree.odb``)
     - and re-centred buffers
     - and planned SRAM clocks
   * - core_clk latest register
     - 357.4
     - 301.3
     - 288.2
     - 278.8
   * - core_clk mean register
     - 305.0
     - 255.6
     - 255.5
     - 250.4
   * - core_clk skew, SS
     - 89.6
     - 73.9
     - 60.8
     - 58.1
   * - core_clk skew, FF
     - 77.6
     - 59.5
     - 44.6
     - 43.8
   * - SRAM clock pins
     - up to 355.4
     - 224.5 to 292.1
     - 224.5 to 292.1
     - 204.9 to 228.5
   * - lanes, largest insertion
     - 226.0
     - 197.7
     - 196.5
     - 203.0
   * - lanes, largest skew
     - 32.1
     - 18.8
     - 17.6
     - 23.3

.. code-block:: text

   core_clk registers at 245.4 ps mean at SS, SRAM clock target 215.4 ps   (no derate)
   pass 1: u_symbol_buffer.bank0.u_sram/clk by sram_clock_buffer_0 from clknet_0_core_clk_regs at 215.8 ps
   pass 1: u_symbol_buffer.bank3.u_sram/clk by sram_clock_buffer_3 from clknet_2_3_0_core_clk at 228.5 ps
   pass 1: u_tap_estimator.store2.u_sram/clk by sram_clock_buffer_6 from delaynet_39_core_clk at 204.9 ps
   core_clk SS earliest 220.7 u_reg_port.read_data_held[15]   latest 278.8 u_symbol_buffer.bank3.read_pending

The planned tree meets the tree-stage targets of 320 ps and 60 ps in every domain. The first column is the previous tree after its own legalization, upsizing and branch delays, the others are before legalization, so the comparison is close but not exact. The full tree stage on this netlist runs in the flow check of the next run.

Not yet measured
----------------

- The timing after the tree. Before repair, setup read -178.9 ps (rt-03's tree stage: -98.5 ps). The worst path ran from the core reset synchronizer through an INVx1 of 244 ps that drove the enables of the new clones across the die. The tree stage now repairs slew and capacitance on those nets right after cloning, ahead of the tree.
- The routed effect: the tree has not been routed.
- The earliest registers (the register port's held read data, 220.7 ps) sit behind their own gate and set the low end of the skew. They are crossing registers, so their early clock costs no functional path.
