Run rt-05: the present flow from an empty build folder, to detailed routing
===========================================================================

rt-05 is ``make signoff SIGNOFF_FLAGS=--record`` (12 threads, fixed in the Makefile) in a fresh clone, started from an empty build folder at commit 0a0455e, whose flow equals ca032ee's: the RTL of 4bcb916, the scan order by clock leaf and the Vt skew repair at the tree stage, and wires over 130 µm buffered at global routing (commit 6cd9fe7). It is the first run of those three changes.

After global routing the make process was stopped alone, so that the global route ran on to its end, and ``make`` was started again at commit 1cce552 once it had ended. Commit 1cce552 changes only the ECO and finishing stages, and every stage key from synthesis to detailed routing was checked to be the same as before, so make kept every database that it had built. The ECO's stage key is now taken when the stage starts, so it will name the ECO files that the stage runs with.

Stage times
-----------

The machine also ran the ECO trials of runs/dr-03.rst at 3 to 7 threads, so the times of the tree and global-route stages are upper bounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - about 3 min 30 s
   * - floorplan and power grid
     - under 1 min
   * - placement
     - 16 min 40 s
   * - clock trees, with hold repair
     - 52 min
   * - global routing, with repair
     - 2 h 6 min, most of it in the setup repair
   * - detailed routing
     - 2 h 5 min 31 s, no marker

Placement
---------

Placement ends at +0.52 ps of setup (placement estimate, ideal clocks) and +9.76 ps of hold, as in rt-04.

Clock trees
-----------

The Vt skew repair took ``core_clk`` from 225.1 to 303.8 ps (skew 78.7 ps) to 249.9 to 303.5 ps (53.6 ps) with 14 cells in two rounds, the same cells and figures as the trial on rt-04's tree (runs/dr-02.rst), and under the tree stage's 60 ps target. The scan chains were then ordered by clock leaf: scan wire grew from 17,220 to 25,638 µm, and 3 scan input buffers were removed.

.. code-block:: text

   worst slack max -90.96       worst slack min -25.62          (before repair)
   slow max worst slack -11.0   slow min worst slack 15.1
   fast max worst slack 274.7   fast min worst slack 4.0

Setup started 39 ps worse than in rt-04 (-91.0 against -51.5 ps) and the repair ended at -11.0 ps, against +0.4 ps in rt-04. The worst endpoint before the repair was ``u_tap_estimator.sums[69]``; its cause was not read.

Hold buffers by class (``scripts/instance_count.py``):

.. list-table::
   :header-rows: 1

   * - Stage
     - SRAM inputs
     - functional inputs
     - scan inputs
     - total
   * - rt-04, tree stage
     - 62
     - 838
     - 2,026
     - 2,926
   * - rt-05, tree stage
     - 33
     - 765
     - 52
     - 850
   * - rt-04, after global routing
     - 66
     - 962
     - 2,312
     - 3,340
   * - rt-05, after global routing
     - 34
     - 860
     - 59
     - 953

Ordering the chains by leaf took the scan class from 2,026 to 52 hold buffers, as sc-01 had shown on rt-04's tree (runs/sc-01.rst), and every class is now under 1,000.

Global routing
--------------

.. code-block:: text

   worst slack max -60.78       worst slack min 2.56            (before repair)
   [INFO RSZ-0034] Found 60 slew violations.
   [INFO RSZ-0037] Found 171 long wires.
   [INFO RSZ-0038] Inserted 246 buffers in 198 nets.
       final |  1 | 2867 | 154 | 38 | 205 | +0.2% | -23.243 | ... | 643 | u_nco.take$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 96 hold buffers.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   slow max worst slack -23.2    slow min worst slack 16.8
   fast max worst slack 247.3    fast min worst slack 5.1

Global routing has no overflow (14.6% of the resources used, 479,165 µm of wire). Setup reads -23.2 ps with global-route parasitics (rt-04: -16.2 ps), and hold is met with 103 buffers (rt-04: 414). Three pins are over the 320 ps slew limit, all inputs of the new long-wire buffers: ``wire16696/A`` 419.3 ps, ``wire16468/A`` 378.2 ps and ``wire16473/A`` 377.0 ps. These are the same kind of miss as rt-04's ECO buffers: a buffer on a wire over the macro row that legalization moves away. The global-route stage does not yet report how far legalization moved its buffers, as the ECO now does. Instances after global routing: 63,080 (rt-04: 65,267).

.. image:: rt-05-grt-tree.png
   :alt: The core_clk tree of rt-05 after global routing, drawn by make pictures: trunk and branches over the placed registers, with the eight SRAM macros in grey along the north edge

The ``core_clk`` tree after global routing (``make pictures DATABASE=build/ppmd/6_1_grt.odb``).

Detailed routing
----------------

Detailed routing started at 04:42 UTC; its stage files are those of 0a0455e. At 06:01 UTC the make process was stopped alone again, with the route left running, because the Makefile that it had read would have run the ECO's second pass, which its trial showed to fail (runs/dr-03.rst). The ECO and the stages after it are to be run by a new ``make signoff`` from the routed database, at the flow of the commit that records it.

The route ran on to its end at 06:54 UTC, with no marker after seven passes, in 2 h 5 min 31 s (rt-04: five passes, 2 h 20 min 39 s):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14721.
   [INFO DRT-0199]   Number of violations = 1674.
   [INFO DRT-0199]   Number of violations = 954.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 386492 um.
   Total number of vias = 601790.
   [INFO DRT-0267] cpu time = 20:25:43, elapsed time = 02:05:31, memory = 21217.84 (MB), peak = 24878.36 (MB)

Its database, ``6_2_route.odb``, stays in rt-05's build folder, outside the repository. Whether the next session finds it there is not known; if not, rt-05 must be built again from the start.

What was not run
----------------

The ECO, the finishing stage, the GDS, the views, the sign-off run and the own checks. Extracted timing of the routed design was not read.
