Run rt-01: first pass through clock trees and routing
=====================================================

rt-01 took the RTL of commit 3190025 (placement as in pl-12, repeated at 8 threads with the same figures) through the clock trees, global and detailed routing, fill and the GDS, with the stages of commit c24bc92 and later. It is the first routed database of the full design, and its purpose is to show every class of violation.

Clock trees
-----------

Four attempts at the tree stage decided its script:

- The tree builder stopped with ``CTS-0118`` (no layout for its dummy load cell ``CKINVDCx5p33_ASAP7_75t_L``) whenever both corners were loaded. The stage now builds without dummy loads.
- The first hook-up of the SRAM clock pins chose the nearest clock net that fed registers, and two macros landed behind clock gates (``u_tap_estimator.store1.read_clk`` and ``sums_clk``). That would have changed the function, so the search now follows ``core_clk`` from its port through buffers only.
- Hung on the nearest ungated leaf nets, the macros were clocked at 355 to 384 ps at SS, 40 to 80 ps after the registers around them, and 527 write inputs broke hold at FF by up to 92 ps against the macros' 50 ps hold time. Each macro now has a BUFx12f of its own, fed three levels above the nearest register leaf, which brought the macros to 294 to 344 ps.
- Clustering the 70 clock gates on ``core_clk`` more finely (8 within 50 µm) brought the gates earlier, but widened the spread of the registers from 72 to 100 ps, so the default gate clustering stayed.

The stage's report step then stopped on ``report_worst_slack -corner`` (``STA-0562``), which this OpenROAD does not have, after a 35-minute repair that was lost with it. Each stage now writes its database before its reports.

After the tree, setup repair took ``core_clk`` from -157.4 to -20.1 ps (1,922 cells resized, 117 buffers) and hold repair inserted 3,541 buffers (+3.9% area), most of them on scan inputs and on the SRAM write inputs.

.. code-block:: text

   worst slack max -20.2
   tns max -3146.6
   worst slack min 1.0
   Design area 18074 um^2 51% utilization.

The clock report on this database (placement parasitics, so estimates):

.. code-block:: text

   sinks          corner     count   largest      mean  limit result    skew  limit result
   core_clk       SS          5701     357.4     305.0    350 FAIL      89.6     80 FAIL
   core_clk SRAM  SS             8     355.4     318.4    350 FAIL         -      - -
   core_clk       FF          5701     244.8     196.2    350 PASS      77.6     80 PASS
   lane0_clk      SS           572     209.1     202.3    350 PASS      26.0     80 PASS

The ``core_clk`` tree misses both limits at SS by about 8 ps. The builder delays the ungated register branch by four buffers (about 80 ps at SS) to match the branch through the clock gates, whose 70 gates are clustered by four over up to 168 µm. A shorter gate branch would let the whole tree start earlier. The lane trees are at most 226 ps with at most 32 ps of skew, and every Gray bit reaches its first synchronizer stage within 137 ps, with at most 37 ps between bits.

Global routing
--------------

Global routing found no overflow. The busiest layer is M2 at 33% of its capacity after the 50% reservation, and M5 to M7 are almost empty, so the core is larger than routing needs.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              512567        167651           32.71%             0 /  0 /  0
   M3              935165        226099           24.18%             0 /  0 /  0
   M4              779273        151597           19.45%             0 /  0 /  0
   Total          4574665        686124           15.00%             0 /  0 /  0

With global-route parasitics, setup read -59.8 ps and hold -23.1 ps. Hold repair inserted buffers on 507 endpoints, after which setup read -71.9 ps (TNS -35.6 ns) and hold +12.9 ps. Setup was not repaired again at this stage, because routed parasitics have read better than global-route ones on this kit and a second setup pass takes about 20 minutes. The worst endpoints are the window buffer again, behind ``align_ready``.

Detailed routing
----------------

The first detailed routing ran all passes at 8 threads. Its first pass took 42 minutes and left 16,548 markers, and the second had reached 10% after 10 more minutes, which put the end of routing beyond the time left for a sign-off run. The run was stopped there. The stage now ends routing with ``-droute_end_iter 1``, which was taken to mean the first pass alone but runs passes 0 and 1. It was repeated at 14 threads, so that the whole sign-off could run on a routed database, however dirty, and count every class of violation. The next routed run must let the later passes clear the markers.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16548.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 16548 violations.

The two passes took 20 and 28 minutes at 14 threads, in 24 GB, and left 1,911 markers: 573 end-of-line keep-outs on M2, 229 spacing faults on M3, 432 rechecks, 143 end-of-line faults, 70 shorts and 90 cut-spacing faults on V3 to V5. The signal wiring is 401,878 µm, all on M2 to M7, with 677,877 vias.

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0     67      0     21      0      2
   EOL                  0    120     23      0     31      0      2      0
   Metal Spacing       28     41    229      0     64      0     13      0
   Recheck              7    240    159      0     24      0      2      0
   Short                0     45     11      0     11      0      3      0
   eolKeepOut           0    573     72      0    117      0      6      0

Finishing
---------

The finishing stage stopped twice: the placer found no filler for the RVT and SLVT rows (``DPL-0050``) when only LVT fillers were offered, and ``read_spef`` and ``report_power`` need a corner (``STA-0103``) with two corners loaded. Fillers of all three flavours are now offered, the SPEF is read for each corner, and power is left to sign-off. With OpenRCX parasitics at SS the routed design reads:

.. code-block:: text

   worst slack max -47.6
   tns max -5806.0
   worst slack min 1.7
   tns min 0.0

