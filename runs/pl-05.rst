Run pl-05: shorter RTL paths, and slew on the reset bypass
==========================================================

pl-05 placed the RTL after its first round of path shortening (the working tree after commit f7eb538), which registered the interpolant positions a cycle earlier, formed the Farrow's v1 and v2 as the samples are registered, split the metric's scale and clamp, and tested the window levels against held margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - pl-04
     - pl-05
   * - ``core_clk`` WNS
     - −271.5 ps
     - −110.4 ps
   * - TNS
     - −277.3 ns
     - −54.4 ns
   * - Failing endpoints
     - 1,693
     - 1,326
   * - Instances
     - 68,798
     - 69,990
   * - Area with macros
     - 17,259 µm² (50.3%)
     - 17,435 µm² (50.8%)

The worst groups were now the Farrow's first stage (``taps`` to ``a``, −110 ps), ``u_deskew.locked`` into the NCO's corrected step (−109 ps) and into the window (753 endpoints at −64 ps), and ``u_nco.step_now`` into the Farrow taps (−94 ps).

Slew on nets that only the shift mode drives
--------------------------------------------

The placement report listed 60 slew violations, the worst at 1,272 ps against the 320 ps limit:

.. code-block:: text

   _089582_/A                            320.00 1272.06 -952.06 (VIOLATED)

The net is driven by a NAND2x1 whose other input is ``scan_mode``, and has 22 loads and 66 fF of wire. It is the reset bypass of a reset synchronizer, which passes the reset input straight through while ``scan_mode`` is high. The flow repaired with ``scan_mode`` held low by the functional constraints, so the net was a constant and ``repair_design`` left it alone, while the shift mode drives it. The placement stage now frees ``scan_mode`` for each ``repair_design`` and holds it low again for setup repair, so that the functional timing does not count the bypass. Run pl-06 had no slew, capacitance or fanout violation.

The layout picture below is pl-05's placement: the macro row along the north edge with the pulse store at the west end of it, and the M9 supply straps.

.. image:: pl-05.png
   :width: 100%
