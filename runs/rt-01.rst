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

The first detailed routing ran all passes at 8 threads. Its first pass took 42 minutes and left 16,548 markers, and the second had reached 10% after 10 more minutes, which put the end of routing beyond the time left for a sign-off run. The run was stopped there. The stage now stops after the first pass (``-droute_end_iter 1``), which was repeated at 14 threads, so that the whole sign-off could run on a routed database, however dirty, and count every class of violation. The next routed run must let the later passes clear the markers.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16548.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 16548 violations.
