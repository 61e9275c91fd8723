Integration notes
=================

``ppmd`` is a flat ASAP7 hard block of 236.52 × 157.68 µm, and the chip carries one copy for each wavelength channel. You place it with its west edge against the SerDes PHY and its east edge toward the decoder. Clocks, resets, the register port and the scan pins are on the south edge, and the eight SRAM macros fill the north edge. Signal pins are on M4 and M5, and the supply pins are the M8 and M9 straps of the block's mesh. What the block does at its ports and registers is specified in :doc:`interface`, and the design in :doc:`plan`. Release 1.0 of the block is signed off (see `Sign-off`_). Release 1.1, with a smaller outline and two RTL fixes, is built and signed off in run rt-12, and `Changes in release 1.1`_ lists what it changes for you.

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
     - ``sm_valid`` is low from the first ``core_clk`` edge after ``core_rst_n`` falls, and through the first cycle after the reset ends. A symbol offered with ``sm_ready`` high at that first edge is taken. Lane words are ignored. A register request made during the reset is acknowledged after the core leaves it, and an acknowledge already raised completes with its read data.
   * - ``laneN_rst_n``
     - lane N's write side and the core side of its elastic buffer
     - Deskew loses lock on all four lanes (counted in ``LOCK_LOSS_COUNT``) and the pipeline is flushed. The timing loop keeps its state until samples return and then acquires again. The other lanes keep running.
   * - ``hk_rst_n``
     - the hk side of the register port, and through a synchronizer the core-side acknowledge and held read data
     - ``reg_ack`` falls at the first ``hk_clk`` edge after ``hk_rst_n`` falls, and requests are ignored until the reset ends. The core keeps running, and the registers keep their values. An access in progress is abandoned, and a write in it may or may not have been done.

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

The register port is a four-phase request and acknowledge handshake on ``hk_clk``, with an 8-bit word address and 32-bit data. You drive ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, then raise ``reg_req``, and you hold them all while ``reg_req`` is high. After a read, ``reg_rdata`` is valid while ``reg_ack`` is high. You then lower ``reg_req``, the block lowers ``reg_ack``, and you can raise the next request in the cycle after you see ``reg_ack`` low. Bits 31 to 24 of ``reg_wdata`` are not read, because no register has a field there. The access time, the register map, the port's behaviour in each reset and the outcome where accesses meet are in :doc:`interface`.

Pins
----

Positions are in µm from the south-west corner of the die, as placed in run rt-04 and read again from the released abstract of rt-06, which has the same positions. The flow places the pins from the outline fixed at RTL freeze, so they do not move with the netlist. Each signal pin is a 0.24 µm by 0.024 µm shape on the die edge.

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

``VDD`` and ``VSS`` are pins on the straps of the block's M8 and M9 mesh, placed as below in rt-04 and in the released abstract of rt-06. The abstract blocks M1 to M7 over the whole die and leaves M8 and M9 open apart from the straps, so that the chip grid can reach them. The straps are 1.6 µm wide, and the positions give their lower or left edges.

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

The lengths are those of rt-06's finished netlist, 7,893 flip-flops in all, as its scan shift simulation traced and flushed them. The older RTL of rt-03 had 8,048.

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

The figures in this section are those of release 1.0 (commit c3a31f3): the released models in ``release/`` and the sign-off of run rt-06, whose flow key (1142311a5f38) and figures the release run repeated. The release run, ``make signoff`` from an empty build folder at the release commit, is recorded in ``runs/release-1.0.rst``. Each run has its record in ``runs/``.

Clock insertion
~~~~~~~~~~~~~~~

