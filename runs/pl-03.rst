Run pl-03: unconstrained scan ports
===================================

Runs pl-02 and pl-03 went through every step of the placement stage and stopped in its last check, which fails on any endpoint that the constraints leave open. In pl-02 it found 7,729:

.. code-block:: text

   Warning: There are 7729 unconstrained endpoints.
   [ERROR FLW-0002] the constraints leave endpoints or clocks open

Causes and fixes
----------------

The flow frees ``scan_en`` during placement, so that the scan enable tree is buffered and the shift paths are repaired, and pl-02 checked the constraints without putting the case analysis back. Every SE pin then counted as an endpoint without a clocked arrival. The stage now sets ``scan_en`` low again before its reports and checks, as the functional mode does.

pl-03 repeated the repair from pl-02's global placement and found 26 endpoints left:

.. code-block:: text

   Warning: There are 26 unconstrained endpoints.
     scan_out[0]
     ...
     u_farrow0.a[9]$_DFF_P_/SI
     u_lane_rx0.capture_data[1]$_DFF_P_/SI

They were the 13 scan outputs and the SI pins of the 13 first chain stages. The functional constraints had a false path from ``scan_in`` and to ``scan_out``, and OpenSTA's ``check_setup`` counts an endpoint that only false paths reach as unconstrained, as sign-off does. Both constraint files now give the scan ports 30% of their chain clock's period outside the block (300 ps on ``core_clk`` in the functional mode, 3 ns in shift), and ``signoff/ppmd.toml`` states the same budget. The early sign-off run on a stitched placement then passed lock, taps, constrained, sdc and exceptions.

.. list-table::
   :header-rows: 1

   * - Run
     - Unconstrained endpoints
     - ``core_clk`` WNS after repair
   * - pl-02
     - 7,729
     - −311 ps
   * - pl-03
     - 26
     - −324 ps
   * - pl-04
     - 0
     - −271 ps
