dr-06: the ECO's slew readings and its kept-net markers on rt-08
================================================================

rt-08 left two questions of the timing ECO open. In rt-06 the ECO's slew report read up to 464.8 ps where sign-off read at most 293.2 ps, and the ECO's route checks report markers on nets that it kept, which dr-05 found on the routed database before the ECO, on lines at the edges of the router's work tiles. Both were taken up on rt-08's files on 23 December, between 09:02 and 12:25 UTC, in OpenROAD and KLayout sessions of 2 threads each on copies of ``6_2_route.odb``, ``6_3_eco_before.spef``, ``6_final.odb``, ``6_final.spef`` and ``6_final.gds``, while rt-08 went on beside them. The sessions are not part of the flow.

Slew readings
-------------

rt-08's ECO found a single pin over the 320 ps limit, and its ``repair_design`` left it as it was:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |     +0.0% |       0 |       0 |             1 |         0
   [INFO RSZ-0034] Found 1 slew violations.
   _063850_/A                            320.00  335.53  -15.53 (VIOLATED)
   slew miss _063850_/A is not on the scan_en tree

Sign-off, run on the finished design after the ECO, read the same pin in every mode:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _063850_/A 0.3355 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst _063850_/A 0.3237 ns (at most 0.32)

The pin is the input of an inverter at x = 47.9 µm fed by ``wire16551`` (BUFx12f) at the east end of the macro row (x = 204.8 µm) over 157.4 µm of M2. Sign-off extracts in a session of its own with OpenRCX, the platform's ``rcx_patterns.rules`` and the via resistances of ``setRC.tcl`` (V1 to V3 17.2 Ω), which is what ``flow/extract.tcl`` does, and it writes one SPEF for all three corners. The net ``net16550`` has the same parasitics in the ECO's SPEF, in the finishing stage's SPEF and in sign-off's (30.6 fF, 26.2 fF of it coupling, 4,992.6 Ω in 6 resistors).

Each candidate cause was then changed alone in a session that reads the routed database and the ECO's SPEF as ``flow/eco.tcl`` does (both corners, SPEF before the SDC, ``scan_en`` and ``scan_mode`` free). The slew was read with ``report_slews`` per corner.

.. list-table::
   :header-rows: 1

   * - Session
     - ``_063850_/A``, SS / FF (ps)
     - ``buffer[698]/SE``, SS / FF (ps)
   * - ECO setup as the stage has it
     - 335.5 / 323.7
     - 259.7 / 271.0
   * - slow corner only
     - 335.5 / not loaded
     - 259.7 / not loaded
   * - ``scan_en`` and ``scan_mode`` held at 0
     - 335.5 / 323.7
     - 259.7 / 271.0
   * - after ``global_route -start_incremental``
     - 335.5 / 323.7
     - 259.7 / 271.0
   * - after ``repair_design`` (scan_mode free, as the stage does)
     - 335.5 / 323.7
     - not read
   * - derates set to 1.0
     - 335.5 / 323.7
     - not read
   * - after ``estimate_parasitics -global_routing``
     - 291.5 / 285.9
     - 243.4 / 248.2
   * - after ``estimate_parasitics -placement``
     - 192.5 / 185.8
     - 105.0 / 85.4
   * - sign-off, own SPEF, one corner a session
     - 335.5 / 323.7
     - not reported (under the limit)

On rt-08 the ECO's reading and sign-off's agree to 0.01 ps, so neither the two corners, the case analysis, the incremental global route, the resizer nor the derates move a reading. An estimate would read lower, not higher, and none is made, because the stage never calls ``estimate_parasitics``. The SDC's driving cell acts only on nets driven by ports and was not changed. The one effect of loading both corners is that the report takes the worse corner, and the scan-enable loads of the sample window read higher at FF than at SS (271.0 against 259.7 ps at ``u_sample_window.buffer[698]$_DFF_P_/SE``, 66 loads on one BUFx24 net), because their pin capacitance is larger at FF (far capacitance of the driver's pi model 83.8 fF against 74.7 fF). Sign-off checks FF too, so this is no gap either.

The gap of rt-06 is therefore not a difference in how the two read slew. rt-06's ECO read its pins before it moved ``wire16696/A`` to a nearer branch and before its route rounds, and sign-off read the design after them, so the likely cause is that those nets were changed in between. rt-06's build folder no longer exists, so this was not checked pin by pin. The miss at ``_063850_/A`` is real and fails rt-08's electrical check. The ECO's ``repair_design`` counted it and neither buffered nor resized anything (EST-0027 above), and the scan-enable step does not apply, since the net is not on that tree.

Kept-net markers
----------------

