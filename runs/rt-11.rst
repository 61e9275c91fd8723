Run rt-11: release 1.1 with the north strip closed to M2 and M3
===============================================================

rt-11 takes up rt-10's two misses (runs/rt-10.rst). Global routing and the ECO's routes keep M2 and M3 out of the 2.16 µm strip between the core's north edge and the die's (commit db8ba2e), and the ECO's core_clk skew repair aims at 60 ps at SS (commit d18b204). It ran ``make gds views`` at 12 threads in a clone of main at db8ba2e, with rt-10's build folder copied in, so synthesis, placement and the tree stage are rt-10's and are not rebuilt from an empty folder. Global routing started at 04:15 on 24 December. The ECO took d18b204 before it started, stopped once with FLW-50, and ran again at 26e1f9c. The session ended during the ECO's route rounds, so rt-11 has no finished database and no sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global routing
     - 9 min 25 s
     - no overflow, 489,097 µm of wire. -41.3 ps before repair, and -0.8 ps of setup at SS and +4.6 ps of hold at FF at the end
   * - detailed routing
     - 41 min 34 s, beside a CI run
     - 14,029 markers after the first pass, 0 at the end
   * - timing ECO, first run
     - stopped after 4 min
     - FLW-50: ``clknet_2_3_0_core_clk`` had lost its wire, with every cell on it at its old master. The skew repair takes back a swap that makes a new latest register, and the take-back leaves the master as it was. Commit 26e1f9c routes such clock nets again.
   * - timing ECO, second run
     - from 05:18, not finished
     - see below

.. code-block:: text

   05:19:42 worst slack max -25.8      worst slack min -0.2       (extracted, before repair)
   05:19:53 core_clk after the swaps: registers 243.3 to 302.8 ps, skew 59.6 ps
   05:20:01 0 slew and capacitance misses
   05:21:26 hold by Vt: 38 cells swapped to RVT
   05:21:37 worst slack max 5.7        worst slack min 0.5        (ECO estimate)
   05:21:54 307 nets of swapped cells, or of a stopped repair, lost their wires and are routed again
   05:31:16 round 1: 144 markers ...; 64 only nets that the ECO kept
   05:39:19 round 2: 107 markers ...; 51 only nets that the ECO kept
   05:47:36 round 3: 160 markers ...; 74 only nets that the ECO kept

With the strip closed, the ECO's extracted design has no slew or capacitance miss, where rt-10's had three, so db8ba2e removes the cause of rt-10's sign-off miss. The skew repair reached 59.6 ps at SS. The latest register arrives at 302.8 ps, against 321.8 ps in rt-10. Its skew at FF was not read.

The ECO's Vt swaps took the wires off 307 nets, against none in rt-10's ECO, which made about as many swaps. Those 307 nets are routed again with every other wire held, and the checks after the first three rounds found 144, 107 and 160 markers, about half of them on nets that the ECO routed, so the rounds were not converging. rt-08's ECO, which routed 41 nets in its first round, ended its eight rounds with 10 markers. Why the swaps took the wires off here and not in rt-10 was not found. Routing only the nets of each marker does not converge at this size. A full detailed route of the ECO's result, or Vt swaps that keep the wires as rt-10's did, are the next things to try.

Not checked: everything after the ECO's third round, among it the slew and clock-report results that rt-11 was made for.
