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

Routing the marker nets again in the same way clears their markers but makes new ones against other kept wires, at about 70% of the rate of the round before, so four rounds cannot reach zero.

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

- None of these trials ran the whole ECO stage of the flow in one go; rt-05 (runs/rt-05.rst) is the first run that does.
- The second-pass trial and the clearance-rule trial were not taken through routing and sign-off.
