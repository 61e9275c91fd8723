Run pl-08: lane units fenced beside their pins
==============================================

The plan puts each lane unit beside its own pins on the west edge, lane 0 southmost. In pl-07 the four lane units lie in the west zone in lane order and keep their Gray pointers and synchronizers within 9 µm of each other, but they sit between y = 70 and 117 µm, north of the pins of lanes 0 and 1, because the sample window and the NCO fill the south of the west zone. pl-08 placed the same RTL with one inclusive region per lane, a quarter of the 45 µm west zone each, holding the 681 named cells of that lane unit.

.. code-block:: text

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0737249, HPWL increase: 46.491%.

.. list-table::
   :header-rows: 1

   * - Step
     - pl-07
     - pl-08
   * - ``core_clk`` WNS after global placement
     - −210.9 ps
     - −189.0 ps
   * - after the first setup repair
     - −145.3 ps
     - −184.4 ps
   * - cells resized and buffers inserted by that repair
     - 4,953 and 319
     - 2,210 and 6

Global placement diverged once with the regions, and the first setup repair then gained 34 ps instead of 87. The legalizer had not finished after 15 minutes, against about one minute in pl-07, and the run was stopped there. The regions were taken out of the placement stage again. The lane positions are held by the floorplan check instead, which requires each lane unit in the west zone, the lanes in order from the south, and each lane's pointers and first synchronizer stages within 20 µm of each other.
