Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and a second set of cases was later found by reading the same two documents. Each fault below was shown with a failing case. The table gives the case, its severity, the fix that the specification carries, and the test or run that covers it. Bench runs are the runs of ``ppmd_tb`` (``+test=NAME``), and model tests are in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - A marker hole gives two idle cycles inside a symbol, and the NCO then takes the correction in cycle 12.
     - high
     - The window starts a symbol only when it holds every sample that the symbol reads, so idle cycles fall only between symbols (see S1 below for the sizes).
     - Bench run ``markers`` (marker period 64, so markers fall at every phase) with the RTL assertions on both latencies, and every other run with the same assertions.
   * - DR2
     - At 3 slots per cycle with a 2-sample slot the buffers overflow, and with an 8/3-sample slot the loop takes 12 cycles.
     - high
     - The slot is 8/SLOTS_PER_CYCLE samples. The block is built at 4 slots per cycle, so the setting of 3 is not built.
     - Trial synthesis count in ``runs/`` decides the setting.
   * - DR3
     - Frame lock leaves slot 0 off the first interpolant for 15 of the 20 offsets.
     - medium
     - Alignment cycles skip 4A + r slots, with r extra steps, so slot 0 falls on strobe 0.
     - Bench run ``offsets`` (offsets 0, 1, 2, 3, 6, 9, 15, 19, every remainder mod 4) and the model test of every offset.
   * - DR4
     - A window from a pulse in slot 15 holds the next symbol's pulse and biases taps 5 to 7.
     - medium
     - Only windows with the pulse in slots 0 to 12 are stored.
     - Model test that recovers a known tail within 1 LSB, and bench run ``tail`` that compares the tap registers with the model.
   * - DR5
     - The throughput figure reads 5,000 or 5,002 by chance over 1,000 symbols.
     - medium
     - The figure is measured over whole marker periods in lock.
     - Bench run ``workload`` prints ``cycles_per_1000_symbols``, and the sign-off goal reads it.
   * - DR6
     - A lane reset with its clock stopped restarts the buffer with a stale write pointer.
     - medium
     - Each buffer half leaves reset only after the other half has confirmed its own reset through a synchronizer.
     - Bench run ``lane_reset``, which stops one lane clock during its reset, and ``overrun``, which resets the core with a lane clock stopped just after its buffer restarted.
   * - DR7
     - A core reset during a register read returns a value that no register held.
     - medium
     - The core-side acknowledge and held read data are reset from the hk reset brought into ``core_clk``.
     - Bench run ``core_reset``: a read of a programmed value during a core reset, and an access in the first cycle after it.
   * - DR8
     - A clock gate blocks the synchronous reset, so a pointer keeps a random value.
     - medium
     - Every gate's enable includes the reset that clears its group.
     - Sign-off gate simulation from random and all-ones starts, and the four-state simulation in which no control output is unknown after reset.
   * - DR9
     - An outline sized from the trial synthesis lands at 55 to 59% utilization.
     - medium
     - The core is sized from the synthesized area plus the scan swap, times 1.16, with the macros.
     - The floorplan check on the placed design, and sign-off's utilization on the routed one.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2.1
     - Nothing removes the background level, so the averaged tail holds it and the equalizer subtracts background light with the tail. A background of 20 with a tail of 2 takes 20 too many off slot 0.
     - high
     - The background level is estimated from slot 19 of symbols with the pulse in slots 0 to 11 and subtracted from every tap and from the metric.
     - Model test with a background of 20 and a tail of 2, and bench run ``tail``.
   * - R2.2
     - A lane reset in mid-symbol leaves the reading of the unfinished symbol open and keeps a stale frame position.
     - high
     - Loss of lock flushes the core: the unfinished symbols are discarded, the window empties, frame lock drops, and nothing is written until the framer locks again.
     - Bench run ``lane_reset``.
   * - R2.3
     - The held read data is a gated group that the core reset would reload, so a read returns the reset value.
     - medium
     - The gate of the held read data opens on its load or on the synchronized hk reset, which is what clears it.
     - Bench run ``core_reset`` reads a register programmed to a non-reset value.
   * - R2.4
     - A frame slip needs 10 or 11 samples in a cycle but the window pops at most 9.
     - medium
     - The pop and the interpolator selection cover 11 samples and positions 0 to 11, and alignment cycles run only with 24 samples held.
     - Bench run ``offsets`` with remainders 1 to 3.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With the plan's start level of about 32 samples, a marker hole leaves the window 16 samples short at the next boundary, so it idles two cycles there. A correction applied in a fixed cycle then lands inside a symbol at a point that depends on input jitter, so the output cannot be predicted, and a correction held for the next symbol start takes 12 cycles.
     - high
     - The correction of symbol j is applied in the first cycle of symbol j + 2. The window holds 96 samples, with a start level of 48 and a preferred level of 72, so it never idles at two consecutive boundaries in steady state.
     - Bench runs ``markers``, ``slow`` and ``workload`` with the latency assertions, and the exact comparison with the model in every run.

