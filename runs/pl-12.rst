Run pl-12: decisions registered for the NCO
===========================================

pl-12 placed the RTL of commit 3190025 with the flow of 842f4c3, from synthesis, in 27 minutes. In pl-10 the window's ``start_ready`` and ``align_ready`` gated the NCO's step and correction before the multiples of the step and a three-input adder for each of the ten sums, and ``start_ready`` also reached the window buffer through the pop. The tap estimator selected the taken window by ``taken_parity`` in front of the sums' adders.

The RTL now keeps the late decisions at the last gate of these paths:

- The window registers ``advancing`` and ``align_step_ready`` one cycle early from its next state, and the NCO registers ``take``, the start that takes a correction, from the window's ``start_ready_next`` and its own next slot state.
- The NCO forms every sum twice, from the current step and from the clamped one, and ``take`` selects between them. The sum's integer part is the multiple's plus the fraction's carry plus one, so only the 20 fraction bits pass through the adders.
- The pop has one candidate with the correction and one without, and ``take`` and ``advancing`` select it.
- The tap estimator holds the taken window in 64 clock-gated flip-flops, which also feed the pulse store's write data.

Each new register has a function of its own, so synthesis keeps all of them. ``u_nco.take``, ``u_sample_window.advancing``, ``u_sample_window.align_step_ready`` and the 64 ``u_tap_estimator.write_data`` bits are in ``synth.v`` and in the placed design. Two new assertions check that ``take`` equals ``start_ready`` with a filled slot, and that a start never falls in an alignment step. The bench passed 18 of 18 runs with them, the mutants caught 28 of 30 and 16 of 20, and the model's 26 tests passed.

.. code-block:: text

   worst slack max -11.71
   tns max -35.69
   worst slack min 9.78
   Design area 17033 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - pl-10
     - pl-12
   * - ``core_clk`` WNS after the first setup repair
     - −89.4 ps
     - −24.3 ps
   * - after the second
     - −81.1 ps
     - −16.2 ps
   * - final WNS
     - −79.2 ps
     - −11.7 ps
   * - TNS
     - −6.3 ns
     - −35.7 ps
   * - Failing endpoints
     - 475
     - 4
   * - Synthesized cells
     - 57,794
     - 57,880
   * - Flip-flops
     - 8,002
     - 8,060
   * - Placed instances (cells, taps and macros)
     - 67,300
     - 64,312 (61,081, 3,223 and 8)
   * - SLVT share
     - 18.8%
     - 17.4%
   * - Area with macros
     - 17,274 µm² (50.3%)
     - 17,033 µm² (48%)

The four failing endpoints are the window's decision registers (``u_nco.take`` at −11.7 ps, ``align_ready``, ``align_step_ready`` and ``advancing`` to −6.3 ps). All four paths start at ``u_sample_window.symbol_parity``, which selects the held correction in front of the 20-bit carry of the pop with a correction, and run on through the pop, the window's level compares and ``start_ready_next``. Registering the correction that the next start will use would take the parity select off this path. The next endpoints are within 1 ps of zero (``u_nco.basepoint`` from ``step_now``, the tap sums from ``window_count`` through the pulse store's bank select, and the Farrow's second stage).

The lane clocks had +1,008 ps or more, ``hk_clk`` +4,977 ps and the crossing bounds +234 ps. Global placement ended at an overflow of 0.099, and its routability pass estimated a routing overflow of 0.008. No slew, capacitance or fanout violation was left. The floorplan and scan check passed with 8,048 flip-flops stitched. The early sign-off run on the placed database and the bad-floorplan test were not repeated for this run.
