Run pl-10: scan flip-flops open to repair
=========================================

The scan flip-flops (SDFH) are on the flow's dont-use list together with the clock gates, so that synthesis maps no scan cell. The list stayed in force through setup repair, so repair could not resize any of the 7,990 flip-flops once the scan script had swapped them, although many critical paths start at a flip-flop with a large fanout, such as ``u_sample_window.start_ready``. pl-10 repeated pl-09's repair from its global placement with SDFH taken off the list after the swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - pl-09
     - pl-10
   * - ``core_clk`` WNS after the first setup repair
     - −145.3 ps
     - −89.4 ps
   * - after the second
     - −141.1 ps
     - −81.1 ps
   * - final WNS
     - −138.9 ps
     - −79.2 ps
   * - TNS
     - −47.4 ns
     - −6.3 ns
   * - SDFHx1 LVT flip-flops
     - 7,897
     - 7,648
   * - SLVT share of cells
     - 17.6%
     - 18.8%
   * - Area with macros
     - 17,263 µm² (50.3%)
     - 17,274 µm² (50.3%)

In pl-10, 215 flip-flops are SLVT and 74 have the x4 drive, where pl-09 had none of either. The placement stage now takes SDFH off the dont-use list after the swap. One slew violation was left after the last legalization (``wire22723/A``, 342 ps against 320 ps), and is open. The failing endpoints fell from 1,132 to 475. Almost all of them start at the window's symbol decisions:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst slack (ps)
   * - ``u_sample_window.start_ready``
     - ``u_nco.plus_align``
     - 42
     - −79.2
   * - ``u_nco.filled``
     - ``u_nco.basepoint``
     - 1
     - −33.2
   * - ``u_sample_window.align_ready``
     - the window buffer
     - 405
     - −29.8
   * - ``u_tap_estimator.taken_parity``
     - ``u_tap_estimator.sums``
     - 5
     - −19.8

Everything else is within 11 ps. These paths are for the RTL to shorten.

Run pl-11 then ran the committed placement stage from synthesis, in 28 minutes, and gave the same figures as pl-10. It passed the floorplan and scan check, the bad floorplan still failed it, and the early sign-off run on its database passed lock, taps, constrained, exceptions and sdc. ``.ci/run`` on a clean clone of commit 1a6ac1c took 36 minutes from the package installs to the last check, exited 0, and placed the design with the same figures.
