Integration notes
=================

``ppmd`` is a flat hard block with its own power grid on M8 and M9 and signal pins on M1 to M7. You place one copy per wavelength channel, with the lane pins facing the SerDes PHY and the soft-metric pins facing the decoder. This page lists what you need at chip level. The behaviour at the pins is in :doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Relation
   * - ``core_clk``
     - 1.0 GHz from the chip PLL
     - 100 MHz
     - asynchronous to all others
   * - ``lane0_clk`` to ``lane3_clk``
     - 500 MHz from the PHY clock recovery
     - 100 MHz
     - frequency locked to half of ``core_clk`` on average, phase free, asynchronous to each other
   * - ``hk_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to all others

The block's clock trees are built for at most 350 ps of insertion delay on ``core_clk`` and on each lane clock, so that you can balance ``core_clk`` with the decoder and the PHY on the core spine, and for at most 80 ps of skew inside every domain. The README gives the figures of the latest routed run, which do not yet meet both limits on ``core_clk``.

Resets
------

Each domain has its own active-low reset, which you may assert asynchronously and release at any time. The block releases each one through its own synchronizer. You can reset one domain alone, and :doc:`interface` states what the other domains see.

Port timing
-----------

All budgets are taken from the mean clock arrival at the block's port registers. The block's constraints assume that a BUFx4 drives every input, clocks included, and that every output carries 10 fF. The reset inputs are bounded to 1,000 ps into their synchronizers in the functional mode, and have a 3 ns input delay in the shift mode, where the tester drives them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``laneN_data``, ``laneN_valid``
     - ``laneN_clk``
     - 800 ps input delay (the PHY abuts the block)
   * - ``sm_data``, ``sm_valid``
     - ``core_clk``
     - 450 ps output delay
   * - ``sm_ready``
     - ``core_clk``
     - 500 ps input delay
   * - ``reg_*``
     - ``hk_clk``
     - 4.5 ns input and output delay

Pins
----

Lane pins are on the west edge, lane 0 southmost. The soft-metric pins and ``sm_ready`` are on the east edge. The register port, the clocks, the resets and the scan pins are on the south edge, with the lane clocks at the south-west corner, ``core_clk`` near the middle and ``hk_clk`` beside the register port.

Power
-----

The block's supply pins are the M9 straps of its mesh. Feed them from the chip grid along their length. The block's own static drop is part of the 3% budget per rail, so the chip grid above it has what is left.

Test
----

The block has 13 scan chains, each inside one clock domain: chains 0 to 7 on ``core_clk``, chains 8 to 11 on ``lane0_clk`` to ``lane3_clk``, and chain 12 on ``hk_clk``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The scan ports have 30% of their chain clock's period outside the block in both modes. The chains invert, because the scan flip-flop has only an inverted output. Hold ``scan_mode`` at 1 during test so that the reset inputs act directly, and ``scan_en`` at 1 to shift. Both must be 0 in functional mode.
