Run pl-07: long paths after the second round of RTL changes
===========================================================

pl-07 placed the RTL of the working tree after commit 1eba66b. It passed every check of the stage and the floorplan and scan check, and CI repeated it exactly on a clean clone of commit 9330fb5 in 25 minutes, from ``.ci/run`` to the last check. Run pl-09 repeated it once more with the supply check through the grid added to the stage, with the same figures.

.. code-block:: text

   worst slack max -138.86
   tns max -47394.61
   worst slack min 9.76
   Design area 17263 um^2 50% utilization.

There were 67,281 instances, 10,286 of them repair buffers, no slew, capacitance or fanout violation, and 17.6% SLVT cells. The lane clocks, ``hk_clk`` and the crossing bounds all had positive slack (+1,006 ps, +4,971 ps and +287 ps). The 1,132 failing endpoints on ``core_clk``, grouped by the units of their start and end registers:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - ``u_sample_window``
     - ``u_nco``
     - 56
     - −138.9
     - ``start_ready`` to ``basepoint``, 35 cells, nearly all SLVT
   * - ``u_farrowN``
     - ``u_farrowN``
     - 8 to 11 each
     - −96.3
     - ``mu_1`` or ``a`` to ``sample``, the second Farrow stage
   * - ``u_sample_window``
     - ``u_sample_window``
     - 665
     - −76.3
     - ``start_ready`` to the window buffer
   * - ``u_tap_estimator``
     - ``u_tap_estimator``
     - 24
     - −76.1
     - ``taken_parity`` to ``sums``
   * - ``u_equalizer``
     - ``u_metric``
     - 18
     - −75.5
     - ``out_group`` to ``scaled``
   * - ``u_farrow0``
     - ``u_decision``
     - 16
     - −72.5
     - ``sample`` to ``best_slot``
   * - ``u_nco``
     - ``u_farrow6``, ``u_farrow7``
     - 6 to 10
     - −71.6
     - ``basepoint`` to ``v1``
   * - ``u_ted``
     - ``u_ted``
     - 46
     - −70.3
     - ``trail_slope_q`` to ``step_shifted``
   * - ``u_framer``
     - ``u_framer``
     - 115
     - −64.9
     - ``energy`` to ``stage1_energy``
   * - Farrow bank
     - ``u_framer``
     - 34 to 43
     - −59.4
     - ``sample`` to ``energy``

Setup repair took the design from −232 ps after electrical repair to −145 ps in its first round and to −141 ps in its second, and legalization left −139 ps. The paths are deep in logic and short in wire, so they are for the RTL to shorten. The window's ``start_ready`` alone reaches 721 failing endpoints through the NCO and the window buffer.
