Run sc-01: scan chains ordered by clock leaf on rt-04's tree
============================================================

sc-01 orders the 13 scan chains of rt-04's tree database (``5_1_tree.odb``, written by the tree stage before legalization and hold repair) with ``order_scan_chains`` from ``flow/scan_order.tcl``, and compares the shift paths before and after. The flow files are those of rt-04 (commit efd7d65, unchanged up to the tree stage at 3a11e98). A copy of the database was loaded as ``flow/cts.tcl`` times it: both corners' libraries, ``constraints/ppmd_func.sdc`` with propagated clocks, M5's resistance on clock wires and parasitics estimated from placement. Every figure below is from sc-01, with estimated parasitics.

Each database then went through the rest of the tree stage as ``flow/cts.tcl`` runs it: legalization, setup repair, removal of scan-input buffer strings, hold repair of the functional paths at 15 ps with the scan inputs' checks set false, hold repair of every path at 5 ps with ``scan_en`` free, and legalization again. rt-04's order ran at 2 threads and the new order at 1. The repair gives slightly different results at different thread counts, and rt-04's order at 2 threads inserted 2,034 shift hold buffers where rt-04 itself, at 12, inserted 2,035.

Cause
-----

The scan stage stitches each chain by location, in bands that alternate in direction, before the clock tree exists. On rt-04's tree, 5,325 of the 7,880 hops joined flip-flops on different leaves (the net on the clock pin). The lane chains changed leaf on 518 to 541 of their 569 hops, because each lane's word gates drive registers that lie interleaved. Of the 1,812 scan inputs below 5 ps of hold slack at FF, 1,806 sat on such hops and 6 on the first flip-flop after a scan_in port. None sat on a hop inside one leaf. The worst joined a metric register behind a gate clone to a symbol buffer register on the ungated tree:

.. code-block:: text

   142.9 ^ u_metric.symbol_data[79]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     launch, FF early
   188.8 ^ u_symbol_buffer.bank2.read_pending$_DFF_P_/CLK                capture, FF late
   -34.2   slack (VIOLATED)

A hop needs hold buffers when its capturing flip-flop is clocked later than its launching one, counted from their common branch point, with the capturing side late and the launching side early.

Fix
---

``order_scan_chains`` keeps each chain's scan_in net, its members, its last flip-flop (the scan_out gate and its buffers sit beside it) and each synchronizer first stage followed by its second stage. It groups the other flip-flops of a chain by leaf. Starting at the scan_in buffer, it takes the leaf with the least cost next, where the cost is the wire to that leaf's nearest flip-flop plus 5 µm for every picosecond of hold skew of the hop at FF. The skew is the capturing leaf's mean arrival past the common branch point, scaled by 1.05/0.95, less the launching leaf's. The flip-flops of a leaf follow by nearest neighbour. The scan inputs are then connected to the new predecessor's QN net, buffers left driving nothing are removed (3 on rt-04) and every chain is traced again against the new order. It took 26 s at 1 thread.

It stops with an error on a scan_in that reaches no flip-flop (FLW-0060), a chain that does not end (FLW-0061), a synchronizer first stage not followed by its second stage (FLW-0062), a traced chain that differs from the new order (FLW-0063), and scan flip-flops that no chain reaches (FLW-0064). It was run on rt-04's database with one chain cut, and again with a synchronizer pair split, and stopped on both before changing anything:

.. code-block:: text

   chain 3: scan input of u_sample_window.buffer\[560\]$_DFF_P_ left open
   [ERROR FLW-0064] the chains reach 7299 of 7893 scan flip-flops
   chain 0: u_lane_rx0.u_write_gray_sync.stage1\[3\]$_SDFF_PP0_ placed between u_lane_rx0.u_lane_state_sync.stage1\[0\]$_DFF_P_ and u_lane_rx0.u_lane_state_sync.q\[0\]$_DFF_P_
   [ERROR FLW-0062] chain 0: u_lane_rx0.u_lane_state_sync.stage1\[0\]$_DFF_P_ is not followed by its second stage

The tree stage calls it after the long clock leaves are split and the early branches are delayed (see runs/dr-02.rst), so that every register's leaf and arrival are final, and before the database is written and hold is repaired. The reordered chains have not yet been through the tree stage with that delay in place.

Results
-------

