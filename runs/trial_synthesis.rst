Trial synthesis and the slots-per-cycle setting
===============================================

The full RTL at ``SLOTS_PER_CYCLE`` = 4 was synthesized flat by the flow (``make synth`` with ``flow/config.mk``: slow corner, empty adder map, ``-noabc``, LVT, RVT and SLVT), first for placement run pl-01 and again for each later run, and once with ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0`` in a scratch folder, only to count cells per unit. The RTL of each run is the working tree after the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Area (µm², with macros)
     - Flip-flops
   * - flat, first synthesis (pl-01)
     - after 7c42369
     - 59,574
     - 15,733
     - 7,659
   * - hierarchical, per-unit count
     - after 0b8a411
     - 65,802
     - 16,800
     - 7,873
   * - flat, latest synthesis (pl-07)
     - after 1eba66b
     - 57,794
     - 15,762
     - 8,002

Cells per unit in the hierarchical run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - Farrow bank (8)
     - 20,026
     - 8,800
   * - Sample window
     - 12,092
     - 4,500
   * - Framer and slot assembly
     - 7,061
     - 3,000
   * - Lane receive (4)
     - 5,220
     - 7,600
   * - Tap estimator
     - 4,267
     - 2,000
   * - NCO
     - 2,741
     - 1,200
   * - Detector and loop filter
     - 3,659
     - 2,500
   * - Metric
     - 2,690
     - 2,500
   * - Symbol buffer, output stage and SRAM wrappers
     - 3,813
     - 2,000
   * - Equalizer and decision
     - 1,093
     - 2,000
   * - Registers and register port
     - 1,392
     - 3,000
   * - Deskew, reassembly, synchronizers, reset synchronizers
     - 1,603
     - 1,200

The Farrow bank, the window and the metric are 34,808 of the 65,802 hierarchical cells (52.9%). At 3 slots per cycle each shrinks by a quarter, which removes 13.2%, so the estimate at 3 is about 51,700 flat cells against the measured 59,574 at 4 in the first synthesis. This estimate scales measured counts and was not synthesized, because the setting of 3 is not built (see the specification, Size and the slots-per-cycle setting).

Both settings land above the plan's 50,000 placed instances once trees and repair are added, and 3 would land nearer. The block stays at 4 slots per cycle: the customer plans on 4, a setting of 3 gives one symbol every 20/3 cycles, and it needs the redesign that design review finding DR2 describes. The excess is listed as open in the README. The largest units are the Farrow bank, whose two multipliers per interpolator are mapped without ABC, and the window's 96-sample shift with its 8-way append, and those are where the cell count can come down.
