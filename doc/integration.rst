Integration notes
=================

``ppmd`` is a flat ASAP7 hard block of 236.52 × 157.68 µm, and the chip carries one copy for each wavelength channel. You place it with its west edge against the SerDes PHY and its east edge toward the decoder. Clocks, resets, the register port and the scan pins are on the south edge, and the eight SRAM macros fill the north edge. Signal pins are on M4 and M5, and the supply pins are the M8 and M9 straps of the block's mesh. What the block does at its ports and registers is specified in :doc:`interface`, and the design in :doc:`plan`. The block is not signed off yet (see `Not signed off`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Source and relation
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - chip PLL, asynchronous to the other five
   * - ``lane0_clk`` to ``lane3_clk``
     - 500 MHz
     - 100 MHz
     - PHY clock recovery, at half the ``core_clk`` frequency on average, phase free, asynchronous to each other and to the core
   * - ``hk_clk``
     - 100 MHz
     - 100 MHz
     - housekeeping, asynchronous to the other five

You balance ``core_clk`` with the decoder and the PHY on the core spine, using the insertion delays under `Figures`_. The block's trees are held to at most 350 ps of insertion on ``core_clk`` and on each lane clock, and to at most 80 ps of skew in every domain.

Resets
------

Each domain has an active-low reset input of its own. You can assert it at any time, without regard to its clock, and release it at any time. A reset synchronizer in the domain asserts the reset at once and releases it on the second rising edge of the domain's clock after the input rises. The logic behind it resets synchronously, so a reset takes effect only while the domain's clock runs. A lane reset applied while the lane clock is stopped takes effect when the clock runs again, and the lane's elastic buffer then restarts empty on both sides. Hold each reset for at least as long as the testbench does, which is 20 cycles of ``core_clk`` or of a lane clock and 6 cycles of ``hk_clk``. At power-on the testbench holds all six resets for 200 ns with the clocks running.

No order is required between the six resets, and at power-on you can release them together or in any order. Lane words are taken only after both the lane's reset and ``core_rst_n`` have ended and the lane's elastic buffer has restarted, which takes a few lane and core cycles. A lane whose clock is stopped stays out of deskew until its clock runs again. Each reset can also be applied alone, with this effect:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - The rest of the block
   * - ``core_rst_n``
     - all core registers, the counters and the register file included, and the write side of all four elastic buffers
     - ``sm_valid`` is low during the reset and in the first cycle after it. Lane words are ignored. A register request made during the reset is acknowledged after the core leaves it, and an acknowledge already raised completes with its read data.
   * - ``laneN_rst_n``
     - lane N's write side and the core side of its elastic buffer
     - Deskew loses lock on all four lanes (counted in ``LOCK_LOSS_COUNT``) and the pipeline is flushed. The timing loop keeps its state until samples return and then acquires again. The other lanes keep running.
   * - ``hk_rst_n``
     - the hk side of the register port, and through a synchronizer the core-side acknowledge and held read data
     - ``reg_ack`` is low and requests are ignored. The core keeps running, and the registers keep their values. An access in progress is abandoned, and a write in it may or may not have been done.

Port timing
-----------

Sign-off timed the ports against the budgets below. Each budget is the delay outside the block, counted from the mean arrival of the clock at the block's registers and not from the clock pin. The minimum delays are 0 ps, so the block holds its inputs against a change at that mean arrival, and its outputs do not change before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``laneN_data``, ``laneN_valid``
     - ``laneN_clk``
     - 800 ps input delay (the PHY abuts the block)
     - as functional
   * - ``sm_data``, ``sm_valid``
     - ``core_clk``
     - 450 ps output delay
     - as functional
   * - ``sm_ready``
     - ``core_clk``
     - 500 ps input delay
     - as functional
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``hk_clk``
     - 4.5 ns input delay
     - as functional
   * - ``reg_ack``, ``reg_rdata``
     - ``hk_clk``
     - 4.5 ns output delay
     - as functional
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 30% of the period (300 ps on ``core_clk``, 600 ps on a lane clock, 3 ns on ``hk_clk``)
     - 3 ns
   * - ``*_rst_n``
     - the reset's domain
     - at most 1 ns from the pin to its synchronizer, no hold check
     - 3 ns input delay, then at most 2 ns inside the block to the registers, no hold check
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1

