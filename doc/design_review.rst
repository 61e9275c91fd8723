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