Review of the specification
---------------------------

The specification changes the plan in places (the window levels, the correction timing, the alignment, the background level), so it was reviewed in the same way by a reviewer who had only the requirements, the plan and the specification. The faults below were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S2
     - After lock the first symbol starts at 48 samples and the window stays near that level for several symbols. Two word sets that each arrive one cycle late then force two idle cycles at one boundary, and the loop takes 12 cycles.
     - high
     - The first symbol after lock, after a flush and after the alignment starts only at 72 samples.
     - Latency assertions in every bench run, including ``lane_reset`` and ``offsets``, which relock many times.
   * - S3
     - Three valid-low words in a row while locked leave a 6-cycle hole, and the window idles two cycles at one boundary.
     - medium
     - The lanes must keep valid high while deskew is locked, as the PHY delivers the ADC stream without gaps. The cases put valid-low words only before lock.
     - Not tested in lock, because the interface excludes it.
   * - S4
     - With 64 symbols of frame search and a tail into slot 16, no pulse in slot 0 makes the search pick offset 1 instead of 0, and frame lock is never checked again.
     - high
     - The search covers 256 symbols after reset. Lock is still not checked again, which is listed as open.
     - Model test of every offset, and the ``misframe`` case of bench run ``offsets``, which stays misframed to its end. Open: a channel with a 30% tail still misframes about one acquisition in five.
   * - S5
     - ``NCO_STEP`` had no range, and 0x240000 lets the pop reach 10.
     - medium
     - The range 0x1E1000 to 0x21EFFF is stated, in which every pop and position stays in range.
     - Bench run ``core_reset`` writes the clamp range above and below the step.
   * - S6
     - Which symbols a flush discards depends on the cycle, so the output after a flush cannot be compared bit for bit.
     - medium
     - The specification says so, and the bench checks decided slots after a flush. A core reset leaves no old state in use, so the symbols after its relock are compared bit for bit.
     - Bench runs ``lane_reset`` and ``core_reset``.
   * - S7
     - A ``METRIC_GAIN`` write inside a symbol mixes old and new gains in that symbol.
     - low
     - Each symbol takes ``METRIC_GAIN`` once, and the interface states it.
     - None.
   * - S8
     - The interface named too few causes of lane overflow, left the counter widths, the access time, out-of-range values and a request that falls during core reset unstated, and the area formula had a bracket missing.
     - low
     - Each is stated.
     - Bench runs ``registers``, ``core_reset`` and ``lane_reset``.

Review of the frame lock check
------------------------------