Setup came out 24 ps better than at global route, as expected on this kit, but still misses by 47.6 ps. The 20 worst endpoints are the window buffer behind ``align_ready`` (``u_sample_window.buffer[276]`` and its neighbours), which lies in the west zone, far from the NCO that decides it. Twenty-eight pins break the 320 ps slew limit, the worst the scan input of ``u_symbol_buffer.bank_address[0]`` at 431 ps.

Own checks on the final database
--------------------------------

.. code-block:: text

   sinks          corner     count   largest      mean  limit result    skew  limit result
   core_clk       SS          5701     332.3     284.6    350 PASS      89.7     80 FAIL
   core_clk SRAM  SS             8     326.4     296.2    350 PASS         -      - -
   core_clk       FF          5701     230.7     184.7    350 PASS      78.8     80 PASS
   lane3_clk      SS           572     213.7     204.0    350 PASS      36.8     80 PASS
   hk_clk         FF            71      91.4      84.0      - -          8.6     80 PASS
   u_lane_rx1 write   SS        5    100.7    135.8    600 PASS     35.1    250 PASS

The Gray pointers on the final database, from the launching register's clock pin to the first synchronizer stage:

.. code-block:: text

   bus                corner bits smallest  largest  limit result   skew  limit result
   u_lane_rx0 write   SS        5    102.8    132.9    600 PASS     30.0    250 PASS
   u_lane_rx0 write   FF        5     53.5     67.0    600 PASS     13.5    250 PASS
   u_lane_rx0 read    SS        5    101.6    129.8    600 PASS     28.2    250 PASS
   u_lane_rx0 read    FF        5     51.4     66.4    600 PASS     15.0    250 PASS
   u_lane_rx1 write   SS        5    100.7    135.8    600 PASS     35.1    250 PASS
   u_lane_rx1 write   FF        5     52.1     68.7    600 PASS     16.7    250 PASS
   u_lane_rx1 read    SS        5    107.3    125.9    600 PASS     18.7    250 PASS
   u_lane_rx1 read    FF        5     53.9     67.1    600 PASS     13.2    250 PASS
   u_lane_rx2 write   SS        5     99.7    133.8    600 PASS     34.1    250 PASS
   u_lane_rx2 write   FF        5     51.5     67.3    600 PASS     15.8    250 PASS
   u_lane_rx2 read    SS        5     99.8    123.2    600 PASS     23.4    250 PASS
   u_lane_rx2 read    FF        5     50.4     63.1    600 PASS     12.7    250 PASS
   u_lane_rx3 write   SS        5     99.4    130.5    600 PASS     31.0    250 PASS
   u_lane_rx3 write   FF        5     51.1     65.5    600 PASS     14.4    250 PASS
   u_lane_rx3 read    SS        5    103.7    126.2    600 PASS     22.5    250 PASS
   u_lane_rx3 read    FF        5     52.2     64.7    600 PASS     12.5    250 PASS

With extracted parasitics the ``core_clk`` insertion fell to 332.3 ps, within its limit, but the skew stayed at 89.7 ps at SS. Every lane tree and every Gray bus passes at both corners. All 13 scan chains flush on the final netlist, the SLVT share is 19.2% and the floorplan and scan check passes. The four-state run of the final netlist finds ``scan_out`` unknown after every reset, because four chains end on flip-flops that no reset clears. No other output is ever unknown. The four-state run of the RTL cannot run, because Icarus rejects four constructs of the RTL. The hand-off views (GDS, LEF, netlist, SPEF, both SDC files and a Liberty model for each mode at SS and FF) were written from this database.

Sign-off
--------

The whole ``signoff run signoff/ppmd.toml --record`` on the final database and GDS took 23 minutes and ended ``SIGNOFF FAIL``, with 21 checks passing, 6 not applicable and 7 failing. The run was made before the failures were listed in signoff/pending, and it wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Class of violation
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - every bench run also passes on the synthesized and the final netlist
   * - size, structure, crossings, equiv, rtl
     - pass
     - the final netlist equals the synthesized one and the RTL with ``scan_en`` at 0
   * - placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     - 94.4 mW over the workload at TT, 74.6 mW of it the macros' assumed power
   * - slack
     - fail
     - setup/func/SS -47.6 ps (552 endpoints, TNS -5.8 ns); setup/shift -2.63 ns on 9 endpoints from ``core_rst_n``; removal/shift -68 ps on the 12 reset synchronizer stages. Hold passes in the functional mode at every corner (+3.7 ps at FF).
   * - clocks
     - fail
     - clock-pin slew 63.5 ps against 60 ps at TT on 6 pins
   * - electrical
     - fail
     - 16 pins over the 320 ps slew limit at SS, 22 at FF
   * - routing
     - fail
     - 1,350 router markers in 22 rules
   * - drc
     - fail
     - 45 markers in 5 rules that stock blocks do not break (M4 spacing and bends, V4 and V5 spacing), in 77 of 384 windows
   * - lvs
     - fail
     - 65 shorts
   * - ir
     - fail
     - 5.18% on VDD and 4.10% on VSS, at the SRAM clock buffers at the top of the core

The routing, DRC and LVS failures all follow from stopping the router after two passes. The shift-mode misses come from the shift SDC, which does not bound the reset wires as the functional one does. The drop is worst where the SRAM clock buffers were placed, at the top edge between the macro row's channel and the core edge, and needs a look at how the rails there reach the mesh. The setup miss is the path from the window's decisions to its buffer, which the RTL freeze leaves to placement and repair: a setup pass after global routing and a fence that keeps the window beside the NCO are the next steps.

Still unchecked: the clock tree was judged by the project's report only with the SDC's derates, and the GDS was checked by the flow's deck on a fifth of its windows, as sign-off draws them.
