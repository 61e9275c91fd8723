pl-13: room beside the lane pins at placement
==============================================

In release 1.0 the strip of the west zone beside the lane pins (x 0 to 30 µm, y 60 to 120 µm of the die) held the densest cells of the block: 58 to 61% after global placement, 69 to 74% after placement repair and 78 to 92% after the tree stage, and detailed routing's first pass left its markers in proportion to that density (dr-04). The release 1.1 outline has 11% less standard-cell floor, so the strip would fill further. The lane trees now take about half of their buffers out of it (runs/rt-08.rst), and placement keeps room there for what the tree stage and hold repair add.

All figures are the cell area of 10 µm tiles whose centres lie in the strip, from ``scripts/marker_map.py --zone 0 60 30 120`` on each database, on the release 1.1 outline and netlist of 23 December.

Trials
------

A global placement without timing (``global_placement -routability_driven -density 0.60``, 2 threads) with the lane capture registers held at their pins, then ``detailed_placement``, on the power-grid database of the release 1.1 outline. The blockage is a ``dbBlockage`` with a maximum density, destroyed before legalization.

.. code-block:: text

   blockage max density 55.0
   [INFO GPL-1014] Final placement area: 7757.56 (+0.00%)

.. list-table::
   :header-rows: 1

   * - Blockage
     - Strip after global placement, mean / densest
     - Strip after legalization, mean / densest
     - Legalized HPWL (µm)
   * - none
     - 51.7% / 62%
     - 51.8% / 62%
     - 243,769
   * - x 3.24 to 33.24 µm, y 40 to 125 µm, 55%
     - 28.4% / 42% (x 0 to 30, y 40 to 130)
     - not finished, stopped after 10 minutes
     - 
   * - x 3.24 to 33.24 µm, y 55 to 125 µm, 85%
     - 43.5% / 53%
     - 43.5% / 52%
     - 244,134
   * - x 3.24 to 48.24 µm (the whole west zone), y 55 to 125 µm, 80%
     - 41.6% / 49%
     - 41.6% / 49%
     - 242,648

Global placement honours the limit as a share of its own target density: at 55% the strip came out at about 55% of its density without the blockage. The legalizer treats the same blockage as a full placement blockage. With the blockage left in, legalization had not finished after ten minutes, so the flow destroys it between the two. With the narrow blockage at 85%, the tiles just east of it (x 30 to 40 µm) stayed at 55 to 56%, and the densest tile of the west zone after the flow's placement lay there (67%, read in the review of the release 1.1 outline). Widened to the whole west zone at 80%, the strip's densest tile fell to 49% and the west zone's to 52%, while the band under the macro row (x 50 to 200 µm, y 0 to 70 µm) read 57% against 58% without the blockage, so the cells did not pile up east of the zone.

In the flow's own placement stage (timing-driven, 12 threads), the narrow blockage at 85% gave:

.. list-table::
   :header-rows: 1

   * - Strip, densest tiles
     - Without blockage
     - 85%, x 3.24 to 33.24 µm
   * - after global placement
     - 62% (trial above)
     - 54%
   * - after placement repair and legalization
     - 75%
     - 64%
   * - after the tree stage
     - 
     - 71%
   * - setup at SS after placement
     - +0.51 ps
     - +0.53 ps

The flow takes the wide blockage at 80%. Its figures after each stage of the release 1.1 run are in runs/rt-08.rst.

Lane capture registers and the macro row
----------------------------------------

The 132 capture registers of the four lanes (``capture_data`` and ``capture_valid``) are held beside their pins through global placement (``flow/lane_inputs.tcl``), one per pin, 1 µm inside the core's west edge. None shares a row with another or lies on a tap. The rest of each lane unit does not follow them: lane 0's flip-flops lie between y 63 and 71 µm against its pins at y 2 to 37 µm, because the words are read by deskew and reassembly north of the window. Each lane 0 capture register therefore drives its 16 word registers over about 50 µm, in the 2 ns lane domain. No placement of this outline was run without the registers held, so their cost in timing is not measured. Both placements above held them and met setup at SS after placement.

Cells that global placement leaves over a macro, its channel or its halo are moved to the side of their nets before legalization (``flow/macro_row.tcl``). With one box for the whole macro row the move also took 290 cells out of three legal rows under the symbol buffer. With each macro's own box it moved 32 cells under the row, 32 west and 107 east.

Not run
-------

The wide blockage was tried only without timing-driven placement before the release 1.1 run. Holding more of each lane unit than the capture registers was not tried again after pl-08.
