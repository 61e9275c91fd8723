dr-04: markers of the first detailed-routing pass
=================================================

The router leaves about 14,600 markers after its first pass in every full run since rt-05, and takes seven passes and 35 minutes to clear them. dr-04 reads them by class and by place. ``scripts/drt_first_pass.tcl`` runs the flow's ``detailed_route`` on a global-routed database and stops after the first pass (``-droute_end_iter 0``), writing the markers. ``scripts/marker_map.py`` counts them by class and layer, by 10 µm tile with the cell area and signal pins of each tile, and by the unit of the nearest named cell, and draws the tiles (runs/dr-04-first-pass.png).

Run
---

The commands, from the checkout root with a finished build folder:

.. code-block:: text

   DRT_FIRST_DB=build/ppmd/6_1_grt.odb DRT_FIRST_REPORT=build/ppmd/reports/first_pass.rpt \
     openroad -exit -no_init -threads 10 scripts/drt_first_pass.tcl
   openroad -python -exit -no_init scripts/marker_map.py build/ppmd/6_1_grt.odb \
     build/ppmd/reports/first_pass.rpt --picture runs/dr-04-first-pass.png

``scripts/marker_map.py`` stops with a FAIL line on an empty report and on a line that it cannot parse, and was seen to do both on a cut report with one line of text added.

The database is the global-routed one of the release run of d34b2b7 (flow key 1142311a5f38, the same stage inputs as rt-06), at 10 threads, on 22 December from 21:18 to 21:31 UTC. The first pass gave 14,627 markers, as in rt-06 and the release run at 12 threads, so the count does not depend on the thread count. A first attempt at 4 threads with ``-droute_end_iter 1`` gave the same 14,627 after its first pass and was stopped in the second, because that option counts the last pass to run and not the number of passes.

.. code-block:: text

   class                      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6   total
   Cut Short                   0      0     48      0      7      0     11      0      0      0      0      66
   Lef58CutSpacingTable        0      0      0      0    142      0     72      0      3      0      1     218
   Lef58EolKeepOut             0   4398      0    385      0    290      0     30      0      0      0    5103
   Lef58SpacingEndOfLine       0    702      0     91      0     64      0      7      0      0      0     864
   Metal Spacing              60    322      0    667      0    235      0     49      0      3      0    1336
   Recheck                    12   3261      0   1856      0    381      0     35      0      7      0    5552
   Short                       0   1043      0    202      0    211      0     31      0      1      0    1488
   total                      72   9726     48   3201    149   1181     83    152      3     11      1   14627

Two thirds of the markers are on M2, where the router reaches the cells' M1 pins, and most of them are end-of-line keep-outs and the router's own ``Recheck`` windows. Cut spacing on V3 and V4 is small (218). These are the classes of rt-01, so the mix has not changed with the planned tree or the ECO.

Where they are
--------------

.. code-block:: text

   tiles of 10 um: 24 x 16, 202 with markers, the densest 10% of tiles hold 6099 markers
   tile x   10.0 to   20.0, y   60.0 to   70.0 um: 336 markers, cell area 88%, 1442 signal pins
   tile x   10.0 to   20.0, y   90.0 to  100.0 um: 266 markers, cell area 82%, 1405 signal pins
   tile x   10.0 to   20.0, y   70.0 to   80.0 um: 234 markers, cell area 81%, 1389 signal pins
   tile x   20.0 to   30.0, y  100.0 to  110.0 um: 220 markers, cell area 78%, 1307 signal pins
   tile x   10.0 to   20.0, y  110.0 to  120.0 um: 210 markers, cell area 87%, 1379 signal pins
   tile x  130.0 to  140.0, y   20.0 to   30.0 um: 204 markers, cell area 59%, 1610 signal pins
   tiles with cells: 185, correlation of markers with cell area 0.79, with signal pins 0.66
     cell area   0% to  50%:  74 tiles,   35.9 markers and    582 signal pins a tile
     cell area  50% to  60%:  62 tiles,   95.8 markers and   1520 signal pins a tile
     cell area  60% to  70%:  35 tiles,   96.5 markers and   1523 signal pins a tile
     cell area  70% to  80%:   6 tiles,  137.7 markers and   1395 signal pins a tile
     cell area  80% to 100%:   8 tiles,  217.6 markers and   1398 signal pins a tile

The markers follow the local cell area (correlation 0.79). The densest spot is the west zone beside the lane pins. Twelve of the 14 tiles above 70% cell area lie at x 10 to 30 µm, y 60 to 120 µm, and they hold 2,410 markers, 16% of the total, on 7% of the placed tiles. The strip x 0 to 30 µm, y 60 to 120 µm holds 3,024. A second band runs along the south edge of the macro row (y 60 to 70 µm, 2,254 markers), which has the other two tiles above 70%, and the tile at x 130 to 140 µm, y 20 to 30 µm has the most signal pins of the die. By the unit of the nearest named cell, the sample window (2,171), the NCO (1,318) and the four lane units (3,313 together) lead.

Why the west zone is dense
--------------------------

The same tiles read 58 to 61% after global placement, 69 to 74% after placement's repair, and 78 to 92% after the tree stage (``4_1_global.odb``, ``4_place.odb`` and ``5_cts.odb`` of the same run, read with ``scripts/marker_map.py``). In the strip x 0 to 30 µm, y 60 to 120 µm, the tree stage added 620 cells and 150 µm² to 1,135 µm² of cells, on 1,800 µm² of floor. Of those, 341 are ``BUFx16f`` clock buffers below the lane units' clock gates and 176 are hold buffers. On the finished database the four lane trees have 428 clock buffers, 388 of them ``BUFx16f``, for the lane units' 2,640 flip-flops and latches, where the ``core_clk`` and ``hk_clk`` trees, for the other 5,265, have 756 together.

What follows
------------

The first pass is not the cause of the routing time alone: the passes after it take 26 minutes. Two fixes follow from this reading and were not tried, because each needs a full run from the tree stage and the release run held the machine. The lane units have 72 clock gates (68 ``ICGx3`` and 4 ``ICGx2`` after sizing), each driving one elastic-buffer word of 16 to 32 flip-flops, and the builder puts about five ``BUFx16f`` below each of them, 352 in all, where one cluster of 32 sinks needs one ``BUFx8`` at most. Smaller buffers below the gates, or a single cluster for each gate, would take about 100 µm² out of the west zone. The builder balances the lane registers behind the gates against the others, so the lane skew has to be read again after such a change. Placement can also keep room for the tree in the west zone, for example with a partial blockage of 60% over it or cell padding in the lane units, so that the zone stays under about 70% after the tree stage. Both are to be judged by this pass's marker count and by detailed routing's time. The first, tried as smaller root buffers in runs/ct-02.rst, took up to 57 µm² out of the west strip and left the first pass's count where it was (14,815 and 14,901 markers).
