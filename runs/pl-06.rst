Run pl-06: buffer strings on the scan inputs
============================================

pl-06 placed the RTL of the working tree after commit e0ea7a7, with ``scan_mode`` freed for electrical repair. It had no slew, capacitance or fanout violation, and setup improved again:

.. code-block:: text

   worst slack max -102.46
   tns max -30843.84
   worst slack min 9.75
   Design area 17337 um^2 51% utilization.

Of the 1,037 failing endpoints, 705 were inside the sample window (``start_ready`` into the window buffer, −87.5 ps) and 65 from the window into the NCO (``start_ready`` to ``plus_align``, −102.5 ps). The Farrow's first stage was down to −52.5 ps and ``u_nco.basepoint`` into the Farrow's v1 and v2 to −57.3 ps.

One failing endpoint was a scan input, which should be a short hop between neighbouring flip-flops:

.. code-block:: text

     3    2.98   45.02   70.43   70.43 v u_ted.trail_level_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.61   10.88   31.36  101.79 v rebuffer24867/Y (BUFx2_ASAP7_75t_L)
     1    0.87    9.94   22.33  124.12 v rebuffer24866/Y (BUFx2_ASAP7_75t_L)
   ...
     1    0.72    9.38   21.31 1006.90 v rebuffer24812/Y (BUFx2_ASAP7_75t_L)
                  9.38    0.04 1006.94 v u_slot_assembly.slope_store[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

Setup repair had strung 44 buffers between the register output and the next scan input, adding one a pass to shield the critical output from the scan load. The functional mode times the scan inputs too, since the kit's scan flip-flops check SI whatever SE is, so such a string costs a real endpoint and area. The placement stage now removes every buffer that feeds nothing but a scan input after each setup repair. On pl-06's database that removed 153 buffers, moved the worst slack from −102.46 to −102.69 ps, and left the worst scan input at +492 ps.

The stage checks the names before it calls ``remove_buffers``: given a list that matched nothing, the command removed all 11,730 buffers of the design in a trial, as the tool notes warn.

In pl-07, with the removal in the stage, each round found at most one such buffer, and no scan input was among the failing endpoints. Its worst path, from ``u_sample_window.start_ready`` to ``u_nco.basepoint``, crosses 35 cells that are nearly all SLVT, with little wire, so it is for the RTL to shorten.
