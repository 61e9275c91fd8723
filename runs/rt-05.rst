Run rt-05: the present flow from an empty build folder, through sign-off
=======================================================================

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

Timing ECO, finishing and sign-off (first pass)
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started again in rt-05's clone at commit 5b541bc; every stage key from synthesis to detailed routing was checked to be the same as the run's, so make kept those databases and ran the ECO and every stage after it. The ECO stage took 38 minutes, finishing, GDS and views about 8 minutes, and the sign-off run 1,620 s.

The ECO read, on extracted parasitics before its repair:

.. code-block:: text

   setup -9.9 ps (u_nco.take), TNS -19.6 ps; hold -0.7 ps
   core_clk skew 45.2 ps after the Vt skew repair
   25 slew and capacitance misses -> repair_design: 4 buffers
     (wire17724 to wire17726, BUFx2, moved 51 to 57 um by legalization; wire17727)
   1 Vt swap; hold by 7 RVT swaps -> +1.9 ps (estimate)
   setup repair: 1 pin swap -> +7.7 ps (estimate)
   8 cells changed master, 10 nets changed
   route rounds: 21 nets routed first; markers 33 / ... / 66 / 9 over four checks;
   38 nets routed in four rounds

The fourth check found one marker (M3 corner spacing between ``net14971`` and ``net15113`` at 109.179, 68.861 µm), and the stage had no fifth round to route it. ``ECO_ROUNDS`` is now eight (commit f171e13).

Sign-off of the first pass: ``SIGNOFF FAIL``, 24 checks passed. ``slack`` failed only because its pending row was still listed while nothing failed under it; ``routing``, ``drc``, ``electrical`` and ``rebuilt`` stayed open under their pending rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - rt-05, sign-off of the first ECO pass
     - Limit
   * - setup, func, SS
     - +7.49 ps (``u_sample_window.symbol_parity`` to ``u_nco.step_corrected[23]``)
     - ≥ 0
   * - setup, func, TT / FF
     - +241.5 / +294.2 ps
     - ≥ 0
   * - setup, shift, SS
     - +331.9 ps
     - ≥ 0
   * - hold, SS / TT / FF
     - +11.97 / +8.69 / +1.87 ps (FF: ``scan_in[8]`` to ``u_lane_rx0.capture_data[3]/SI``)
     - ≥ 0
   * - router markers
     - 1 (M3 corner spacing, above)
     - 0
   * - DRC
     - 1 M3.S.6, at the router marker; 77 of 384 windows checked
     - 0
   * - slew
     - ``wire16696/A`` 480.3 ps at SS (474.6 TT, 475.9 FF), both modes
     - 320 ps
   * - capacitance
     - worst 11.18 fF against 23.04 fF
     - met
   * - power, TT, workload
     - 94.46 mW
     - see limits
   * - IR drop
     - VDD 1.83 % (12.8 mV), VSS 2.50 % (17.5 mV)
     - see limits
   * - wire length
     - 386,460 µm
     -
   * - synthesized cells / standard cells after the flow
     - 55,646 / 59,849 (12,841 LVT, 32,008 RVT, 15,000 SLVT: SLVT 25.1 %)
     - see limits
   * - die / core area
     - 37,294.5 / 35,278.9 µm², cell area 8,675.55 µm²
     - die ≤ 37,295 µm²
   * - clock-pin slew, TT
     - 36.1 ps
     - met

The own checks of the same run passed: the scan shift simulation (13 chains, 7,893 flops), the four-state simulations of the RTL and the netlist, the clock-tree and Gray-bit report, the floorplan and scan check and the SLVT share.

Clock report of the final database (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Domain
     - SS insertion (earliest / mean / latest), skew
     - FF insertion, skew
   * - core_clk
     - 230.4 / 249.1 / 275.6 ps, 45.2 ps
     - 148.8 / 161.2 / 183.3 ps, 34.5 ps
   * - SRAM clock pins
     - 171.0 to 217.0 ps
     - 126.2 to 157.2 ps
   * - lane_clk[0] to [3]
     - 164.8 / 193.3 / 188.2 / 199.5 ps, skew 19.7 / 43.9 / 31.2 / 39.7 ps
     - 106.9 / 134.2 / 126.9 / 137.8 ps, skew 10.8 / 35.9 / 23.3 / 32.1 ps
   * - hk_clk
     - 117.5 ps, 10.3 ps
     - 76.2 ps, 6.4 ps

Every Gray bus passed, with its slowest bit at about 146.4 ps and its bit-to-bit skew at most 40.2 ps at SS. Every port skew figure passed.

The slew miss
~~~~~~~~~~~~~

``wire16696`` is a buffer that global routing put on a ``scan_en`` branch longer than 130 µm, at the row end beside the macro row, 184.8 µm from the driver of its net. The cause is the same as that of the symbol buffer's long nets: registers that global placement put over the macro row are legalized at its west end (x ≈ 46 µm) or east end (x ≈ 204 µm), and nets that cross the 141 µm row run across its top, where the 8 µm channels have no rows for buffers. Commit f171e13 feeds such a ``scan_en`` load from the nearest branch of the scan-enable tree whose driver is nearer and which is not in the load's own fanout; ``scan_en`` is held by case analysis in both signed-off modes, so no timed arc changes. On rt-05's routed database it moved ``wire16696/A`` from ``net16696`` (driver 184.8 µm away) to ``net16701`` (26.9 µm). A fix at placement, keeping the cells that global placement puts over the macro row in the band below it, needs a new run from placement and was not tried.

ECO at f171e13 and its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second ``make signoff`` was started on the same routed database at f171e13. Its ECO read the same figures before repair, reconnected the slew load and changed 12 nets, and estimated +7.7 ps of setup and +1.9 ps of hold; its first route check found 33 markers on 15 nets. The machine was replaced while the route rounds ran, and the build folders, logs and reports of rt-05 went with it. No figure of that pass after its first route check was read, so the slew fix has not been through a sign-off run. The ``runs/signoff.csv`` rows that ``--record`` wrote in rt-05's clone were lost with it, so the file still holds the figures of an earlier run.

What was not run
----------------

The ECO at f171e13 to its end and its sign-off (above). The ``--release`` sign-off, since pending rows remain and no views are released.
