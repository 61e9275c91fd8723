Run dr-01: routing only the changed nets of a routed design
===========================================================

dr-01 tries the detailed router on rt-03's routed database (``6_2_route.odb``, before its ECO), with almost every wire kept, to find what an ECO that routes only its changed nets costs. Each trial is an OpenROAD script outside the flow at 8 threads, while other runs shared the machine, so the times are upper bounds.

Trials
------

Every trial takes the wires off a few signal nets (one in every 5,000, 10 nets) and keeps their guides. In rt-02's ECO the router had routed every net that carried a guide again over the old wires, so here the guides of every other net are cleared first.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Track assignment (vertical, horizontal wires)
     - Result
   * - t1 (rt-02 record)
     - none, guides kept
     - 308,314, 217,925 (as the full route)
     - stopped with DRT-1231 on ``u_lane_rx1.gen_word[6].stored[31]`` SE after 7.5 min
   * - t2
     - 10 nets, other guides cleared
     - 20,336, 15,265
     - stopped with the same DRT-1231 after 11 min of its first pass
   * - t3
     - as t2, and the wire of that pin's net (``net18931``, a scan enable branch) taken off
     - 20,379, 15,327
     - first pass ended after 46 min 31 s with 1,023 markers; stopped 7.5 min into the second pass

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1023.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      2      0      1      0
   EOL                  0      1      0      0      0      0      0      0
   Metal Spacing      295    626      0      3      0      2      0      0
   Recheck              0     32      0     21      0      8      0      1
   Short                0      7      1     13      0      6      0      1
   eolKeepOut           0      3      0      0      0      0      0      0
   [INFO DRT-0267] cpu time = 05:47:42, elapsed time = 00:46:31, memory = 22309.14 (MB), peak = 24027.11 (MB)

Findings
--------

- With the other guides cleared, track assignment handles about 7% of the wires, so the router no longer routes every net over its old wires.
- The DRT-1231 stop is on a pin of an unchanged net, and it goes once that net's wire is taken off and its guide is kept. The ECO stage now does this in a loop of up to four route runs, restoring the saved guide of each such net.
- The first pass still visits the whole die. It took as long as a full first pass (28 min at 12 threads in rt-03) and grew to the same 22 GB, and its 1,023 markers, mostly M1 and M2 spacing, lie far from the 10 changed nets. The router's first pass therefore works on every net of the die whatever is kept. An ECO route on this design costs at least one full pass. It ends with about 1,000 markers to clean rather than rt-03's 16,866. The second pass had reached 10% of the die after 7.5 min, so it too visits the whole die.

ECO stage trial (t4)
--------------------

The ECO stage of commit 25f662a ran on the same database at 6 threads: extraction, slew repair, setup repair restricted to Vt swaps and sizings with ``-match_cell_footprint``, hold repair, legalization of the changed cells, the guides of the unchanged nets kept aside and the wires taken off the changed nets.

.. code-block:: text

   worst slack max -39.0          tns max -4911.9        worst slack min 0.6
       final |       0 |     630 |        0 |      0 |     0 |    +0.1% |  -29.162 | ... |    513 | u_sample_window.align_step_ready$
   [INFO RSZ-0051] Resized 630 instances: 254 up, 0 up match, 0 down, 376 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   476 nets changed, to be routed again
   [INFO DRT-0184] Done with 5395 vertical wires in 9 frboxes and 4065 horizontal wires in 6 frboxes.
       Completing 30% with 677781 violations.
       elapsed time = 00:21:17, memory = 28026.16 (MB).

It was stopped there. The jump matches rt-02's ECO, whose first pass went from 0 markers at 20% of the die to 699,956 at 30% (runs/rt-02.rst), so the order of incremental global routing, which rt-03's record gave as that ECO's cause, does not explain it alone. The 254 upsized cells changed width despite ``-match_cell_footprint``, so their nets had to be routed again. The first pass rose to 677,781 markers at 30% of the die, where t3 with ten changed nets stayed near 1,000; the cause was not found. The ECO stage is back to routing every net, and its setup repair may buffer again, since swaps alone reached only -29.2 ps.

What was not run
----------------

- No trial ran to its end, so the time to a clean route and the changes in the kept wires were not measured.
- The cause of t4's markers was not looked for: whether they lie on the changed nets, on the moved cells or on kept wires.