.. code-block:: text

   chain 0: 693 flip-flops on 69 leaves, leaf changes 328 to 75, scan wire 1588 to 1864 um
   chain 7: 693 flip-flops on 112 leaves, leaf changes 435 to 112, scan wire 1779 to 2341 um
   chain 8: 570 flip-flops on 72 leaves, leaf changes 518 to 74, scan wire 1065 to 2189 um
   scan chains ordered by clock leaf: scan wire 17220 to 25756 um, 3 scan input buffers removed

   rt-04 order, shift pass:
   [INFO RSZ-0046] Found 1838 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2034 hold buffers.
   leaf order, shift pass:
   [INFO RSZ-0046] Found 55 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 68 hold buffers.

The scan-input counts are taken with ``find_timing_paths -path_delay min -corner CORNER -to`` every SI pin with ``-slack_max 5`` and ``scan_en`` free. The hold buffers by class are from ``scripts/instance_count.py`` on the repaired databases. Scan wire is the sum of the Manhattan distances between neighbours on a chain.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - rt-04 order
     - leaf order
   * - leaf changes along the chains
     - 5,325
     - 1,029
   * - scan wire (µm)
     - 17,220
     - 25,756
   * - SI endpoints below 5 ps at SS (shortfall, ps)
     - 130 (−1,359.2)
     - 6 (−172.0)
   * - SI endpoints below 5 ps at FF (shortfall, ps)
     - 1,812 (−8,768.7)
     - 51 (−334.8)
   * - SI endpoints below 0 ps at SS (TNS, ps)
     - 87 (−833.4)
     - 5 (−144.2)
   * - SI endpoints below 0 ps at FF (TNS, ps)
     - 546 (−4,004.2)
     - 21 (−182.5)
   * - setup before repair, SS (WNS, violating endpoints)
     - −51.5 ps, 887
     - −72.4 ps, 917
   * - setup after repair, SS (WNS)
     - −4.83 ps
     - −4.96 ps
   * - hold buffers, functional pass (15 ps)
     - 891
     - 863
   * - hold buffers, shift pass (5 ps)
     - 2,034
     - 68
   * - hold buffers on scan inputs
     - 2,025
     - 58
   * - hold buffers in all
     - 2,925
     - 931
   * - instances, fill apart
     - 64,582
     - 62,593
   * - worst slack after repair, SS max / min (ps)
     - 0.4 / 16.5
     - 1.2 / 9.7
   * - worst slack after repair, FF max / min (ps)
     - 276.8 / 3.5
     - 277.0 / 3.8

Of the 51 scan inputs still below 5 ps at FF before repair, 44 follow a leaf change, 6 are first flip-flops fed from their scan_in port and one is a chain's kept last flip-flop.

The setup figure before repair is worse because some QN outputs now drive a longer scan hop. The worst path starts at ``u_farrow2.sample[1]``, whose QN carries 10.8 fF and takes 124.1 ps at SS. Setup repair brings it back to within 0.13 ps of rt-04's order.

Checks
------

The scan shift simulation (``scripts/scan_shift.py``) was run on the reordered tree database. It traced and flushed every chain in 5 min 14 s:

.. code-block:: text

   pass chain 0 path: 693 flip-flops on core_clk, 693 inversions to scan_out[0]
   pass chain 8 path: 570 flip-flops on lane0_clk, 570 inversions to scan_out[8]
   pass scan flip-flops on chains: 7893 of 7893
   pass chain 0 flush: pattern inverted at scan_out[0] after 693 cycles, 757 bits compared
   pass chain 12 flush: pattern inverted at scan_out[12] after 69 cycles, 1381 bits compared
   every chain flushed, 13 chains and 7893 flip-flops

The floorplan and scan check (``scripts/check_floorplan.py``) passed on the same database, with every chain in its domain, gated by ``scan_mode`` and each synchronizer first stage followed by its second. Every chain keeps its members, its first net and its last flip-flop, so chain lengths and inversion parity are those of rt-04.

Not run
-------

The tree stage was not run with ``order_scan_chains`` in it. The reordered database was made by loading rt-04's tree database, ordering and writing it again, which is the state in which the stage calls the procedure. Global routing, its hold repair, detailed routing and sign-off were not run on the reordered design, so the effect of the 8.5 mm of extra scan wire on routing and on the hold buffers after global routing is not known. The scan shift simulation was not run on the repaired database. The weight of 5 µm per picosecond was chosen from rt-04's hops and was not tried at other values in the flow.
