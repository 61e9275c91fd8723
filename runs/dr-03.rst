Run dr-03: the ECO's held-wire markers, its timing gap and its slew pins
========================================================================

dr-03 is a set of trials on rt-04's ECO files (runs/rt-04.rst), made to find the causes of rt-04's three ECO misses at sign-off and to test the fixes of commit 1cce552 and later. Each trial ran as an OpenROAD session outside the flow, at 2 to 4 threads, while rt-05 ran at 12 threads on the same machine, so every time here is an upper bound.

Router markers between kept and rerouted wires
----------------------------------------------

The router's own checker (``drt::check_drc``) was run on rt-04's spliced ECO design (``6_3_eco.def``), read into a new database with every net a regular one:

.. list-table::
   :header-rows: 1

   * - Check
     - gcells
     - Time, threads
     - Markers
   * - whole die
     - 0.57 µm (the router's)
     - 35 min 47 s, 3
     - 895
   * - window 0 to 30 µm by 0 to 40 µm
     - 0.57 µm
     - 188 s, 4
     - 24
   * - the same window
     - 1.87 µm
     - 110 s, 4
     - 3

On the whole die, the markers with exactly one net that the ECO routed and one that it kept match the sign-off's routing items of rt-04 by kind and layer, one for one: corner spacing 71 on M2, 179 on M3 and 9 on M4, end-of-line keep-out 15 on M4 and 12 on M5, end-of-line spacing 3 on M4 and 2 on M5, and metal spacing 1 on M5, 292 in all. The other 603 name only nets that the ECO kept, or one net alone. In the window, 21 of the 24 markers on the router's grid are of that kind and lie on gcell edges (for example end-of-line keep-outs at y = 31.932 µm, next to the gcell edge at 31.92 µm), and the coarser grid reports only the 3 between a kept and a routed wire. The ECO's check therefore runs on gcells of 2.28 µm, and only markers that touch a routed net send nets to be routed again.

A marker of this kind, taken from the sign-off's report, lies between the M2 wire of the kept net ``_036699_``, whose V2 enclosure ends at x = 12.623 µm on the track at y = 33.525 µm, and a wire of the rerouted ``net11492`` that starts 3 nm to its right one track up: corner to corner, closer than the rule's 20 nm. The router held ``_036699_`` as a special net and reported nothing there.

The loop of commit 1cce552 on rt-04's files, without a clearance rule (the first round reuses rt-04's route of 1,124 nets; 3 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Route
     - Check (windows, share of the die)
     - Markers on a routed net
     - Nets sent to the next round
     - Markers on kept nets only
   * - 1
     - 1,124
     - (rt-04's)
     - 280 s (8, 97%)
     - 321
     - 420
     - 152
   * - 2
     - 420
     - 43 min 39 s, 0 router markers
     - 361 s (8, 86%)
     - 226
     - 273
     - 137

Round 3 routed the 273 nets in 36 min 30 s with no router marker and then checked 66% of the die in 334 s: 332 markers, 198 of them on 229 routed nets and 134 on kept nets only. Routing the marker nets again in the same way clears their markers but makes new ones against other kept wires, at 70% and then 88% of the count of the round before, so four rounds cannot reach zero on so many nets.

A wider spacing for the marker nets (a non-default rule of 27 nm on M2 and M3 and 40 nm on M4 to M7), meant to keep them clear of the kept wires by the one rule that the router applies to special shapes, made the router worse: round 3 with it had 6,685 markers at 80% of its first pass against 1,449 at the end of the plain one's, and again with 20 nets, 472, 252, 234, 103, 88 and 78 markers in six passes. Both trials were stopped and the rule taken out.

The ECO was therefore changed to route as few nets as it can (commit 3c50f08). It first makes the moves that keep every wire: setup by Vt swaps without pin swaps, and hold by swapping cells on each failing hold path to their RVT twin while the setup slack through the cell stays above 15 ps (``flow/eco_hold.tcl``). Only where a miss is left does it repair setup with any move or hold with buffers. A cell that takes another drive strength of the same width now counts as changed, since its pins may differ. Run as the first pass on rt-04's routed design (3 threads):

.. code-block:: text

   worst slack max -11.4        worst slack min -2.5           (extracted, before the ECO)
   4 slew and capacitance misses
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT      (Vt swap pass: -11.4 to -10.7 ps)
   hold by Vt round 1: 100 endpoints under 5 ps, 93 swaps kept
   hold by Vt round 2: 12 endpoints under 5 ps, 0 swaps kept
   worst slack max -10.7        worst slack min 0.8
       final |   0 |   0 |   0 |   0 |   1 | +0.0% |   7.952 | ...     (any move: one pin swap)
   new cell wire19547 moved 41.8 um in legalization
   96 cells changed master, 12 nets changed
   worst slack max 8.0          worst slack min 0.8

Hold was met by 93 swaps and no buffer, where rt-04's ECO inserted 101 buffers. The Vt swaps alone could not meet setup, because the worst paths into ``u_nco.take`` are SLVT already. With the 14 held nets over the 5 new or moved cells, 26 nets were routed, in 611 s with no router marker, and the first check (5 windows, 17% of the die, 121 s) found 25 markers: 12 on 20 routed nets and 13 on kept nets only. The later rounds of the same trial:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Route
     - Check (windows, share of the die)
     - Markers on a routed net
     - Markers on kept nets only
   * - 1
     - 26
     - 611 s, 0 router markers
     - 121 s (5, 17%)
     - 12 on 20 nets
     - 13
   * - 2
     - 20
     - 446 s, 0 router markers
     - 89 s (4, 8%)
     - 4 on 8 nets
     - 10
   * - 3
     - 8
     - 220 s, 0 router markers
     - 99 s (4, 5%)
     - 5 on 7 nets
     - 5
   * - 4
     - 7
     - 231 s, 0 router markers
     - 68 s (3, 4%)
     - 5 on 7 nets
     - 0

The assembly then read 62,997 nets with wires and none missing, 45 nets routed in four rounds, and the layer resistances of the stages before the ECO (M2 0.8322 ohm a square, V1 17.2 ohm, V8 6.3 ohm). A fifth round that also released every held net within 0.5 µm of the 5 markers routed 105 nets and left 41 markers on routed nets, so the release stays with the markers' own nets. The ECO can therefore leave a few markers.

The assembled design, extracted again (the second pass, ``ECO_PASS=2``), read -12.0 ps of setup on ``u_nco.take``, where the first pass's estimate had read +8.0 ps after its pin swap: the nets that it routed again came out slower than estimated. The second pass found no slew or capacitance miss, no hold swap to make, and met setup with another pin swap (+11.3 ps, estimate), but then stopped with ``[ERROR FLW-0050] 35 unchanged nets lost their wires in the ECO``. Its database is the one assembled from DEF, without global-route guides. Starting incremental global routing on it alone kept all 62,997 wires (a separate session), so the wires were lost in the repair's moves, which in this pass were the tried and taken-back hold swaps, the Vt swap pass and one pin swap; which of them took the wires was not found. A rerun that names them (``flow/eco.tcl`` now prints the first ten) lost the same 35, signal nets that the pass had not changed, the first ``_000141_``, ``_000270_`` and ``_000275_``. A session that counted the lost wires after each step of the pass on the same database lost none after starting incremental global routing, the clock-branch swaps, the Vt swap pass and the hold swaps, and 37 after the setup repair by any move (which ended with one pin swap). The wires go in that repair's trial moves on a database without guides; on the routed database, with guides, the first pass lost none. The second pass is off by default (``ECO_PASSES=1``) until it is.

The first two runs of this trial stopped: the fanout count crashed in ``sta::CheckFanouts``, so the ECO counts slew and capacitance only, and the slew repair failed with RSZ-0074 when it ran after the cell swaps, so it runs first.

Timing gap
----------

rt-04's sign-off read -19.0 ps of setup at SS on ``u_sample_window.symbol_parity`` to ``u_nco.take``, where the flow's own report of the finished design read +7.1 ps. The flow's timer, given the sign-off's SPEF of the same design, reads -19.03 ps, so the gap lies in the parasitics. The net driven by ``place10063`` on that path has the same 21.68 fF in both SPEF files, but 60 resistors summing 2,890 ohm in the flow's and 103 summing 4,689 ohm in the sign-off's. Every layer of rt-04's ``6_3_eco.odb`` and ``6_final.odb`` has a resistance of 0: the ECO builds its database from DEF and the kit's LEFs, which carry none, and the stages before it had them from the platform's ``set_layer_rc`` values (V1 17.2 ohm, M2 0.832 ohm a square in ``6_2_route.odb``). The sign-off sets the via resistances before it extracts.

The fix sets the platform's values again in every DEF session of the ECO, and ``flow/extract.tcl`` stops an extraction with FLW-74 when a routing or cut layer that carries signal wires has no resistance. Run on rt-04's ``6_3_eco.odb``, it stopped: ``[ERROR FLW-0074] layer M1 has no resistance for extraction``.

With those values set, rt-04's design after the ECO extracts to the sign-off's figures: -19.0 ps of setup, TNS -21.0 ps and +4.4 ps of hold. The ECO's second pass (``flow/eco.tcl`` with ``ECO_PASS=2``) on that extraction repaired 3 slew misses with 2 buffers, setup with 1 Vt swap and 1 pin swap to +6.5 ps, and hold with 18 buffers to +5.0 ps, and changed 42 nets.

Slew pins
---------

rt-04's three slew misses are buffers that the ECO put on wires over 130 µm, which legalization moved up to 160 µm. The same rule on rt-04's finished design found 104 long wires again. Long wires are now buffered at global routing only, and the ECO repairs slew, capacitance and fanout. In the second-pass trial, the 2 slew buffers were still moved 42.0 and 40.9 µm by legalization, because the wires that they split run over the macro row, and the ECO now repairs slew once more on the legal design when a new cell has moved more than 10 µm.

What was not run
----------------

- None of these trials ran the whole ECO stage of the flow in one go, and none was taken to sign-off; rt-05 (runs/rt-05.rst) is the first run that does.