All inputs, the clocks included, were driven by a ``BUFx4_ASAP7_75t_L``, and each output carried 10 fF. These stand for an abutting block: a mid-size buffer on the driving side, and two or three gate inputs with up to 40 µm of wire on the receiving side. Sign-off also applied 5% OCV on cells and nets (10% on the SRAM macros, which have a typical view only), a setup uncertainty of 30 ps on ``core_clk``, 60 ps on the lane clocks and 300 ps on ``hk_clk``, and a hold uncertainty of 10 ps on all clocks. A weaker driver or a much larger load lies outside what sign-off checked.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``hk_clk``, with an 8-bit word address and 32-bit data. You drive ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, then raise ``reg_req``, and you hold them all while ``reg_req`` is high. After a read, ``reg_rdata`` is valid while ``reg_ack`` is high. You then lower ``reg_req``, the block lowers ``reg_ack``, and you can raise the next request in the cycle after you see ``reg_ack`` low. An access takes 3 to 5 ``hk_clk`` cycles from request to acknowledge while the core is out of reset. Bits 31 to 24 of ``reg_wdata`` are not read, because no register has a field there. The register map, the port's behaviour in each reset and the outcome where accesses meet are in :doc:`interface`.

Pins
----

Positions are in µm from the south-west corner of the die, as placed in run rt-04. The flow places the pins from the outline fixed at RTL freeze, so they do not move with the netlist. Each signal pin is a 0.24 µm by 0.024 µm shape on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Position
   * - West
     - M4
     - ``lane0_data[0]`` to ``lane0_data[31]`` and ``lane0_valid``, then lanes 1, 2 and 3 in the same way, south to north
     - y 3.3 to 154.4, a quarter of the core height for each lane (lane 0 at y 3.3 to 39.4)
   * - East
     - M4
     - ``sm_valid``, ``sm_ready``, ``sm_data[0]`` to ``sm_data[127]``, south to north
     - y 3.3 to 154.3
   * - South
     - M5
     - ``lane0_clk``, ``lane0_rst_n`` to ``lane3_clk``, ``lane3_rst_n``, west to east
     - x 5.0 to 17.5
   * - South
     - M5
     - ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs for chains 0 to 12
     - x 25.3 to 81.2
   * - South
     - M5
     - ``hk_clk``, ``hk_rst_n``
     - x 110.6 and 111.9
   * - South
     - M5
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[7]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, with ``core_clk`` and ``core_rst_n`` among the first of them
     - x 114.0 to 172.4, ``core_clk`` at 114.3 and ``core_rst_n`` at 116.3
   * - North
     -
     - none (SRAM macro row)
     -

Supply
------

``VDD`` and ``VSS`` are pins on the straps of the block's M8 and M9 mesh, placed as below in rt-04. The abstract blocks M1 to M7 over the whole die and leaves M8 and M9 open apart from the straps, so that the chip grid can reach them. The straps are 1.6 µm wide, and the positions give their lower or left edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps per net
     - Direction and extent
     - ``VSS`` straps
     - ``VDD`` straps
   * - M9
     - 11
     - vertical, y 2.15 to 155.53
     - x from 7.84, every 21.6 µm
     - x from 10.24, every 21.6 µm
   * - M8
     - 7
     - horizontal, x 7.84 to 225.44 (``VSS``) and 9.07 to 227.84 (``VDD``)
     - y from 6.76, every 21.6 µm
     - y from 9.16, every 21.6 µm

Connect the chip grid to all 22 M9 straps. Sign-off computed the block's static drop with the supply entering over the M9 straps. The M8 straps are pins in the abstract too, but a feed through M8 alone has not been analysed. The drops of the chip grid and of the block add, so the block's drop under `Figures`_ comes out of the 3% per rail.

Test
----

The block has 13 scan chains, each inside one clock domain, so no lockup latch is needed. All flip-flops except the 12 reset synchronizer stages are on a chain. The scan flip-flop has only an inverted output, so each flip-flop inverts, and a chain of odd length delivers the shifted pattern inverted at its ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops
     - Input
     - Output
     - Pattern at the output
   * - 0 to 7
     - ``core_clk``
     - 693 each
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
     - inverted
   * - 8 to 11
     - ``lane0_clk`` to ``lane3_clk`` (chain 8 + N on ``laneN_clk``)
     - 570 each
     - ``scan_in[8]`` to ``scan_in[11]``
     - ``scan_out[8]`` to ``scan_out[11]``
     - unchanged
   * - 12
     - ``hk_clk``
     - 69
     - ``scan_in[12]``
     - ``scan_out[12]``
     - inverted

