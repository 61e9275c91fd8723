Run dr-02: an ECO that routes only its changed nets
====================================================

dr-02 is a set of trials that built the present ECO stage (``flow/eco_extract.tcl``, ``flow/eco.tcl`` and ``flow/eco_route.py``) and the Vt skew repair of ``flow/clock_skew.tcl``. The routing trials ran on rt-01's routed database (``6_2_route.odb``, RTL 3190025) and the skew trials on rt-04's databases, each as an OpenROAD script outside the flow at 2 or 3 threads while rt-04's detailed route ran at 12, so every time here is an upper bound.

Held wires
----------

In dr-01 the router worked on every net of the die whenever it was given a routed database, whatever guides were kept. Here every routed net that the ECO did not change is turned into a special net, whose shapes are copies of its wire, and its guides are cleared. The router sees special nets as fixed shapes, so it routes only the changed nets around them. The copies are removed afterwards. The router also takes the held nets' own wires off, which these trials did not check (see `Held wires are not kept`_), so the ECO now takes those wires from its edited DEF.

Fourteen signal nets (one in every 5,000) had their wires taken off:

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Result
   * - h1
     - the routed database, read with ``read_db``
     - routed clean (32, 8, 1 and 0 markers in four passes, 8 min 44 s), then crashed while the router wrote pin access back: ``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``
   * - h2
     - the same design written as DEF and read into a new database
     - routed clean (30, 7 and 0 markers in three passes, 9 min 15 s), and the 14 nets had wires; the held nets' wires were not checked

.. code-block:: text

   held 73272 nets with 1191223 shapes in 22 s
   [INFO DRT-0157] Number of guides:     144
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

Each pass still visits the whole die and costs about 4 minutes at 3 threads, most of it on workers with nothing to route. The ECO therefore writes DEF and routes in a session of its own.

Two traps found on the way
--------------------------

- Extraction drops the router's patches. On rt-01's routed database ``extract_parasitics`` took the wires' 115,724 patch rectangles down to 0 in the session's database. The ECO extracts in a session of its own and writes only the SPEF, so the wires that it keeps still carry their patches.
- Ending incremental global routing takes the wires off every net of a swapped cell. In the first full ECO trial, 791 cells changed master (778 of them Vt swaps) and 391 nets changed, but the DEF handed to the router had 2,160 other nets without wires. The ECO now starts incremental global routing, which the resizer's cell swaps need (without it, ``replace_cell`` crashed in ``grt::GlobalRouter::addDirtyNet``), and never ends it. It stops with FLW-0050 if an unchanged net has lost its wire. This may also explain dr-01's trial t4, where the guides of those nets had been cleared as well, but that was not tried again.

Vt swaps and the clock tree
---------------------------

In ASAP7 the three Vt flavours of a cell differ only in their implant layer: the three cell LEFs are the same once the Vt names are taken out, so a Vt swap keeps every wire. The ECO's setup repair starts with ``repair_timing -sequence vt_swap``.

``lift_early_clock_branches`` delays the early branches of a clock tree by swapping their buffers and gates from SLVT (or LVT) to RVT, highest branch first, while no branch becomes later than the latest register. A swap that does is taken back and not tried again, so later rounds try the branches below it.

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Target
     - core_clk registers before
     - after
     - Cells swapped
   * - rt-04 tree stage (``5_1_tree.odb``)
     - placement estimate
     - 55 ps
     - 225.1 to 303.8 ps, skew 78.7 ps
     - 249.9 to 303.5 ps, skew 53.6 ps
     - 14 in 2 rounds, 3 min 27 s
   * - rt-04 global route (``6_1_grt.odb``)
     - global-route estimate
     - 70 ps
     - 227.8 to 315.9 ps, skew 88.1 ps
     - 246.5 to 315.8 ps, skew 69.3 ps
     - 4 in 1 round
   * - rt-01 routed (``6_2_route.odb``)
     - extracted
     - 70 ps
     - 242.6 to 332.3 ps, skew 89.7 ps
     - 264.5 to 332.3 ps, skew 67.8 ps
     - 3 kept in 4 rounds

