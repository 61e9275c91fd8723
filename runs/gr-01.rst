gr-01: where global routing's time goes
========================================

Global routing was the longest stage of release 1.0: 37 min 30 s in rt-06 and 46 min 19 s in the release run, and 79 minutes on a slower machine of the same kind. ``flow/groute.tcl`` now prints the wall time of each of its steps (``step time`` lines). Two runs on the release 1.1 outline read them: gr-01, the stage of the previous commit (setup repaired to zero) on a trial tree database of this outline, stopped during its setup repair when the release 1.1 run needed the machine, and the global-route stage of run rt-08 (setup repaired to -10 ps). Both ran at 12 threads beside other jobs (gr-01 beside rt-08's placement and tree stage, rt-08 beside nothing heavier than one-thread reads).

.. list-table::
   :header-rows: 1

   * - Step
     - gr-01 (margin 0 ps)
     - rt-08 (margin -10 ps)
   * - reading the database, then ``pin_access``
     - 6 min 17 s
     - 5 min 13 s
   * - ``global_route``
     - 21 s
     - 17 s
   * - ``repair_design`` (slew, capacitance, wires over 130 µm)
     - 2 min 2 s
     - 2 min 12 s
   * - first incremental route (legalization and ``global_route -end_incremental``)
     - 2 min 58 s
     - 2 min 9 s
   * - setup repair
     - stopped after 17 min 30 s, unfinished
     - 24 min 36 s
   * - hold repair, functional and shift
     - not reached
     - 52 s
   * - second incremental route, checks, database and report
     - not reached
     - 2 min 22 s
   * - stage
     - 
     - 36 min 42 s

.. code-block:: text

   07:11:42 [INFO RSZ-0094] Found 826 endpoints with setup violations.
   07:35:51     final |      35 |    1362 |       73 |      8 |   121 |    +0.1% |  -20.418 |   -37203.6 |    -2682.0 |      6 | u_nco.take$_SDFF_PP0_/D
   07:35:51 [WARNING RSZ-0062] Unable to repair all setup violations.
   07:35:51 step time repair_setup: 1475.8 s (stage 34.5 min)

Setup repair is two thirds of the stage. It starts from the global-route estimate, which reads the design 30 to 40 ps worse than the tree stage's placement estimate (rt-08: -10.7 ps after the tree stage, -42.9 ps after global routing) and 13 to 22 ps worse than extraction after detailed routing (rt-02, rt-05, rt-06). Sampled stacks of gr-01's process (``gdb -batch -ex bt``, three samples) were all in the timer's arrival and required-time updates (``sta::Search::findRequireds``, ``findArrivals1``) under ``rsz::RepairSetup::repairSetup_Legacy``: the repair takes one violating endpoint after another and updates the timing after every move, so its time follows the number of endpoints that the estimate puts below the margin. With the margin at -10 ps, 826 endpoints were below it against 1,048 below zero, and the repair ended with 6 endpoints short, at -20.4 ps on ``u_nco.take``. rt-06's repair to zero had taken 31 minutes and ended at -23.2 ps with 150 endpoints short.

``pin_access`` is the second cost: the same access points are computed again by detailed routing, which spent 3 min 3 s on them in rt-08 (07:38:09 to 07:41:12) after global routing had spent 3 min 32 s (07:03:05 to 07:06:37).

Cause
-----

``scripts/rc_correlation.tcl`` read rt-08's global-routed database twice: with the global-route estimate that the stage repairs with, and with the parasitics that the timing ECO extracted from rt-08's detailed routing of the same netlist (``6_3_eco_before.spef``). ``scripts/rc_fit.py`` then fitted each layer's capacitance over 59,222 signal nets and its resistance over 30,523 two-pin nets, and compared the endpoints' slack.

.. code-block:: text

   worst slack max -23.0   tns max -3854.7        (global-route estimate)
   worst slack max -5.5    tns max -5.7           (extracted)
   signal nets 59222, routed by global routing 59222, wire capacitance estimate / extracted 1.271
   layer   length um   C est/um   C ext/um  ratio               R ext/um
   M2         152830  1.845e-16  1.132e-16   1.63               3.692e+01
   M3         114002  1.540e-16  1.451e-16   1.06               3.463e+01
   M4          75055  1.894e-16  1.828e-16   1.04               2.086e+01
   M5          20493  1.716e-16  1.474e-16   1.16               2.036e+01
   M6          48011  1.761e-16  1.540e-16   1.14               1.348e+01
   M7           3129  1.470e-16  1.589e-16   0.93               1.466e+01
   endpoints timed under 20 ps by both: 121; extracted minus estimate: mean 20.4 ps, 10th percentile 13.9, median 20.6, 90th 27.3
   endpoints under +0 ps: 643 with the estimate, 2 extracted
   endpoints under -10 ps: 94 with the estimate, 0 extracted

The platform's layer values (``setRC.tcl``, correlated on other designs) give M2, which carries a third of this design's wire, 1.63 times the capacitance that extraction finds and 1.25 times its resistance (46.2 against 36.9 Ω/µm). The estimate therefore puts 643 endpoints under zero where extraction puts 2, and global routing's setup repair spends its time on endpoints that the routed design meets. The -10 ps margin only trimmed that set (826 endpoints against 1,048).

Trial gr-02: the layers fitted to this design
---------------------------------------------

gr-02 ran rt-08's global-route stage on rt-08's tree database with the fitted values set after the platform's (``set_layer_rc`` for M2 to M7 with the extracted resistance and capacitance per µm above) and the setup margin back at zero, at 4 threads beside rt-08's ECO, between 09:12 and 09:43.

.. list-table::
   :header-rows: 1

   * - 
     - rt-08 (platform values, margin -10 ps, 12 threads)
     - gr-02 (fitted values, margin 0, 4 threads)
   * - setup after ``global_route``, before repair
     - -42.9 ps
     - -10.0 ps
   * - endpoints that setup repair takes on
     - 826
     - 98
   * - setup repair
     - 24 min 36 s, ends at -20.4 ps with 6 short
     - 3 min 50 s, ends at +0.01 ps with none short
   * - hold buffers
     - 26
     - 37
   * - stage
     - 36 min 42 s
     - 30 min 54 s, of it 12 min 32 s in ``pin_access`` and 7 min 42 s in the first incremental route at 4 threads

At 12 threads the other steps would take about what they took in rt-08, so the stage would drop to about 15 minutes. gr-02 was not routed in detail, so its setup after extraction is not known. rt-08's repair to -10 ps under the pessimistic estimate left -5.5 ps after extraction, and the fitted estimate predicts extracted slack within a few picoseconds, so gr-02's repair to zero should end near zero after extraction. Because the flow of rt-08 is the one whose views release 1.1 carries, the fitted values are not in the flow yet. Taking them needs a run from the global-route stage on and a new release run.

``pin_access`` is the next cost: detailed routing computes the same access points again, and spent 3 min 3 s on them in rt-08 (07:38:09 to 07:41:12) after global routing had spent 3 min 32 s (07:03:05 to 07:06:37). Leaving it out of global routing was not tried, because the global router then places the pins without their access points.
