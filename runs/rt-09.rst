Run rt-09: the release 1.1 outline with the deskew and register-port fixes
==========================================================================

rt-09 is the first layout of the RTL of commit 952f9a7 (the deskew hold and the register port's read data, runs/bench-02.rst) in the release 1.1 outline, with the flow of commit d1463ca: layer values fitted to extraction in global routing, a second slew repair there after legalization, 15 ps more hold asked of the scan inputs, and ECO route rounds that also route the held nets around the last check's markers. It ran ``make gds views`` in a clone of main at 12 threads, from an empty build folder, on 23 December from 23:55. It stopped in the timing ECO with setup 82.5 ps short after extraction, and was not finished. The cause is the synthesized netlist, and commit 780e906 changes synthesis for the next run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min 16 s
     - 55,693 cells
   * - placement
     - 14 min 39 s
     - -224.8 ps after global placement, -76.9 and -76.0 ps after the two setup repairs, on ``u_nco.take``
   * - clock trees
     - 15 min
     - -118.6 ps before repair, -74.2 ps at SS after it, +4.3 ps of hold at FF, 1,029 hold buffers
   * - global routing
     - 23 min 6 s
     - no overflow, 482,686 µm of wire. Setup -109.8 ps before repair. The second slew repair found 69 buffers of the first moved over 10 µm by legalization and added 76 buffers on 75 nets. Setup repair took 14 min 15 s on 932 endpoints and stopped at -55.9 ps. The stage read -57.6 ps of setup at SS and +5.0 ps of hold at FF.
   * - detailed routing
     - 34 min 23 s
     - 14,227 markers after the first pass, 0 after the fifth, 23.8 GB at most
   * - timing ECO
     - stopped after 5 min
     - -82.5 ps of setup and +4.0 ps of hold after extraction. Vt swaps left -81.6 ps, and the setup repair by any move stopped with RSZ-0074 on net ``_028322_``

Detailed routing took 34 minutes where rt-08's took 82 with the same first-pass count, so the machine load, not the outline, set rt-08's time.

The setup miss
--------------

Every failing endpoint lies on one loop: the sample window's control registers (``symbol_parity``, ``advancing``, ``align_cycle``, ``align_step_ready``), the window's fill logic and ``u_nco.take``. The worst path after the tree stage runs from ``u_sample_window.symbol_parity`` at x = 170 µm through 30 cells to the window's fill logic at x = 42 µm and back through 113 µm of wire to ``u_nco.take`` at x = 168 µm.

.. code-block:: text

   u_sample_window.symbol_parity$_SDFFE_PP0P_/QN   311.2   (x 170.4, y 18.9)
   place11064/Y (BUFx24)                          1184.4   (x 55.6, y 25.7)
   _099316_/Y (OA211x2)                           1282.3   (x 168.4, y 27.3)
   u_nco.take$_SDFF_PP0_/D                        1283.0   slack -74.2 (5_cts.odb, SS)

The placement is not the cause. Its units lie where rt-08's lie, and the netlist is slower. Timed with no wire at SS, the speed script's netlist of the new RTL has +9.9 ps, against +61.9 ps for that of release 1.0's RTL, although the deskew change touches neither the window nor the NCO. ABC maps the whole flat block at once, and a small change anywhere moves its result everywhere.

.. list-table::
   :header-rows: 1

   * - Netlist, SS, no wire
     - Worst endpoint
     - ``u_nco.take``
     - Cells
     - Cell and macro area
   * - release 1.0's RTL, speed script
     - +61.9 ps
     - +91.2 ps
     - 55,646
     - not read
   * - 952f9a7, speed script (rt-09)
     - +9.9 ps
     - +18.9 ps
     - 55,693
     - 15,676 µm²
   * - 952f9a7, speed script with ``ABC_CLOCK_PERIOD_IN_PS`` = 900
     - identical netlist
     - 
     - 
     - 
   * - 952f9a7, area script (``ABC_AREA`` = 1)
     - +172.0 ps
     - +188.8 ps
     - 61,466
     - 15,973 µm²

Tried on the placement, none of which helped:

- The global placer's timing-driven mode printed a worst slack of -4.5 ns at each of its reweights, and changing its net weights (``-timing_driven_net_weight_max 5``, ``-timing_driven_nets_percentage 30``, or ``setWeight 4`` on the 680 nets of the 300 worst paths) gave exactly the same placement (-224.80 ps after global placement). The -4.5 ns comes from paths that start on ``hk_clk``: with those set false during global placement only, it read -0.6 ns and the placement -202.5 ps, but the placement stage still ended at -73.7 ps.

The ECO's setup repair by any move stopped with RSZ-0074, which commit 3ab6b06 catches, and the nets that it left without wires then stopped the stage with FLW-50, which commit da74e15 routes again. That ECO did not run to its end either, because the next run replaced rt-09.

Not checked in rt-09: everything after the ECO, among it the three misses of rt-08 that its flow changes address.