The framer now searches on slot hits, checks lock every 256 framed symbols and drops a wrong lock, and a flush is meant to be predictable bit for bit. This change was reviewed with only the requirements, the specification and the reference model. Every figure below comes from the reference model on the channel of ``model/gen_cases.py`` with the seeds given. Where a case forces the first offset, shifts the stream or changes the margin, that was done in the run without changing the model's files. The RTL and the testbench were not read, and no bench or sign-off run was made. The fix column gives what the specification now carries. The figures in it come from the model with the fix, and the model study (``python3 model/frame_study.py``) now draws the timing offset over ±1 sample and forces both one-label errors on every channel.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A lock one label late (strobe 0 on slot 1) has slot 0 of the next symbol in its guard window. That strobe takes the hit only when it beats the symbol's own pulse, so the guard window collects about 8.7 hits per interval and not 16. With the margin of 5 the first check keeps such a lock in 34 of 400 acquisitions of the nominal channel (first offset forced one label late, seeds 61000 to 61399), and the frame stays wrong for up to 772 symbols. The rate is 13.0% at 30 LSB pulses, 9.0% with a scintillation of 0.5, 6.5% at +200 ppm and 2.5% with a 30% tail (200 acquisitions each, seeds 60000 to 60199). A lock one label early is always caught (0 of 200, 16.0 hits on average). An unforced 4-symbol search shows the same fault (nominal channel, seed 90072, timing offset +0.17 sample). Its first check reads 3 guard hits against 0, and the frame is wrong for 516 symbols. Run with 400 acquisitions instead of 100, the model study itself finds wrong-lock intervals whose guard window holds only 5 hits more than the best window, where the specification gives at least 9.
     - high
     - The check drops lock when H\ :sub:`16` ≥ H\ :sub:`gmin` + 1, the smallest margin. A correct lock is held by its data-slot windows (never fewer than 5 hits in the study), so the margin buys it nothing. With the margin of 1, none of the 400 forced late locks of seeds 61000 to 61399 was kept (least excess 2), and no correct lock was dropped in the 240 acquisitions of seeds 96000 to 96059 or in 600 more on ten further channels at ±1 sample. The margin of 2 also kept none of the 400, and the margin of 3 kept 5. The specification now gives about 9 hits for a late lock and 16 for an early one, and a miss rate from the study counts (1 of 1,674 forced wrong locks in the supported range, a late lock at 45 LSB). Open: an early lock on the ``tail`` case channel is kept by 55 of 100 first checks, and a late lock with 235 LSB pulse tops at full scale by 4 of 98. Both lie outside the supported range and stay in the study as known misses.
     - Model study rows with the first lock forced one label late and early on every channel, which fail when a check keeps a misframed interval (three rows fail, as listed in the specification). The ``misframe`` case is nine labels off and does not cover this. The ``late_lock`` case of bench run ``offsets`` does: on 45 LSB pulses its 4-symbol search locks one label late, the first check keeps the lock with 0 guard hits against 0, and the second drops it, at the same symbols and bit for bit as the model.
   * - F2
     - The specification states no pulse amplitude for which lock and the recovery bound hold. With the reset loop gains and 30 LSB pulses (symbol error rate 7 × 10\ :sup:`-4` on correctly framed symbols), 18 of 100 acquisitions stay misframed past 260 symbols, the longest for 744 (timing offsets over ±1 sample, seeds 95000 to 95099). The loop slips in lock. In seed 91001 the step wanders to +550 (262 ppm) and strobe 0 drifts by two slots over 1,000 symbols. At 20 LSB, 16 of 40 acquisitions fail even with offsets of ±0.5 sample. The model study draws the timing offset over ±0.5 sample only, which is half of a label, and has no channel below 150 LSB, so it shows none of this (30 LSB at ±0.5 sample gave 0 of 40).
     - medium
     - The block is specified for pulse amplitudes of 45 to 235 LSB above the background at the reset gains, with the background plus the amplitude at most 235 LSB, and the interface states this as a limit on the input. The loop gains are unchanged, and no ``LOOP_GAIN`` setting for weaker pulses is specified. With the margin of 1, 30 LSB pulses still left 16 of 100 acquisitions misframed past 260 symbols (seeds 95000 to 95099), and 45 LSB pulses none.
     - Model study rows at 45 LSB (50 acquisitions from the search, 200 forced) and at 220 LSB on a background of 15 LSB, all with offsets over ±1 sample. The ``late_lock`` case of bench run ``offsets`` runs at 45 LSB.
   * - F3
     - The recovery bound covers a wrong first lock only. A slip of one slot while locked splits the hits of its interval between two windows, and the check then often lets that interval pass. A one-slot shift of the stream inside the second check interval (2 samples removed or repeated, nominal channel, 12 seeds from 80000 for each point) leaves the frame wrong for 260 symbols when it falls at the start of the interval, 388 when it falls in the middle and 452 when it falls 64 symbols in. A late slip at the start of an interval that its check also missed (F1) stayed for 516. The PHY loses no samples, so the shift stands in for a slip of the loop as in F2.
     - medium
     - The recovery bound section gives, next to the 260 symbols for a wrong first lock, 2 × 256 + 4 = 516 symbols for a slip in lock when the first whole interval after the slip catches it. The intervals stay back to back.
     - Model test ``test_slip_in_lock_recovers_within_bound``, which removes or repeats one slot of samples at 1, 64, 128 and 250 symbols into the second interval and recovers in 132 to 452 symbols. It failed when held to 260 symbols.
   * - F4
     - "Search" takes ``FRAME_LOG2`` at the restart, which it defines as a core reset or a flush. "Loss of lock" uses the value in force when deskew locks again, and the interface takes it when deskew gains lock and when the framer restarts. The ``misframe`` case writes ``FRAME_LOG2`` = 2 after the core reset. If the value is taken at the reset, the search runs 256 symbols and locks correctly at offset 19 without a drop, and none of the first 380 symbols equals the expected file (seed 401). A write during a search, or between a flush and the next deskew lock, can be read both ways too.
     - medium
     - The model takes ``FRAME_LOG2`` at the start of each deskew lock only, and the specification and the interface now say so. The value is taken in the cycle in which deskew gains lock and sets the length of the search that starts then. A write at any other time takes effect at the next deskew lock, and a drop by the lock check does not read it. The ``misframe`` case, which writes 2 before deskew locks, is unchanged.
     - Bench run ``offsets`` writes ``FRAME_LOG2`` = 2 during the 256-symbol search of ``offset_06`` and expects the search, the lock, every symbol and the final registers of the case unchanged. Open: no run checks that a value written during a search takes effect at the next deskew lock.
   * - F5
     - The specification changes ``FRAME_OFFSET`` and raises ``STATUS`` bit 1 when symbol e + 5 (or f + 3) starts, and a loss of deskew lock stops the alignment cycles. The model sets both in the alignment after symbol e + 4. With e + 4 the last symbol to start before a flush, the model reads ``FRAME_OFFSET`` 9 where the text gives 10 (the model test's misframe channel, seed 401, drop after symbol 261). Whether ``FRAME_LOSS`` counts a drop whose symbol e is the last to start is not stated, and the model counts it. A flush after e + 2 gives the same W (258) as one after e + 3 or e + 4, yet the list of flushes without a unique last symbol leaves it out.
     - low
     - The specification follows the model. ``FRAME_LOSS`` counts the drop and ``STATUS`` bit 1 falls after the hit of symbol e is counted, and a read before e + 3 starts returns the old or the new value. ``STATUS`` bit 1 rises and ``FRAME_OFFSET`` takes o' when symbol e + 5 starts, after the alignment cycles, and the model now does the same. A flush before e + 5 starts leaves both as the drop left them. A drop whose symbol e is the last to start before a flush is counted. A flush after e + 2 joins e + 3 and e + 4 in the list of flushes without a unique last symbol, because all three give the same W and different steps.
     - Model test ``test_flush_around_drop``, which flushes after each symbol from e to e + 5 of the misframe channel and reads ``SYMBOL_COUNT`` (256, 257, 258, 258, 258, 259), ``FRAME_LOSS`` (1 in every case), ``FRAME_OFFSET`` (10 up to e + 4, then 9) and ``STATUS`` bit 1. It failed when ``FRAME_OFFSET`` was expected to change at e + 4.
   * - F6
     - Every framed symbol of a wrong lock gives a record. In a lock one label late, s\ :sub:`19` is slot 0 of the next symbol, so the background level takes a pulse in about 1 of 16 records. With the first offset forced one label late (nominal channel, seed 60001), the base rises from 20 to 33 LSB by symbol 400, is 28 at the drop after symbol 513, 24 at symbol 600 and 21 at symbol 700. The metrics of the first 180 correctly framed symbols are therefore up to 8 LSB low.
     - low
     - The specification states the effect. A lock one label late raises the background level while it lasts, a lock one label early does not, and after the new lock the excess decays with the level's time constant of 64 records (about 85 symbols). The base reads 29 against 19 at the drop, 23 against 20 after 100 symbols of the new lock and 21 against 20 after 200 (seed 60001), so the metrics of about the first 200 correctly framed symbols are low. Records are not held back during a first interval.
     - Model test ``test_background_after_late_lock``, which holds the base at least 5 LSB high at the drop and within 1 LSB of the correct lock 200 symbols after the new lock. It failed on an early lock, which raises no excess.

These were checked and found sound with the margin of 5, and were not run again with the margin of 1. No correct lock was dropped in any run above, which covered timing offsets over ±1 sample on the nominal channel, ±200 ppm, tails of up to 70%, a tail of 6 slots, scintillation of up to 1.0, a background of 150 LSB and pulses down to 15 LSB. With ``FRAME_LOG2`` = 1, 97 of 100 first locks were wrong and every one was dropped at its first check and recovered in 260 symbols (seeds 93000 to 93099). With ``FRAME_LOG2`` = 10 at +200 ppm, none of 60 first locks was wrong, and the 11-bit counts hold the 1,024 hits of that search. Across a drop, the corrections of e + 1 and e + 2 are applied in e + 3 and e + 4 with no alignment cycle between, and those of e + 3 and e + 4 are zero. Because o' is never 0, every drop has at least one alignment cycle and e + 5 waits for 72 samples, so the loop and equalizer bounds hold across a drop as they do after a search. The check adds no idle cycle, so the throughput in lock is unchanged. Back-pressure on ``sm_ready`` and a full symbol buffer do not reach the framer, and a core reset during a drop clears ``FRAME_LOSS`` and restarts the search like any other core reset.

Review of the release 1.1 outline
---------------------------------

Release 1.1 builds the smaller outline of the architecture plan (Floorplan, Release 1.1 outline) with the RTL and testbench of release 1.0. The change was reviewed by a reviewer who had no part in it and who had the requirements, that section of the architecture plan and its review (Review of the release 1.1 outline), the flow change of commit 3b76f2e against a061941, and the specification's Floorplan and Clock trees sections and ``scripts/zone_area.py`` as they stand in the working tree. Copies of the global placement, placed and tree (``5_1_tree.odb``) databases of a build of this flow, which is not a recorded run, were read with ``openroad -python``. The floorplan check and ``scripts/zone_area.py`` were run on the placed copy, and the tree part of ``scripts/clock_report.tcl`` on the tree copy with placement parasitics. No flow stage, make target or sign-off was run, and the build had not finished the tree stage's repair, so no figure below rests on hold buffers, routing, extraction or IR analysis. Coordinates are die coordinates. DR10 to DR14 are the findings of the plan's review, and R1 to R11 were found in this one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR10
     - A 147.96 µm core over release 1.0's 2.16 µm south margin ends at 150.12 µm, which is 3,127.5 M4 pitches of 0.048 µm. The north macros, flush with that edge, snap 0.024 µm up and out of the core, and the floorplan stage stops on its macro check.
     - high
     - The core sits on a 1.08 µm south margin, so its north edge lies at 149.04 µm, 3,105 pitches (die 228.42 × 151.20 µm, 34,537 µm²). The floorplan stage stops with FLW 17 when the north edge is off the grid, and the floorplan check holds the core grid, the die area, the north edge and the macro signal pins on M4 tracks.
     - Floorplan stage and floorplan check of run rt-08, and make check-floorplan-test on a core raised half an M4 pitch
   * - DR11
     - Outside the macros, channels and halos the standard-cell floor falls by 11% (21,774 to 19,334 µm²), not 9%, because only 20.5 µm of the 28.5 µm east region has rows beside the macro row.
     - low
     - The specification gives the floor and each zone's rows and cells from the placed design: 19,302 µm² of rows, with the west zone at 45.9% and the band under the macro row at 55.6%.
     - Floorplan check utilization and scripts/zone_area.py on rt-08's placed database, and the density map of runs/rt-08.rst
   * - DR12
     - The same cell power on 11% less floor raises the local current density by up to about 13%, so the VSS drop can rise from 2.50% toward 2.8%. A strap that no longer fits the narrower core is dropped by the grid generator, which takes an M9 supply pin out of the abstract.
     - low
     - The grid keeps its pitches. The specification states both effects and that the integration notes list the abstract's supply pins.
     - Sign-off IR check and make check-views on rt-08's abstract, supply pins listed in the integration notes
   * - DR13
     - A lane word gate drives 16 to 32 flip-flops, so one leaf per gate and leaves of at most 20 registers cannot both hold.
     - low
     - Once the trees are built, the tree below each lane clock gate is replaced by one BUFx8 leaf for every 20 registers or part of 20, each at the centre of its registers (``rebuild_lane_gate_leaves`` in ``flow/clock_gates.tcl``). Roots and H-tree levels take BUFx12f. On the tree database the 64 lane gates have 128 leaves of 16 registers, and the four lane trees hold 74 BUFx12f and 144 BUFx8.
     - Clock-tree report of rt-08 and the count of lane-tree buffers by size at the tree stage and at sign-off (runs/rt-08.rst)
   * - DR14
     - Replacing the 352 BUFx16f below the lane gates takes only about 100 µm² out of the 1,800 µm² strip beside the lane pins, which leaves its densest tiles near 75 to 89% after the tree stage instead of under 70%.
     - low
     - Global placement runs with a partial blockage that limits density to 85% over x = core west edge to +30 µm, y = 55 to 125 µm, and the blockage is removed before legalization. The strip's densest 10 µm tiles read 54% after global placement and 64% after placement on the copies, as the specification states.
     - Tile densities of the strip after global placement, placement and the tree stage, and the first detailed-routing pass's marker count (runs/rt-08.rst)
   * - R1
     - The room that the blockage keeps is too small, and the blockage stops short of the hot spot. On the tree database, before any hold buffer, the tree stage has already taken the densest tiles inside the blockage from 64% to 70 and 71%, with 63 µm² added there (28.3 µm² of BUFx12f and 26.2 µm² of BUFx8). In release 1.0 the hold repair that follows put 176 more buffers into the strip. The blockage ends at x = 33.24 µm, while a tenth of the lane units' named cells lie east of x = 33.6 µm after global placement. After placement the tile at x 30 to 40 µm, y 90 to 100 µm, mostly outside the blockage, is the densest of the west zone at 67%.
     - medium
     - The blockage covers the whole west zone (x = core west edge to +45 µm) from y = 55 to 125 µm and limits density to 80%. On a trial placement without timing the strip's densest tile read 49% after legalization against 52% with the narrow blockage, and the tiles east of it stayed at 56%. In rt-08 the strip read 51% after global placement, 61% after placement and 69% after the complete tree stage, and the west zone 71% at most.
     - Tile densities of runs/pl-13.rst and runs/rt-08.rst.
   * - R2
     - Holding the capture registers at their pins does not bring the lane units to them. On the placed database each capture register lies within 0.9 µm of its pin's height, but the middle half of lane 0's 678 flip-flops lies at y 63.3 to 70.9 µm against its pins at y 2.2 to 37.0 µm, and lane 1's at y 81.7 to 91.4 µm against 39.2 to 74.0 µm. Each lane 0 capture register drives 16 word registers whose median lies 49 µm north of it, and its 32 data nets average 66.9 µm of half-perimeter through their buffers, against 26.5 and 28.1 µm in lanes 2 and 3. The floorplan check passes, because it holds the lane units only to the west zone and to lane order, while ``flow/lane_inputs.tcl`` says the rest of each unit is drawn towards its pins.
     - low
     - The specification and ``flow/lane_inputs.tcl`` say that only the capture registers sit at the pins, and that the rest of each lane unit gathers with deskew and reassembly between y ≈ 63 and 122 µm. Holding more of each lane unit was not tried again after pl-08.
     - runs/pl-13.rst. No floorplan check item holds the lane units to their own quarters, and the capture nets were not measured again on rt-08.
   * - R3
     - ``rebuild_lane_gate_leaves`` splits its first group, not its largest. For 41 registers it asks for three leaves, splits 41 into 20 and 21, then splits the 20, so one leaf drives 21 registers. For 60 registers the leaves drive 30, 15 and 15. Every lane gate of this netlist has 32 registers and two leaves, so the fault is latent.
     - low
     - The largest group is split each time, and the stage stops (FLW 83) if a leaf would drive more than 20 registers. The stage reports the largest leaf load.
     - rt-08's tree stage: 128 leaves of at most 16 registers.
   * - R4
     - A lane clock gate with no register below it gives one empty group, and ``sink_centre`` divides by zero, so the tree stage stops with the Tcl error "domain error: argument not in valid range". A gate whose GCLK pin has no net stops it earlier on a NULL net. Neither occurs in this netlist.
     - low
     - A lane gate with no GCLK net or no register is left as it is with a warning (FLW 81, FLW 82).
     - None in this netlist: rt-08 rebuilt all 66 lane gates.
   * - R5
     - The specification does not carry DR13's fix. The Floorplan section refers the lane trees to Clock trees, but Clock trees plans only the ``core_clk`` tree, whose leaves are placed by the builder, and its budget table has no lane row. The "about 190 buffers" that the Floorplan section takes out of the strip counts the four lane trees as a whole (320 removed and 128 added, in the tree stage's log).
     - low
     - Clock trees now gives the lane trees' rule and the figures read after the replacement, and the Floorplan section counts the buffers of the four lane trees.
     - Clock-tree report of rt-08, and the lane-tree buffer count of DR13.
   * - R6
     - ``macro_row_region`` takes the lowest macro edge for the whole row. The pulse store starts at y = 63.984 µm, so the region starts at 61.984 µm with the halo, while the symbol buffer starts at 65.04 µm and its halo at 63.04 µm. The three rows at y 62.10 to 62.91 µm under the symbol buffer (x 105.73 to 204.65 µm, about 80 µm²) are legal floor inside the region, so the cells that global placement put there are moved as if they lay on the row, and legalization put 180 cells back into those rows. A cell whose nets all have more than 40 pins scores 0 at every place and goes under the row at its own x, however far that is. None of the 290 cells moved under the row in this build was such a cell (451 were moved: 290 under, 46 west and 115 east, read from where they lie in the global placement database).
     - low
     - Each macro's own box, grown by its channel and halo, decides whether a cell is moved, and a tie goes to the shorter move. In rt-08 the move took 32 cells under the row, 32 west and 107 east, against 290, 46 and 115 with one box.
     - rt-08's placement log.
   * - R7
     - The core clock pins lie inside the register port. On the placed database ``core_clk`` is at x 110.364 µm between ``reg_req`` (110.124 µm) and ``reg_write`` (110.892 µm), and ``core_rst_n`` at 112.284 µm is 0.144 µm from ``reg_addr[1]``. ``hk_clk`` (106.812 µm) lies west of ``core_clk``, although the script's comment orders the south edge as core clock, hk clock, then register port. Release 1.0 had the same overlap at its own scale.
     - low
     - The register port starts east of the core clock pair, with ``hk_clk`` and ``hk_rst_n`` between them, so the south edge reads lane clocks, scan, ``core_clk``, ``hk_clk``, then the register port. The integration notes give the new order.
     - rt-08's pin positions in the integration notes. The floorplan check has no item for the order of the south pin groups.
   * - R8
     - The outline's 52.3% rests on rt-06's content, which the same change reduces. On the tree database the clock buffers take 258.9 µm² (44.6 µm² in the lane trees, 209.1 µm² in ``core_clk``'s, 5.2 µm² in ``hk_clk``'s), against 133.6 and 216.5 µm² at release 1.0's tree stage (ct-02). With rt-06's content less those 91 µm² the routed figure is about 52.0%, with no margin left. The architecture plan's other outline, 136 units, needs the 2.16 µm south margin back, because over 1.08 µm its north edge at 147.96 µm is 3,082.5 pitches and FLW 17 stops the stage.
     - low
     - The specification gives the expected routed figure, the grid's step of about 0.75 points, and the 136-unit core over a 2.16 µm south margin as the outline to take if the routed figure falls short.
     - Floorplan check utilization on rt-08's placed database and sign-off's routed utilization of rt-08.
   * - R9
     - The run table already has an rt-07, the run at 55c3611 that was stopped in its tree stage (recorded in runs/rt-06.rst). A release 1.1 run named rt-07 would share its name.
     - low
     - The release 1.1 run is named rt-08, so rt-07 keeps naming the stopped run.
     - The run table.
   * - R10
     - The floorplan stage reports "band under it 63.96 um", measured from the last symbol-buffer macro. The band under the pulse-store stacks is 62.90 µm, which the specification gives.
     - low
     - The stage measures the band from the lowest macro edge: rt-08's log reads 62.90 µm.
     - rt-08's floorplan log.
   * - R11
     - On the placed database ``VDD`` keeps 10 M9 straps (x 10.24 to 204.64 µm) and ``VSS`` 11, so the abstract will have 21 supply pins while the integration notes ask you to connect all 22. ``VDD``'s M8 straps also end at x 206.24 µm, so the last 19 µm of the core, beside the ``sm_*`` pins, reaches ``VDD`` only sideways along the M6 straps and the cell rails.
     - low
     - The integration notes list the supply pins of the new grid, 10 ``VDD`` and 11 ``VSS`` straps on M9 and 7 of each on M8, and say that ``VDD`` on M8 ends at x = 206.24 µm.
     - Sign-off IR map of rt-08 in the east region, and make check-views on rt-08's abstract.

