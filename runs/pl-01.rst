Run pl-01: first placement of the full RTL
==========================================

This was the first ``make place`` on the full RTL (the working tree after commit 7c42369). Synthesis gave 59,574 cells and 7,579 flip-flops, and the floorplan sized the core from them at 226.80 × 151.20 µm for 34,011 µm², wider than the plan's 211 × 141 µm because the cell area came out at 7,477 µm² against the plan's 7,000. The macro row left an east strip of 33.4 µm and a band of 67.2 µm under it.

Global placement finished at −268 ps on ``core_clk``, and the stage then stopped in the scan script:

.. code-block:: text

   [ERROR FLW-0032] synchronizer stage u_lane_rx0.u_write_gray_sync.stage1\[0\]$_SDFF_PP0_ feeds 0 flip-flops

Cause
-----

The scan script pairs each synchronizer first stage with the stage it feeds, so that the chain runs from the first stage straight into the second and never ends on a first stage. It followed the first stage's output through buffers and inverters only. The synchronizers of the RTL clear their stages synchronously, so the first stage reaches the second through the clear gate, and the search found nothing.

Fix
---

The script now follows the output through up to three gates of any kind to the flip-flops that it feeds, and still stops if it finds other than exactly one. The run also showed that ``u_reg_port.u_port_reset_sync``, an ordinary two-stage synchronizer that carries the hk reset into ``core_clk``, was left off the chains because its name contains ``reset_sync``. The script now keeps only flip-flops with an asynchronous reset off the chains, which are exactly the stages of the ``ppmd_reset_sync`` instances, and stops on any other flip-flop that has no scan twin.