The lengths are those of rt-04's clock tree database, 7,893 flip-flops in all, as the scan shift simulation of run sc-01 traced and flushed them. The older RTL of rt-03 had 8,048.

Drive the test pins as follows:

- In functional operation, hold ``scan_en`` and ``scan_mode`` at 0. The ``scan_out`` ports are gated by ``scan_mode`` and then read 0.
- To shift, hold both at 1 and run all six clocks at 100 MHz. ``scan_en`` selects the scan inputs of the flip-flops and opens the test enable of the clock gates, so the gated clocks run. ``scan_mode`` passes each reset pin straight through its synchronizer, so the tester drives the resets directly. Release all six resets before you start to shift and keep them released.
- Neither mode times a change of ``scan_en`` or ``scan_mode``, and no capture mode is constrained. Change them only where no clock edge can catch them in transit, for example with the clocks stopped.

Hand-off views
--------------

``make views`` builds the views from the final database (``build/ppmd/6_final.odb``) into ``build/ppmd/views/``. The abstract, both netlists and the models begin with a line that names the script that wrote the file and the flow key of its run, which is the hash of all inputs of the flow.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built by
   * - Layout
     - ``ppmd.gds``
     - the flow's merge step with the platform's layer map. The SRAM cells are empty, because the kit has no layout for them.
   * - Abstract
     - ``ppmd.lef``
     - ``flow/abstract.tcl``, with the supply pins on the M8 and M9 straps and M1 to M7 blocked over the whole die
   * - Netlist for simulation
     - ``ppmd.v``
     - ``flow/abstract.tcl``, without taps, fill and decap cells
   * - Netlist for LVS
     - ``ppmd_lvs.v``
     - ``flow/abstract.tcl``, with taps, fill and the supply connections
   * - Parasitics
     - ``ppmd_ss.spef``, ``ppmd_tt.spef``, ``ppmd_ff.spef``
     - copies of the finishing stage's OpenRCX extraction. The kit's extraction rules have one corner, so the three files are the same extraction.
   * - Constraints
     - ``ppmd_func.sdc``, ``ppmd_shift.sdc``
     - copies of ``constraints/``
   * - Timing models
     - ``ppmd_func_ss.lib`` to ``ppmd_shift_ff.lib``, one for each mode at SS, TT and FF
     - ``flow/views.tcl``, a separate OpenROAD run for each model with one corner loaded, the extracted parasitics, and the mode's SDC without its ``set_driving_cell`` line

The corners are SS (0.63 V, 100 °C), TT (0.70 V, 25 °C) and FF (0.77 V, 0 °C). ``make check-views`` checks the pin sides, the supply pins, the obstructions, the clock insertion arcs and the arcs of each port. ``make release-views`` then copies the abstract and the six models into ``release/``, and that folder is what you take from the repository. Sign-off compares the files in ``release/`` with the views it has just built, so released views always belong to the run that was signed off. The GDS, the netlists, the SPEF and the SDC files are not committed, and are handed over from ``build/ppmd/views/``.

The two SDC files are the block's own sign-off constraints and are not meant to be read at chip level. They source ``/opt/signoff/sdc.tcl``, which comes with the sign-off command. Its ``at_mean_arrival`` makes a register clock pin inside the block the reference of each port budget once the clock tree is built (``::clock_tree_built`` set to 1), and the files also name internal cells such as the first stages of the Gray synchronizers. They can therefore only be read on the block's netlist and SPEF, on a machine that has that file. At chip level, set the port budgets and the reset bounds in the chip SDC.

Figures
-------

The figures in this section come from the runs named with them, and will be replaced by those of the release run. Each run has its record in ``runs/``.

Clock insertion
~~~~~~~~~~~~~~~