The timing models carry each clock's insertion as its shortest and longest clock tree path from the pin. The figures below are the rising-edge values of the released functional models, ``ppmd_func_ss.lib`` and ``ppmd_func_ff.lib``. They are nominal, without the 5% derate and without the BUFx4 that the SDC puts in front of each clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, shortest (ps)
     - SS, longest (ps)
     - FF, shortest (ps)
     - FF, longest (ps)
   * - ``core_clk``
     - 137.1
     - 239.7
     - 109.1
     - 165.3
   * - ``lane0_clk``
     - 109.9
     - 134.6
     - 78.4
     - 92.9
   * - ``lane1_clk``
     - 112.0
     - 157.7
     - 80.0
     - 116.7
   * - ``lane2_clk``
     - 117.9
     - 153.3
     - 85.2
     - 111.1
   * - ``lane3_clk``
     - 119.6
     - 163.5
     - 86.6
     - 121.4
   * - ``hk_clk``
     - 81.5
     - 94.0
     - 56.4
     - 64.5

The block's clock report adds the derate and the BUFx4. On rt-06's finished database it puts the ``core_clk`` registers at 229.8 to 274.9 ps at SS and 148.7 to 182.9 ps at FF, with 45.0 ps and 34.2 ps of skew, and the SRAM clock pins at 171.7 to 216.5 ps and 126.4 to 157.0 ps. The lane clocks reach at most 200.0 ps and 138.1 ps, with at most 42.9 ps and 34.9 ps of skew, and ``hk_clk`` reaches 117.4 ps and 76.2 ps, with 10.3 ps and 6.4 ps. Every domain is within its limits. Every Gray-pointer bit reaches its first synchronizer stage within 148.0 ps at SS and 72.2 ps at FF, and the bits of a pointer lie within 37.7 ps and 17.5 ps of each other. The full reports, with the limits beside each figure, are ``runs/release-1.0-clock-trees.txt`` and ``runs/release-1.0-gray.txt``.

Port arcs
~~~~~~~~~

The released functional models give these arcs, nominal and with a sharp input edge. Clock-to-output figures are at the smallest load of the tables (1.44 fF), and each figure is the worst of the rising and falling edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``laneN_data``, ``laneN_valid``
     - setup and hold to ``laneN_clk``, worst bit of the four lanes
     - 21.7 and 61.8
     - −17.3 and 60.6
   * - ``sm_data``
     - ``core_clk`` to output, over the bits
     - 311.4 to 389.0
     - 187.2 to 234.8
   * - ``sm_valid``
     - ``core_clk`` to output
     - 376.7
     - 229.0
   * - ``sm_ready``
     - setup and hold to ``core_clk``
     - 68.6 and 106.2
     - 11.2 and 89.3
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata[23:0]``
     - setup and hold to ``hk_clk``, worst bit
     - 104.8 and 21.7
     - 47.7 and 31.5
   * - ``reg_ack``, ``reg_rdata``
     - ``hk_clk`` to output, over the bits
     - 188.8 to 238.3
     - 112.9 to 134.7

Power and IR drop
~~~~~~~~~~~~~~~~~

In rt-06's sign-off the block drew 94.4 mW over the testbench's workload at TT, about 135 mA at 0.70 V. Of that, 74.6 mW is in the eight SRAM macros. Sign-off adds the specification's assumed 8 mW for each 256x128 macro and 5 mW for each 256x64 macro to the power of the macros' typical-only view. At that power the static drop was 1.83% (12.8 mV) on ``VDD`` and 2.50% (17.5 mV) on ``VSS``, against 3% per rail. Both the power and the drop rest on the typical-only macro view and are estimates. Because the drops add, the chip grid can drop at most 1.17% on ``VDD`` and 0.50% on ``VSS`` at the block's straps if the 3% is to hold from the chip's supply to the block's cells.

What the timing models leave out
--------------------------------

In both modes each lane input has setup and hold arcs to its lane clock, ``sm_ready`` and the register inputs to their clocks, and the outputs are timed from their clocks. ``reg_wdata[31:24]`` have no arc, because those bits are not read. In the functional models each reset has a single setup arc to its domain's clock. In the shift models a reset has setup arcs to all domains that it holds there: ``core_rst_n`` to ``core_clk`` and the four lane clocks, and each lane reset and ``hk_rst_n`` to the domain's clock and ``core_clk``. The models leave out the following:

