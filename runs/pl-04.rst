Run pl-04: first complete placement and its long paths
======================================================

pl-04 is the first placement of the full RTL that passed every check of the stage: the constraints read without a warning and leave no endpoint open, every supply pin is on its net, the placement is legal, and the 13 chains hold every flip-flop but the 12 reset synchronizer stages. Timing is estimated from placement at the slow corner (SS, 0.63 V, 100 °C) with ideal clocks, 5% derates and the setup uncertainties, so hold is shown only for completeness.

.. code-block:: text

   worst slack max -271.48
   tns max -277273.03
   worst slack min 9.76
   Design area 17259 um^2 50% utilization.

The 1,693 failing endpoints were all on ``core_clk``. Grouped by the unit of the start and end register, the worst were:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - ``u_deskew``
     - ``u_sample_window``
     - 775
     - −271.5
     - ``locked`` to ``align_ready``, 37 levels through the window's fill level
   * - ``u_equalizer``
     - ``u_metric``
     - 128
     - −226.2
     - ``out_group`` to ``symbol_data``, subtract, scale and clamp in one cycle
   * - ``u_nco``
     - ``u_farrow3`` to ``u_farrow7``
     - 32 each
     - −222.7
     - ``step_now`` to ``taps``
   * - ``u_sample_window``
     - ``u_sample_window``
     - 2
     - −199.6
     - ``symbol_parity`` to ``buffer``
   * - ``u_framer``
     - ``u_framer``
     - 124
     - −186.8
     - ``energy`` to ``stage1_energy``
   * - ``u_farrowN``
     - ``u_farrowN``
     - 17 each
     - −185.7
     - ``taps`` to ``a``, the first Farrow stage
   * - ``u_tap_estimator``
     - ``u_tap_estimator``
     - 66
     - −151.7
     - ``taken_parity`` to ``sums``

Setup repair resized 2,237 cells and inserted 32 buffers, and then stopped with RSZ-0062 at −266 ps. The paths are long in logic, not in wire: the deskew path crosses 37 cells of 20 to 40 ps each, so repair at placement cannot close them. They went back to the RTL, which shortened the window's level test, the metric, the NCO's next-phase arithmetic and the Farrow's first stage (run pl-05).

The placed design had 68,798 instances: 7,659 flip-flops, 129 clock gates, 3,171 tap cells and 12,865 repair buffers. SLVT cells were 19.3% of the cells without taps.
