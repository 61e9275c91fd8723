# Runs

Flow runs of the full design, newest last. Timing is at SS (0.63 V, 100 °C) in the functional mode with 5% derates and the setup uncertainties, estimated from placement with ideal clocks unless the row names the parasitics, so hold is shown for completeness only in placed rows. Overflow is global placement's routability estimate, or global routing's where the row says so. DRC counts the detailed router's markers. Area counts cells, taps and macros.

| Run | RTL | Stage reached | WNS core_clk (ps) | TNS (ns) | Hold (ps) | Overflow | DRC | Area (µm²) | Record |
|---|---|---|---|---|---|---|---|---|---|
| pl-01 | after 7c42369 | global placement, stopped in scan | −268 (after global placement) | not kept | not kept | not kept | not routed | not placed | [pl-01](pl-01.rst) |
| pl-02 | after 7e5c7a0 | placement, stopped in the final check | −311 | −299.3 | not kept | not kept | not routed | not kept | [pl-03](pl-03.rst) |
| pl-03 | as pl-02 | placement from pl-02's global placement, stopped in the final check | −324 | −270.8 | 9.7 | not kept | not routed | not kept | [pl-03](pl-03.rst) |
| pl-04 | after e819b6b | placed | −271.5 | −277.3 | 9.8 | not kept | not routed | 17,259 (50.3%) | [pl-04](pl-04.rst) |
| pl-05 | after f7eb538 | placed | −110.4 | −54.4 | 9.8 | 0.352 | not routed | 17,435 (50.8%) | [pl-05](pl-05.rst) |
| pl-06 | after e0ea7a7 | placed | −102.5 | −30.8 | 9.8 | 0.323 | not routed | 17,337 (50.6%) | [pl-06](pl-06.rst) |
| pl-07 | after 1eba66b | placed | −138.9 | −47.4 | 9.8 | 0.406 | not routed | 17,263 (50.3%) | [pl-07](pl-07.rst) |
| pl-08 | as pl-07 | stopped in legalization | −184.4 (after the first repair) | −53.6 | not reached | not kept | not routed | not placed | [pl-08](pl-08.rst) |
| pl-09 | as pl-07 | placed, with the supply check through the grid | −138.9 | −47.4 | 9.8 | 0.406 | not routed | 17,263 (50.3%) | [pl-07](pl-07.rst) |
| pl-10 | as pl-07 | placed from pl-09's global placement, scan flip-flops open to repair | −79.2 | −6.3 | 9.8 | as pl-09 | not routed | 17,274 (50.3%) | [pl-10](pl-10.rst) |
| pl-11 | as pl-07 | placed, the committed flow from synthesis, 28 minutes | −79.2 | −6.3 | 9.8 | 0.406 | not routed | 17,274 (50.3%) | [pl-10](pl-10.rst) |
| pl-12 | 3190025 | placed, flow of 842f4c3 from synthesis, 27 minutes | −11.7 | −0.036 | 9.8 | 0.099 | not routed | 17,033 (48%) | [pl-12](pl-12.rst) |
| pl-13 | 3190025 | placed, flow of 4bd8651, 8 threads, as the start of rt-01 | −11.7 | −0.036 | 9.8 | 0.099 | not routed | 17,033 (48%) | [pl-12](pl-12.rst) |
| rt-01 | 3190025 | clock trees, global and detailed routing (two passes), fill, GDS, whole sign-off run, flow of ae2de7f | −47.6 | −5.8 | 1.7 | 0 (global route) | 1,911 router markers | 18,118 (51.4%) | [rt-01](rt-01.rst) |
| rt-02 | 350f1f2 | `make signoff` from a clean clone of f6c74a7 at 12 threads, resumed at detailed routing at a43b3d3: placement, clock trees, global and detailed routing to the end; the timing ECO did not converge and was stopped | −39.0 (routed, before the ECO) | −4.9 | 7.0 (routed, before the ECO) | 0 (global route) | 2 router markers | 18,224 (52%) | [rt-02](rt-02.rst) |
| rt-02b | 350f1f2 | rt-02's routed database finished without the ECO at a43b3d3: fill, extraction, GDS, views, whole sign-off run (SIGNOFF FAIL, 20 passed, 4 open) and own checks | −39.0 (sign-off) | −4.9 | −1.2 at FF (sign-off) | 0 (global route) | 2 router markers, no judged DRC marker, 0 shorts | 18,224 (52%) | [rt-02](rt-02.rst) |
| rt-03 | 350f1f2 | `make signoff` at 3962be4 in rt-02's clone, stages to detailed routing kept by equal keys: timing ECO with a full second route (2 markers), fill, GDS, views, whole sign-off run (SIGNOFF FAIL, 24 passed, 3 open, clocks failed only on a stale pending row) and own checks | −50.0 (sign-off) | −13.6 | −13.0 at FF (sign-off) | 0 (global route) | 2 router markers, no judged DRC marker, 0 shorts | 18,243 (51.7%) | [rt-03](rt-03.rst) |
| ct-01 | 350f1f2 | the planned clock tree of c99caec built on rt-03's placed database, up to the tree (5_1_tree.odb), 4 threads | not timed | not timed | not timed | not routed | not routed | as rt-03 | [ct-01](ct-01.rst) |
| dr-01 | 350f1f2 | detailed-routing trials on rt-03's routed database with only a few nets routed again, and the ECO stage of 25f662a; each stopped | −39.0 (extracted, before the ECO) | −4.9 | 0.6 | not rerun | 1,023 (t3, first pass); 677,781 at 30% of t4's first pass | as rt-03 | [dr-01](dr-01.rst) |
| rt-04 | 4bcb916 | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at 24fd9a3, restarted from the floorplan (820ab8f) and the clock trees (102bf6c), flow of efd7d65 to detailed routing (no marker), ECO of 1c13a7f with the splice of 7e31eb4 run by hand, fill, GDS, views, whole sign-off run (SIGNOFF FAIL: 24 passed, drc failed, routing, slack and electrical open) and own checks | −19.0 (sign-off, 2 endpoints) | −0.021 | +4.4 at FF (sign-off) | 0 (global route) | 0 after detailed routing; 292 router markers and 108 judged DRC markers after the ECO | 17,341 (49%) | [rt-04](rt-04.rst) |
| sc-01 | 4bcb916 | scan chains ordered by clock leaf on rt-04's tree database, then the rest of the tree stage, 1 and 2 threads | −4.96 (tree stage, placement estimate) | not kept | +3.8 at FF (placement estimate) | not routed | not routed | as rt-04 | [sc-01](sc-01.rst) |
| dr-02 | 3190025 and 4bcb916 | ECO route trials with the other wires held as special nets on rt-01's routed database, and the Vt skew repair on rt-04's tree, global-route and routed databases | −47.6 to +3.1 (rt-01, ECO estimate) | not kept | +5.2 (rt-01, ECO estimate) | not rerun | 0 (14 nets); 15, stopped (346 nets) | as rt-01 | [dr-02](dr-02.rst) |
| rt-05 | 4bcb916 | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at 0a0455e, make restarted at 1cce552 after global routing and at 5b541bc after detailed routing, each time with every earlier stage key unchanged: detailed routing to its end (2 h 6 min, no marker), ECO (38 min, 38 nets routed), fill, GDS, views, whole sign-off run (SIGNOFF FAIL: 24 passed, slack failed only on a stale pending row, routing, drc, electrical and rebuilt open) and own checks (all passed); a second ECO at f171e13 lost with the machine | +7.49 (sign-off) | 0 | +1.87 at FF (sign-off) | 0 (global route) | 0 after detailed routing; 1 router marker and 1 DRC marker after the ECO | not kept | [rt-05](rt-05.rst) |
| dr-03 | 4bcb916 | ECO trials on rt-04's files: the router's checker on the spliced design and rounds of routing its markers' nets, the via resistance gap, a second ECO pass, and the ECO that keeps wires first | −10.7 to +8.0 (rt-04, ECO estimate) | not kept | +0.8 (ECO estimate) | not rerun | 321, 226, 198 markers on routed nets in three rounds of 1,124, 420 and 273 nets; 12 after routing 26 nets | as rt-04 | [dr-03](dr-03.rst) |
| rt-06 | 4bcb916 | `make cts` at f171e13 from an empty build folder, then `make signoff SIGNOFF_FLAGS=--record` at 79535d7 with every earlier stage key unchanged: global routing repairing setup to zero, detailed routing (no marker), ECO (92 nets in seven rounds), fill, GDS, views, whole sign-off run (SIGNOFF FAIL only on three pending rows with nothing left to cover and on the unreleased views; every figure met) and own checks (all passed), 2 h 31 min in all; views released at d34b2b7 and the sign-off run again there | +10.16 (sign-off) | 0 | +1.69 at FF (sign-off) | 0 (global route) | 0 after detailed routing (14,627 after the first pass); 0 router and 0 judged DRC markers at sign-off | 17,096 (cells 8,669, macros 8,427) | [rt-06](rt-06.rst) |
| rt-07 | 4bcb916 | `make signoff` from an empty build folder at 55c3611 (cells over the macro row moved to the side of their nets before legalization), stopped in its tree stage when rt-06 signed off | not kept | not kept | not kept | not routed | not routed | not kept | [rt-06](rt-06.rst), trials |
| rel-1.0a | 4bcb916 | release run of the first cut: `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at d34b2b7, 2 h 59 min; every figure as rt-06; SIGNOFF FAIL on `rebuilt` alone (model arc order), `--release` the same | +10.16 (sign-off) | 0 | +1.69 at FF (sign-off) | 0 (global route) | 0 at sign-off (14,627 after the first pass) | as rt-06 | [release-1.0](release-1.0.rst) |
| dr-04 | 4bcb916 | the first detailed-routing pass alone on the global-routed database of the release run of d34b2b7 (flow key 1142311a5f38), 10 threads, its markers read by class, layer, tile and unit | as rt-06 | 0 | as rt-06 | 0 (global route) | 14,627 after the first pass: 9,726 on M2, 3,201 on M3; 16% in the 12 densest west-zone tiles | as rt-06 | [dr-04](dr-04.rst) |
| rel-1.0 | 4bcb916 | release run of release 1.0: `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at c3a31f3, 2 h 36 min; every figure as rt-06; SIGNOFF PASS (29 passed), own checks passed, `--release` SIGNOFF PASS (30 passed) | +10.16 (sign-off) | 0 | +1.69 at FF (sign-off) | 0 (global route) | 0 at sign-off (14,627 after the first pass) | as rt-06 | [release-1.0](release-1.0.rst) |
| ct-02 | 4bcb916 | tree stage with smaller H-tree buffers (`-root_buf` BUFx12f and BUFx8, `-tree_buf` BUFx8 and BUFx12f) on the placed database of the release run of d34b2b7, 3 threads; two through global routing and the first detailed-routing pass | −0.6 and −6.6 (tree stage); −16.7 and −33.3 (global route) | not kept | +4.3 at FF (tree stage) | 0 (global route) | 14,815 and 14,901 after the first pass | as rt-06 | [ct-02](ct-02.rst) |
| dr-05 | 4bcb916 | the router's checker alone on the row y = 60 to 80 µm of the detailed-routed database of the release run of d34b2b7, before the ECO, 4 threads | as rt-06 | 0 | as rt-06 | 0 (global route) | 120 checker markers (140 on the router's grid), 84 of them the ECO's first-check markers on kept nets | as rt-06 | [dr-05](dr-05.rst) |
| pl-13 | 4bcb916 | placement trials on the release 1.1 outline: lane capture registers held beside their pins, partial blockages beside the lane pins (55%, 85% and 80% over 30 µm or the whole west zone) in global placement without timing at 2 threads, and the flow's placement stage at 3b76f2e with the 85% blockage, 12 threads | +0.53 (placed, 3b76f2e) | 0 | 9.98 | not kept | not routed | 16,591 placed (50.5% of the new core) | [pl-13](pl-13.rst) |
| gr-01 | 4bcb916 | global-route stage of d90dd67's parent (setup repaired to zero) on a trial tree database of 3b76f2e, 12 threads, stopped 17 min 30 s into its setup repair | −52.4 (global route, before repair) | not kept | 2.2 | 0 (global route) | not routed | not kept | [gr-01](gr-01.rst) |
| gr-02 | 4bcb916 | rt-08's global-route stage with layer resistance and capacitance fitted to rt-08's extraction and setup repaired to zero, on rt-08's tree database, 4 threads | −0.2 (global route, fitted layers) | not kept | 16.8 at SS, 5.0 at FF | 0 (global route) | not routed | not kept | [gr-01](gr-01.rst) |
| rt-08 | 4bcb916 | release 1.1 outline: `make signoff SIGNOFF_FLAGS=--record` in a clone, synthesis copied, flow of f2959b8 (placement and tree stage at 41fb0a7, global routing at d90dd67, ECO at f2959b8 after a first ECO stopped with FLW-50), 12 threads; finished database written, stopped at the GDS merge (no ORFS log folder, since synthesis was copied); sign-off not reached | +4.6 (finished design, flow estimate at SS) | 0 | −0.6 at FF (flow estimate) | 0 (global route) | 14,414 after the first pass, 0 at the end | 17,030 (51.9%) | [rt-08](rt-08.rst) |
| rt-09 | 952f9a7 | release 1.1 outline with the deskew and register-port fixes: `make gds views` from an empty build folder in a clone, flow of d1463ca, 12 threads; stopped in the timing ECO (RSZ-0074 in the setup repair by any move) | −82.5 (extracted, before the ECO's repair) | −15.7 | +4.0 (extracted) | 0 (global route) | 14,227 after the first pass, 0 at the end | not kept | [rt-09](rt-09.rst) |
| rt-10 | 952f9a7 | release 1.1 candidate: `make gds views` from an empty build folder at 780e906 (synthesis with the area script), 12 threads, ECO run again at 2d8779a; views released at 1bef658 and `make signoff SIGNOFF_FLAGS=--record` there (SIGNOFF FAIL, 28 passed, electrical failed on 2 slew pins) | +5.04 (sign-off) | 0 | +5.01 at FF (sign-off) | 0 (global route) | 13,831 after the first pass, 0 at the end; 0 after the ECO | 17,176 (52.6%) | [rt-10](rt-10.rst) |
| rt-11 | 952f9a7 | rt-10's tree database with the north strip closed to M2 and M3 (db8ba2e) and a 60 ps skew target (d18b204): global and detailed routing, ECO stopped once with FLW-50 and run again at 26e1f9c; the session ended in its route rounds | −0.8 (global route), +5.7 (ECO estimate) | 0 | +0.5 (ECO estimate) | 0 (global route) | 14,029 after the first pass, 0 at the end; 144, 107 and 160 checker markers in the ECO's first three rounds | not finished | [rt-11](rt-11.rst) |
| eco-01 | 952f9a7 | the ECO of 30d7b4e (wires put back, skew target at SS and FF) on rt-11's detailed-routed database in a clone with rt-11's build copied in, then finishing, views, `make signoff` and the own checks, 12 threads: SIGNOFF FAIL on `rebuilt` alone (release/ then held rt-10's views), 29 passed, own checks passed; its databases equal rt-12's | +5.71 (sign-off) | 0 | +4.76 at FF (sign-off) | 0 (global route) | 0 after the ECO, which routed no net | 17,172 (52.5%) | [rt-12](rt-12.rst) |
| rt-12 | 952f9a7 | `make gds` and `make views` from an empty build folder, flow of dc3d42d, 12 threads, 1 h 30 min to the checked views; views released at 64b430f and `make signoff SIGNOFF_FLAGS=--record` there: SIGNOFF PASS (29 passed), own checks passed; `--release` on the same build SIGNOFF PASS (30 passed) | +5.71 (sign-off) | 0 | +4.76 at FF (sign-off) | 0 (global route) | 14,029 after the first pass, 0 at the end; 0 router and 0 judged DRC markers at sign-off | 17,172 (52.5%) | [rt-12](rt-12.rst) |
| rt-13 | 952f9a7 with the deskew unit's comment of bdb1f1a (same netlist) | `make gds views` from an empty build folder at bdb1f1a, 12 threads, 1 h 18 min to the views; views released at ab2b26a and `make signoff SIGNOFF_FLAGS=--record` there: SIGNOFF PASS (29 passed), own checks passed, runs/signoff.csv unchanged; `--release` on the same build SIGNOFF PASS (30 passed) | +5.71 (sign-off) | 0 | +4.76 at FF (sign-off) | 0 (global route) | 14,029 after the first pass, 0 at the end; 0 router and 0 judged DRC markers at sign-off | 17,172 (52.5%) | [rt-13](rt-13.rst) |
| rt-14 | 859830b (the deskew hold ends at or past its limit) | `make gds views` from an empty build folder at 859830b, 12 threads, 1 h 24 min to the views; views released at a6c8c64 and `make signoff SIGNOFF_FLAGS=--record` at a2b2314: SIGNOFF PASS (29 passed), own checks passed but for check-floorplan (lane 1's pointer group 20.5 µm long, against 20 µm); `--release` at 5f837be SIGNOFF PASS (30 passed) | +0.24 (sign-off) | 0 | +5.10 at FF (sign-off) | 0 (global route) | 14,050 after the first pass, 0 at the end; 0 router and 0 judged DRC markers at sign-off | 17,245 (52.5%) | [rt-14](rt-14.rst) |
| rt-15 | 859830b | rt-14's synthesis, floorplan and power grid, then `make gds views` from placement with each lane's pointer group gathered (a2f2541), 12 threads, 1 h 30 min from placement to the views; views released at 1bfe706 and `make signoff SIGNOFF_FLAGS=--record` there: SIGNOFF PASS (29 passed), own checks passed; `--release` on the same build SIGNOFF PASS (30 passed) | +5.10 (sign-off) | 0 | +5.06 at FF (sign-off) | 0 (global route) | 14,248 after the first pass, 0 at the end; 0 router and 0 judged DRC markers at sign-off | 17,246 (52.5%) | [rt-15](rt-15.rst) |