- Derates and uncertainty. The arcs are nominal, so apply your own OCV and clock uncertainty. The block's sign-off used 5% on cells and nets and 10% on the SRAM macros. At SS the released model gives 239.7 ps of ``core_clk`` insertion, where the block's clock report of rt-06's database, with the derate and the BUFx4, gives 274.9 ps.
- The input driver and slew. The models are written without a driving cell and with a sharp edge at each input, so your driver is counted once, by your timer. Setup and hold are single values that do not change with input slew, so keep the slew at the block's inputs close to that of the BUFx4 that sign-off assumed.
- The port budgets of `Port timing`_. The models do not carry them, and the chip SDC sets them.
- Early clock to output. Each output has one clock-to-output table, taken from the late path. In rt-01 at SS, ``sm_data[0]`` left 352.9 ps (early) to 411.6 ps (late) after the ``core_clk`` edge at the pin, both derated, where that run's model gave 390.6 ps. A hold check at the receiver can therefore look about 20 ps better than it is. The early path has not been measured on rt-06, whose released model gives 355.8 ps for ``sm_data[0]``. Keep that margin at the receivers of the outputs, or time those paths flat with the block's netlist and SPEF.
- Internal timing. Paths inside the block, the Gray-pointer bounds and the other crossings are covered by the block's sign-off and not by the models.
- Reset recovery. The setup arc of each functional reset comes from the block's 1 ns bound, and there is no hold, recovery or removal arc. The resets are asynchronous, so bound the chip's reset wires with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` instead of timing them to a clock.
- ``scan_en`` and ``scan_mode``. Both are held by case analysis in both modes, so no model times them or covers scan capture.
- Electrical limits and power. There is no maximum transition or capacitance on the pins, no minimum pulse width or period on the clocks, and no leakage or switching power. The block's power is given under `Figures`_.
- The SRAM macros. The kit has a single typical view of each macro, with the same delays at all corners. No port path reaches a macro, but the block's timing through the macros at SS and FF is an estimate.

Changes in release 1.1
----------------------

Release 1.1 is built in run rt-12 (flow key ca14d5a75233), and its abstract and timing models are the files in ``release/``. Its sign-off ended ``SIGNOFF PASS`` (see `Sign-off`_). It puts the design into a smaller outline, filled to 52.5% instead of 48.7%, and adds two fixes to release 1.0's RTL. The constraints are those of release 1.0. The sections above describe release 1.0, and this section lists what changes for you. The outline, the signal pins and the supply straps were read from the floorplan and power-grid databases of rt-10, whose floorplan and power grid rt-12 builds again from the same inputs.

RTL fixes
~~~~~~~~~

In deskew search a lane now holds its marker for ``AM_PERIOD`` core cycles, at most 20, and then gives it up. Release 1.0 held the marker until the lane's elastic buffer read full. At marker periods of 16 to 19 words deskew could then fail to lock again after a lane reset or a late lane clock, and at 20 words a lane nearly 8 words behind the others could lock one period off and lose lock again and again. With a marker period of 20 words or more nothing changes for you, and the lanes can still be up to 8 words apart. Below 20 words the skew between lanes must be at most (``AM_PERIOD`` − 3) / 2 words, rounded down, as the lane input rules in :doc:`interface` state (6 words at a period of 16). Release 1.0's interface allowed 8 words at every period, which its deskew did not meet below 20 words.

The register port now loads its held read data at every core edge at which the acknowledge can rise. In release 1.0 a core reset asserted at the core edge that performed a read could raise ``reg_ack`` with the previous read's data on ``reg_rdata``. A read now returns the value of the register that was read, or is answered after the reset with its reset value, also when ``core_rst_n`` falls during the access. The handshake and the port timing are unchanged.

Outline
~~~~~~~

The die is 228.42 × 151.20 µm, and the core is 221.94 × 147.96 µm with its south-west corner at (3.24, 1.08). The west, east and north margins are unchanged. The south margin is 1.08 µm instead of 2.16 µm, so that the core's north edge, with which the macro row is flush, lies on the M4 track grid.

.. list-table::
   :header-rows: 1

   * - Outline
     - Release 1.0
     - Release 1.1
   * - Die
     - 236.52 × 157.68 µm (37,294.5 µm²)
     - 228.42 × 151.20 µm (34,537 µm²)
   * - Core
     - 230.04 × 153.36 µm
     - 221.94 × 147.96 µm
   * - Core edges
     - x 3.24 to 233.28, y 2.16 to 155.52
     - x 3.24 to 225.18, y 1.08 to 149.04

Pin positions
~~~~~~~~~~~~~

Every signal pin keeps its edge, layer and shape, and the pins of each group keep their order. The west and east pins are spread over the new core height. The south groups keep their widths and spacing scaled by 221.94 / 230.04, with one change of order. In release 1.0, ``core_clk`` and ``core_rst_n`` lay among the first pins of the register port. They are now a pair of their own, west of ``hk_clk`` and ``hk_rst_n``, and the register port starts east of both pairs. From west to east the south edge carries the lane clocks and resets, the scan pins, ``core_clk`` and ``core_rst_n``, ``hk_clk`` and ``hk_rst_n``, and the register port.

Positions are pin centres in µm from the south-west corner of the die, rounded to 0.1 µm.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Release 1.0
     - Release 1.1
   * - West
     - M4
     - ``lane0_data[0]`` to ``lane0_data[31]`` and ``lane0_valid``, then lanes 1, 2 and 3 in the same way, south to north
     - y 3.3 to 154.4 (lane 0 at y 3.3 to 39.4)
     - y 2.2 to 147.9 (lane 0 at y 2.2 to 37.0, lane 1 at 39.2 to 74.0, lane 2 at 76.1 to 110.9, lane 3 at 113.1 to 147.9)
   * - East
     - M4
     - ``sm_valid``, ``sm_ready``, ``sm_data[0]`` to ``sm_data[127]``, south to north
     - y 3.3 to 154.3
     - y 2.2 to 147.9
   * - South
     - M5
     - ``lane0_clk``, ``lane0_rst_n`` to ``lane3_clk``, ``lane3_rst_n``, west to east
     - x 5.0 to 17.5
     - x 5.0 to 17.0
   * - South
     - M5
     - ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs for chains 0 to 12
     - x 25.3 to 81.2
     - x 24.5 to 78.4
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``
     - x 114.3 and 116.3, among the register port pins
     - x 110.4 and 112.3
   * - South
     - M5
     - ``hk_clk``, ``hk_rst_n``
     - x 110.6 and 111.9
     - x 116.5 and 117.8
   * - South
     - M5
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[7]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - x 114.0 to 172.4
     - x 119.8 to 176.2
   * - North
     -
     - none (SRAM macro row)
     -
     -

Supply pins
~~~~~~~~~~~

The power grid is built by the same script as in release 1.0, so its M8 and M9 straps keep their width of 1.6 µm, their pitch of 21.6 µm and the 0.8 µm gap between each ``VSS`` strap and the ``VDD`` strap beside it. The grid is laid out from the core's south-west corner. The M9 straps therefore keep their x positions, and the M8 straps move 1.08 µm south with the core edge. The table gives the lower or left edges of the first and last strap of each set, as under `Supply`_, and the extent of the straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Release 1.0
     - Release 1.1
   * - M9, vertical
     - ``VSS``
     - 11 straps, x 7.84 to 223.84, y 2.15 to 155.53
     - 11 straps, x 7.84 to 223.84, y 1.07 to 149.05
   * - M9, vertical
     - ``VDD``
     - 11 straps, x 10.24 to 226.24, y 2.15 to 155.53
     - 10 straps, x 10.24 to 204.64, y 1.07 to 149.05
   * - M8, horizontal
     - ``VSS``
     - 7 straps, y 6.76 to 136.36, x 7.84 to 225.44
     - 7 straps, y 5.68 to 135.28, x 7.84 to 225.18
   * - M8, horizontal
     - ``VDD``
     - 7 straps, y 9.16 to 138.76, x 9.07 to 227.84
     - 7 straps, y 8.08 to 137.68, x 9.07 to 206.24

Release 1.0's ``VDD`` strap on M9 at x 226.24 µm no longer exists, because it lies east of the new core edge at x 225.18 µm. The ``VSS`` strap at x 223.84 µm crosses that edge and is kept. The ``VDD`` straps on M8 now end at the last ``VDD`` strap on M9, at x 206.24 µm, so the block has no ``VDD`` on M8 or M9 east of that line. Connect the chip grid to all 21 M9 straps, 10 of ``VDD`` and 11 of ``VSS``. Sign-off feeds each rail at its M9 straps, so ``VDD`` enters the block over 10 straps instead of 11.

The released abstract (``release/ppmd.lef``, 228.42 × 151.20 µm) holds these straps as its supply pins. ``VDD`` has 17 shapes, its 7 M8 and 10 M9 straps, and ``VSS`` has 18, its 7 M8 and 11 M9 straps, at the positions and extents of the table. As in release 1.0, the abstract blocks M1 to M7 over the whole die and leaves M8 and M9 open apart from the straps.

Timing and power
~~~~~~~~~~~~~~~~

The port budgets under `Port timing`_ are unchanged, because release 1.1 uses release 1.0's constraint files as they are, with the same clocks, uncertainties, driving cell and load. The clock trees are built with smaller buffers at the roots and under the lane clock gates, and the layout is new, so release 1.0's insertion delays, port arcs and power do not apply to release 1.1. Balance ``core_clk`` on the core spine again with the new insertion delays. Its longest path at SS is 27.3 ps longer than in release 1.0, and ``sm_data`` leaves up to 28.1 ps later.

The clock insertion is given in the same way as under `Clock insertion`_, as rising-edge values of release 1.1's functional models, nominal, in ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, shortest (ps)
     - SS, longest (ps)
     - FF, shortest (ps)
     - FF, longest (ps)
   * - ``core_clk``
     - 134.2
     - 267.0
     - 102.2
     - 196.2
   * - ``lane0_clk``
     - 105.8
     - 120.5
     - 70.3
     - 81.8
   * - ``lane1_clk``
     - 105.5
     - 122.9
     - 74.2
     - 86.4
   * - ``lane2_clk``
     - 107.2
     - 145.1
     - 76.9
     - 105.4
   * - ``lane3_clk``
     - 114.5
     - 159.8
     - 82.6
     - 116.4
   * - ``hk_clk``
     - 81.5
     - 90.3
     - 55.6
     - 61.5

The port arcs are given in the same way as under `Port arcs`_, from the same models.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``laneN_data``, ``laneN_valid``
     - setup and hold to ``laneN_clk``, worst bit of the four lanes
     - 22.0 and 35.3
     - −16.7 and 52.0
   * - ``sm_data``
     - ``core_clk`` to output, over the bits
     - 318.4 to 417.1
     - 194.5 to 244.7
   * - ``sm_valid``
     - ``core_clk`` to output
     - 364.6
     - 221.8
   * - ``sm_ready``
     - setup and hold to ``core_clk``
     - 44.4 and 130.5
     - 6.6 and 108.5
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata[23:0]``
     - setup and hold to ``hk_clk``, worst bit
     - 132.4 and 16.5
     - 57.8 and 24.5
   * - ``reg_ack``, ``reg_rdata``
     - ``hk_clk`` to output, over the bits
     - 184.4 to 228.1
     - 109.2 to 131.2

Power and drop come from rt-12's sign-off and are given as under `Power and IR drop`_, over the testbench's workload at TT with the specification's assumed macro power. They rest on the typical-only macro view and are estimates. Of the power, 74.7 mW is in the eight SRAM macros. The chip grid can drop at most 1.25% on ``VDD`` and 1.24% on ``VSS`` at the block's straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rt-06)
     - Release 1.1 (rt-12)
   * - Power at TT
     - 94.4 mW
     - 93.0 mW
   * - Static drop on ``VDD``
     - 1.83%
     - 1.75%
   * - Static drop on ``VSS``
     - 2.50%
     - 1.76%

Sign-off
--------

Release 1.0 is commit c3a31f3. Its release run, ``make signoff`` from an empty build folder at that commit, ended ``SIGNOFF PASS`` with 29 checks passed, and every own check of the project passed. It rebuilt the abstract and the six models in ``release/`` equal, and it read every figure of run rt-06 (``runs/rt-06.rst``), whose flow inputs are the same. ``signoff run signoff/ppmd.toml --release`` on its build ended ``SIGNOFF PASS`` with 30 checks passed (``runs/release-1.0.rst``). An earlier cut of the release, commit d34b2b7, is withdrawn, because its models listed one reset's arcs to several clocks in an order that changed from run to run. Its arcs and values are those of release 1.0.

Release 1.1's sign-off ran as ``make signoff SIGNOFF_FLAGS=--record`` on the build of run rt-12, with its views in ``release/`` (commit 64b430f). rt-12 was built by ``make gds`` and ``make views`` from an empty build folder, with every stage key equal to that commit's. The sign-off ended ``SIGNOFF PASS`` with 29 checks passed, ``rebuilt`` among them, so the views in ``release/`` equal the ones that the run built, and every own check of the project passed (``runs/rt-12.rst``). ``signoff run signoff/ppmd.toml --release`` on the same build, with the release bars and nothing open, ended ``SIGNOFF PASS`` with 30 checks passed. Release 1.1 is commit 4ee6ec4. Its release run, ``make signoff`` from an empty build folder at that commit, built the same databases as rt-12, rebuilt the views in ``release/`` equal and ended ``SIGNOFF PASS`` with 30 checks passed, and every own check passed (``runs/release-1.1.rst``). ``signoff run signoff/ppmd.toml --release`` on that build ended ``SIGNOFF PASS`` with 30 checks passed. The earlier candidate rt-10 had failed on the slew of two internal pins, at the end of long M2 wires in the strip north of the core, which the flow now keeps free of M2 and M3.

.. list-table::
   :header-rows: 1

   * - Item
     - rt-06, sign-off
     - rt-12, sign-off
     - Limit
   * - ``core_clk`` setup at SS
     - +10.16 ps, worst ``u_farrow1.v1[9]``
     - +5.71 ps, worst ``u_nco.basepoint[31]``
     - ≥ 0
   * - worst hold
     - +1.69 ps at FF, in both modes
     - +4.76 ps at FF, in both modes
     - ≥ 0
   * - ``core_clk`` insertion and skew
     - 274.9 ps and 45.0 ps at SS (34.2 ps skew at FF)
     - 302.8 ps and 59.6 ps at SS, 215.4 ps and 64.9 ps at FF, from the project's clock report. Worst skew of all clocks and corners in sign-off's ``clocks`` check 62.1 ps
     - 350 ps and 80 ps
   * - slew and capacitance
     - no pin over; worst 293.2 ps and 12.85 fF
     - no pin over; worst 299.5 ps and 15.09 fF
     - 320 ps and 23.04 fF
   * - routing
     - no router marker, short or open
     - no router marker, short or open
     - none
   * - DRC
     - no judged marker in the windows checked
     - no judged marker in the windows checked
     - none
   * - IR drop
     - 1.83% on ``VDD``, 2.50% on ``VSS``
     - 1.75% on ``VDD``, 1.76% on ``VSS``
     - 3%

The following are not covered by the block's sign-off:

- Scan capture is not constrained in any mode. Only the shift at 100 MHz is timed.
- Timing through the SRAM macros at SS and FF, and the block's power and IR drop, rest on the macros' typical-only view and are estimates.
- The DRC deck judged 77 of the die's 384 windows in rt-06, and 74 of 368 in rt-10 and rt-12.
- The block's drop was analysed with the block alone, fed at its M9 straps. The drop of the chip grid is left to the chip's analysis.