On rt-04's tree the worst setup slack before repair moved from -51.6 ps to -50.0 ps with the swaps. The tree stage now runs the repair with a 55 ps target, and the ECO with 70 ps.

ECO stage on rt-01's routed database
------------------------------------

The ECO stage of commit 9ed2ac8, less its last change (Vt-swapped cells locked during legalization), ran on rt-01's routed database at 3 threads with the SPEF of a separate extraction:

.. code-block:: text

   worst slack max -47.6        tns max -5806.0        worst slack min 3.7
   core_clk after the swaps: registers 264.5 to 332.3 ps, skew 67.8 ps
   [INFO RSZ-0037] Found 104 long wires.
   [INFO RSZ-0038] Inserted 111 buffers in 107 nets.
       final |   0 |  821 |   0 |   0 |  22 | +0.0% | -13.887 | ... |  23 | u_sample_window.buffer\[152\]$_DFF_P_/D   (Vt swaps)
   [INFO RSZ-0051] Resized 821 instances: 13 up, 0 up match, 0 down, 808 VT
       final |   0 |    8 |   0 |   0 |  25 | +0.0% |   3.112 | ... |   0 | u_nco.basepoint\[7\]$_DFF_P_/D    (any move)
   [INFO RSZ-0032] Inserted 12 hold buffers.
   824 cells changed master, 346 nets changed
   worst slack max 3.1          tns max 0.0            worst slack min 5.2
   held 73063 nets as 1180163 fixed shapes in 27 s, 346 nets to route

The Vt swaps alone took setup from -49.0 ps to -13.9 ps, where dr-01's footprint-keeping repair had reached -29.2 ps, and the second repair met it with 8 sizings and 25 pin swaps.

The route of the 346 changed nets went from 762 markers after its first pass to 40, 31, 15 and 15, and stayed there. rt-04's first ECO route (commit 9ed2ac8, 503 changed nets, 12 threads) did the same: 378, 24, 13 and 13 markers. Both were stopped. The router cannot move a held wire, so a marker between a held wire and the pins of a new or moved cell, which legalization put under wires that were already there, cannot be cleared. The marker report is written only when the router ends, so their places were not read, and the cause is reasoned, not measured. Commit 1c13a7f therefore also routes again every held net whose M1 or M2 wire crosses a new or moved cell (0.1 µm around it included), bounds the router at 24 passes, and routes once more the held nets within 1 µm of any marker left. That version was run only in rt-04 (runs/rt-04.rst).

Held wires are not kept
-----------------------

rt-04's ECO route with commit 1c13a7f routed its 1,124 nets (503 changed, 621 over new or moved cells) to no marker in 25 min at 12 threads: 1,973, 186, 104, 8, 5, 5 and 0 markers in seven passes. The finished database then extracted only 34,632 wires:

.. code-block:: text

   [INFO RCX-0045] Extract 63253 nets, 17427 rsegs, 17427 caps, 14326 ccs
   slow max worst slack 83.0
   fast min worst slack -14.7

The router had taken the wires off every net that it held as special: the database after the route held wires on exactly the 1,124 routed nets. Trial h2 had checked only its 14 routed nets. Commit f81989d therefore writes the routed design as DEF, splices the 1,124 routed nets into the edited DEF, where every other net still has its wire, and reads the result into the stage's database, which must hold a wire on every net that had one or was routed. For rt-04 the splice and the assembly of commit 7e31eb4 were run on the DEF of that route's database, and the route was not repeated (runs/rt-04.rst):

.. code-block:: text

   spliced 1124 routed nets into 63255 nets of the edited design
   63245 nets with wires, 0 expected ones without

What was not run
----------------

- The trial databases of the ECO on rt-01 were not finished or checked by the sign-off command's router check, because their routes were stopped.
- No sign-off run was made on a trial database.