The router's checker (``drt::check_drc``) was run as the ECO's check runs it, on rows of 20 µm across the die on its grid of 2.28 µm, on rt-08's routed database, for which the router had ended with 0 violations. It found 85 markers (56 end-of-line keep-outs, 16 metal spacing, 8 end-of-line spacing, 5 corner spacing, on M3 48, M2 28 and M5 9). Every one lies within 0.05 µm of a router tile edge (7 gcells of 0.57 µm, from the database's grid of 400 by 265), on eight lines: x = 27.93, 35.91, 75.81, 123.69, 171.57 and 179.55 µm, and y = 67.83 and 75.81 µm. The last two are the lines that dr-05 found in release 1.0.

rt-08's ECO checks reported 58 markers on kept nets only in the first of its eight rounds and 30, 22, 14, 14, 14, 8 and 8 in the others. All 65 distinct ones are markers of that list, with the same class, layer, box and nets, so the ECO makes none of them. Sign-off's routing check on the finished design reported two markers, both corner spacing on M2 between nets that the ECO routed (at 36.77, 40.13 and 17.11, 41.41 µm), and none of the 85.

Most of the markers describe a gap that the layout does not have. At ``net15143`` (y = 67.83 µm), for example, the checker reports an 8 nm metal spacing on M2 from x = 20.723 to 20.731 µm. That is the space between the M2 pads of a VIA12 at x = 20.709 µm and a VIA23 at x = 20.745 µm, and the database joins the two vias with an M2 segment that covers it. In the GDS the M2 there is one shape from x = 20.695 to 20.759 µm. Of the 50 markers with an area, 43 boxes are filled with metal on their own layer in the GDS, both the one streamed from the routed database and ``6_final.gds``. Five are corner spacings on M3 between two nets 18 nm apart across a tile edge. At the one read in the GDS (x = 27.93 µm, y = 10.70 µm) the two shapes run side by side over 1 nm, where the checker sees their corners 2 nm apart. The last two are end-of-line keep-outs between two line ends of one net 18 nm apart on adjacent M2 tracks (``_023783_`` and ``net13429``).

The flow's DRC deck (``asap7.lydrc``, in a copy with its thread count set to 2) was run on clips of 3 µm across the die, made with KLayout, over each line and over control windows. The GDS of the routed database was streamed from it with the flow's own merge step. Items within 0.1 µm of a clip's edge were left out. The table counts the deck's items on the routing layers in the top cell (M2 to M7, V1 to V6).

.. list-table::
   :header-rows: 1

   * - Window
     - Checker markers
     - Deck items, routed / final GDS
     - Deck items on the marker's layer at a marker
   * - y = 67.83 µm
     - 4
     - 43 / 43
     - 0
   * - y = 75.81 µm
     - 21
     - 27 / 27
     - 0
   * - x = 27.93 µm
     - 19
     - 58 / 60
     - 0
   * - x = 35.91 µm
     - 5
     - 39 / 39
     - 0
   * - x = 75.81 µm
     - 7
     - 50 / 50
     - 0
   * - x = 123.69 µm
     - 13
     - 41 / 41
     - 0
   * - x = 171.57 µm
     - 13
     - 27 / 27
     - 0
   * - x = 179.55 µm
     - 7
     - 36 / 36
     - 0
   * - control, y = 69.825 µm (mid-tile)
     - 0
     - 63 / 63
     - 
   * - control, y = 71.82 µm (tile edge without markers)
     - 0
     - 35 / not run
     - 
   * - control, x = 29.925 µm (mid-tile)
     - 0
     - 57 / 57
     - 
   * - control, x = 31.92 µm (tile edge without markers)
     - 0
     - 57 / not run
     - 

The horizontal windows cover 639 µm² and the vertical ones 423 µm². The items are M4.S.5 and M5.S.5 (parallel run on adjacent tracks), V1.S.4 and a few M4.S.3 and M4.S.4, which the control windows show as often. The deck has no item on M2, M3 or M5 at any marker. The few items within 0.05 µm of one are V1.S.4, M1.S.2, M4.S.5 and GATE.S.1, all on other layers.

The markers are not layout errors that the deck sees. They come from the checker run alone on the database, which misses wire segments that the database holds and streams into the GDS (as at ``net15143``), on the track next to a router tile edge. The two same-net end-of-line keep-outs are geometry that the layout does have, and the deck has no end-of-line rule to judge them (M2.S.1 is met at 18 nm).

Open
----

- ``_063850_/A`` at 335.5 ps fails rt-08's sign-off. Why the ECO's ``repair_design`` repaired nothing on that net was not looked into.
- Which nets rt-06's ECO changed between its slew report and sign-off was not checked, because its build folder is gone.
- Why the checker misses those segments, and only at these tile edges, was not found. The checker was not run on the router's own grid in this record.
- Where sign-off's 74 DRC windows lie was not read. The deck ran on 12 windows of the routed GDS and 10 of ``6_final.gds`` here, and not on the whole die.