The timing models carry each clock's insertion as its shortest and longest clock tree path from the pin. The figures below are those of the functional models that ``flow/views.tcl`` wrote from the finished database of run rt-04 (RTL 4bcb916). They are nominal, without the 5% derate and without the BUFx4 that the SDC puts in front of each clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, shortest (ps)
     - SS, longest (ps)
     - FF, shortest (ps)
     - FF, longest (ps)
   * - ``core_clk``
     - 132.7
     - 246.5
     - 104.0
     - 165.5
   * - ``lane0_clk``
     - 107.8
     - 140.8
     - 75.5
     - 90.6
   * - ``lane1_clk``
     - 109.3
     - 157.2
     - 76.7
     - 107.2
   * - ``lane2_clk``
     - 114.4
     - 162.0
     - 81.3
     - 111.1
   * - ``lane3_clk``
     - 117.2
     - 171.1
     - 83.7
     - 119.9
   * - ``hk_clk``
     - 79.7
     - 97.5
     - 54.2
     - 61.7

The block's clock report adds the derate and the BUFx4. On the same database of rt-04 it puts the latest ``core_clk`` register at 268.7 ps at SS and 176.7 ps at FF, with 66.1 ps and 46.9 ps of skew, and the SRAM clock pins at most 204.9 ps and 149.8 ps. The lane clocks reach at most 193.1 ps and 130.5 ps, with at most 36.6 ps and 28.4 ps of skew, and ``hk_clk`` reaches 114.6 ps and 73.2 ps, with 9.3 ps and 5.7 ps. Every domain is within its limits. Every Gray-pointer bit reaches its first synchronizer stage within 141.5 ps at SS and 69.5 ps at FF, and the bits of a pointer lie within 37.4 ps and 17.2 ps of each other.

Port arcs
~~~~~~~~~

The functional models of rt-04 give these arcs, nominal and with a sharp input edge. Clock-to-output figures are at the smallest load of the tables (1.44 fF), and each figure is the worst of the rising and falling edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``laneN_data``, ``laneN_valid``
     - setup and hold to ``laneN_clk``, worst bit
     - 27.1 and 48.0
     - −14.0 and 56.8
   * - ``sm_data``
     - ``core_clk`` to output, over the bits
     - 283.3 to 360.4
     - 173.0 to 211.9
   * - ``sm_valid``
     - ``core_clk`` to output
     - 349.8
     - 214.2
   * - ``sm_ready``
     - setup and hold to ``core_clk``
     - 72.9 and 101.0
     - 13.1 and 89.9
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata[23:0]``
     - setup and hold to ``hk_clk``, worst bit
     - 103.3 and 19.0
     - 47.8 and 27.5
   * - ``reg_ack``, ``reg_rdata``
     - ``hk_clk`` to output, over the bits
     - 186.1 to 229.6
     - 109.8 to 129.0

Power and IR drop
~~~~~~~~~~~~~~~~~

In rt-04's sign-off the block drew 94.5 mW over the testbench's workload at TT, about 135 mA at 0.70 V. Of that, 74.7 mW is in the eight SRAM macros. Sign-off adds the specification's assumed 8 mW for each 256x128 macro and 5 mW for each 256x64 macro to the power of the macros' typical-only view. At that power the static drop was 1.83% on ``VDD`` and 2.02% on ``VSS``, against 3% per rail. Both the power and the drop rest on the typical-only macro view and are estimates. Because the drops add, the chip grid can drop at most 1.17% on ``VDD`` and 0.98% on ``VSS`` at the block's straps if the 3% is to hold from the chip's supply to the block's cells.

What the timing models leave out
--------------------------------

In both modes each lane input has setup and hold arcs to its lane clock, ``sm_ready`` and the register inputs to their clocks, and the outputs are timed from their clocks. ``reg_wdata[31:24]`` have no arc, because those bits are not read. In the functional models each reset has a single setup arc to its domain's clock. In the shift models a reset has setup arcs to all domains that it holds there: ``core_rst_n`` to ``core_clk`` and the four lane clocks, and each lane reset and ``hk_rst_n`` to the domain's clock and ``core_clk``. The models leave out the following:

- Derates and uncertainty. The arcs are nominal, so apply your own OCV and clock uncertainty. The block's sign-off used 5% on cells and nets and 10% on the SRAM macros. At SS the model of rt-04 gives 246.5 ps of ``core_clk`` insertion, where the block's clock report of the same database, with the derate and the BUFx4, gives 268.7 ps.
- The input driver and slew. The models are written without a driving cell and with a sharp edge at each input, so your driver is counted once, by your timer. Setup and hold are single values that do not change with input slew, so keep the slew at the block's inputs close to that of the BUFx4 that sign-off assumed.
- The port budgets of `Port timing`_. The models do not carry them, and the chip SDC sets them.
- Early clock to output. Each output has one clock-to-output table, taken from the late path. In rt-01 at SS, ``sm_data[0]`` left 352.9 ps (early) to 411.6 ps (late) after the ``core_clk`` edge at the pin, both derated, where that run's model gave 390.6 ps. A hold check at the receiver can therefore look about 20 ps better than it is. The early path has not been measured on rt-04, whose model gives 335.1 ps. Keep that margin at the receivers of the outputs, or time those paths flat with the block's netlist and SPEF.
- Internal timing. Paths inside the block, the Gray-pointer bounds and the other crossings are covered by the block's sign-off and not by the models.
- Reset recovery. The setup arc of each functional reset comes from the block's 1 ns bound, and there is no hold, recovery or removal arc. The resets are asynchronous, so bound the chip's reset wires with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` instead of timing them to a clock.
- ``scan_en`` and ``scan_mode``. Both are held by case analysis in both modes, so no model times them or covers scan capture.
- Electrical limits and power. There is no maximum transition or capacitance on the pins, no minimum pulse width or period on the clocks, and no leakage or switching power. The block's power is given under `Figures`_.
- The SRAM macros. The kit has a single typical view of each macro, with the same delays at all corners. No port path reaches a macro, but the block's timing through the macros at SS and FF is an estimate.

Not signed off
--------------

The block is not signed off, and the release run has not been made. The last sign-off run, rt-04 (RTL 4bcb916, routed, repaired by the timing ECO and finished), ended ``SIGNOFF FAIL`` with 24 checks passed, the DRC check failed, and routing, slack and electrical open. The open checks have entries in ``signoff/pending``, and the DRC check has none. Hold is met in every mode and corner, and the clock trees meet their limits (see `Figures`_).

.. list-table::
   :header-rows: 1

   * - Item
     - rt-04, sign-off run
     - rt-03, previous sign-off run
   * - ``core_clk`` setup at SS
     - −19.0 ps on 2 of 16,858 endpoints, −21.0 ps in all, worst ``u_sample_window.symbol_parity`` to ``u_nco.take``
     - −50.0 ps on 772 of 17,091 endpoints, TNS −13.6 ns
   * - worst hold
     - +4.4 ps at FF, in both modes
     - −13.0 ps at FF on 10 endpoints, in both modes
   * - ``core_clk`` insertion and skew at SS
     - 268.7 ps and 66.1 ps (46.9 ps skew at FF)
     - 413.8 ps and 101.1 ps (94.8 ps skew at FF)
   * - slew over 320 ps
     - 3 pins at every corner in both modes, worst ``wire19551/A`` (426.3 ps) and ``wire19549/A`` (415.7 ps) at SS and ``wire19689/A`` (399.6 ps) at TT. These are repair buffers that legalization placed 160 µm from their drivers, beside the pulse-store macros.
     - 2 pins at SS, in both modes
   * - routing
     - 292 router markers: corner spacing on M2, M3 and M4 (71, 179 and 9), end-of-line keep-out on M4 and M5 (15 and 12), end-of-line spacing on M4 and M5 (3 and 2) and one M5 spacing. Each lies between a wire that the ECO kept and one that it routed again.
     - 2 M4 spacing markers where the pulse-store macros abut
   * - DRC
     - 108 judged markers in the windows checked: M2.S.6 24, M3.S.6 80 and M4.S.2 4
     - no judged marker

The following are not covered by any sign-off of the block:

- ``release/`` holds no released abstract or models yet, so sign-off's comparison of released and built views cannot pass. The models quoted under `Figures`_ were built from rt-04's final database and have not been released.
- Scan capture is not constrained in any mode. Only the shift at 100 MHz is timed.
- Timing through the SRAM macros at SS and FF rests on their typical-only view.
- The DRC deck of rt-04's sign-off judged 77 of the die's 384 windows.
- The block's drop was analysed with the block alone, fed at its M9 straps. The drop of the chip grid is left to the chip's analysis.