Checked and found sound: the outline arithmetic, since 137 units of 1.08 µm give 147.96 µm and 548 rows, 1.5 times that is 221.94 µm or 4,110 sites, rt-06's 17,181 µm² fill 52.3% of it, the north edge at 149.04 µm is 3,105 pitches and the die is 34,537 µm². At these margins the die-area goal admits only this core, because 138 units give a 230.04 × 152.28 µm die of 35,031 µm². The floorplan check passes every item on the placed copy, and by reading the code its two new items fail on the raised core of its test. No two capture registers share a row, because their pins lie 1.088 µm apart (about four rows) with two pitches between lanes, and none lies on a tap cell, since the registers are held at x = 4.27 µm (1.08 µm wide before the scan swap and 1.35 µm after it), the endcaps end at x = 3.35 µm and the nearest taps are at x = 28.19 µm. The south pins keep release 1.0's side and order under the scaling, lie on 115 distinct M5 tracks at least 0.144 µm apart from x 4.956 to 166.476 µm, and keep clear of both corners, and the lane pins keep their quarters of the west edge. Every sink below a lane gate is a scan flip-flop's clock pin. The gates' register spans reach 44.6 µm, under the 45 µm at which a gate is cloned, and a cloned gate would be rebuilt as a gate of its own with one leaf for its 16 registers. After the replacement the lane trees read 7.0 to 41.1 ps of skew and at most 215.1 ps of insertion at SS, with the reset synchronizers near the south-west pins as the latest pins. After legalization no cell lies over the macro row or its channels, and no tie cell was in the move's region. The blockage's y range covers the lane units of this build, whose middle halves lie between y 63.3 and 121.9 µm.
