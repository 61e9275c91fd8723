Limpkin-PPMD specification
==========================

Limpkin-PPMD is the 16-PPM slot demodulator of one wavelength channel of a free-space optical ground receiver. It takes the 8 GS/s ADC samples from four SerDes lanes, each on its own recovered clock, aligns them in the core clock domain, recovers the slot timing with a bank of Farrow interpolators steered by a decision-directed timing loop, removes the previous symbol's pulse tail, and delivers one symbol of 16 eight-bit slot metrics every 5 core cycles on a valid/ready port. It is built flat as the level ``ppmd`` in ASAP7 at 1.0 GHz.

This page is the specification. The ports and registers, and what you see at them, are in :doc:`interface`. The review findings and the tests that cover them are in :doc:`design_review`. Numbers in this page are exact unless marked as estimates. The Python reference model in ``model/`` implements every formula below, and the testbench compares the RTL with it bit for bit.

Signal and rates
----------------

Samples are 8-bit unsigned. A lane word carries four consecutive samples, lowest byte first, and the four lanes together carry 16 consecutive samples per lane cycle, lane 0 first. The PHY framer sends one alignment marker word on every lane at the same stream position once every ``AM_PERIOD`` words (a register, 4,096 after reset). The marker word of lane N is ``32'hA55AC300 | N``. A marker carries no samples. The ADC runs at the lane payload rate, so the sample stream has no gaps in time and reaches the core at 8 × 4,095/4,096 samples per cycle on average. A lane word with valid low is not written and takes no stream position.

A symbol is 20 slots: 16 data slots, one of which holds the pulse, then 4 guard slots. The design is built with ``SLOTS_PER_CYCLE`` = 4 (see `Size and the slots-per-cycle setting`_), so the nominal slot is 2 samples (250 ps) and a symbol takes exactly 5 active cycles. The transmitter's slot clock is independent of ours. The loop tracks a slot rate within 200 ppm of nominal, which is less than the marker slack of 244 ppm at the default ``AM_PERIOD``. ``AM_PERIOD`` must therefore be at most 4,096. A slow transmitter only adds idle cycles.

Data path
---------

The units follow each other in this order. Everything from deskew onwards runs on ``core_clk``.

#. Lane receive (``ppmd_lane_rx``, four instances) captures data and valid on ``laneN_clk`` into a 16-word elastic buffer with Gray-coded pointers.
#. Deskew (``ppmd_deskew``) finds the marker on each lane, aligns the four read pointers on it, and then reads one word from every lane together (a word set) and drops the markers.
#. Reassembly (``ppmd_reassembly``) turns each word set of 16 samples into two cycles of 8 samples.
#. The sample window (``ppmd_sample_window``) buffers 96 samples and gives each interpolator its four samples.
#. The NCO (``ppmd_nco``) gives 8 interpolant positions per active cycle and updates its phase in one cycle.
#. The Farrow bank (``ppmd_farrow``, 8 instances) interpolates 4 strobes and 4 midpoints per cycle.
#. Slot assembly and the framer (``ppmd_slot_assembly``, ``ppmd_framer``) label the strobes with their slot number and find the guard slots.
#. The equalizer (``ppmd_equalizer``) subtracts the previous pulse's tail and the decision (``ppmd_decision``) finds the pulse slot.
#. The detector and loop filter (``ppmd_ted``, ``ppmd_loop_filter``) form the timing correction.
#. The tap estimator (``ppmd_tap_estimator``) keeps the last 1,024 pulse windows and the background level.
#. The metric unit (``ppmd_metric``) forms the 8-bit soft metrics.
#. The symbol buffer and output stage (``ppmd_symbol_buffer``, ``ppmd_output_stage``) hold 1,024 symbols and drive ``sm_data``.

Deskew and reassembly
~~~~~~~~~~~~~~~~~~~~~

Deskew has two states. In search, every lane discards words until the word at its head is its marker, and then holds it for ``AM_PERIOD`` core cycles, at most 20 (``DESKEW_HOLD_CYCLES``). A lane whose marker is still at its head after that discards it and searches on. When all four lanes hold a marker at once, the four markers are removed together and deskew is locked. The stream word after the markers is stream word 1 and its first sample is sample 0 of the locked stream.

The hold H must outlast the skew between lanes plus the spread of up to 2 core cycles that the pointer synchronizers add, so that the last lane to reach a marker still finds the others holding the same one. A lagging lane must also give up its marker before the leading lanes reach their next one. For a skew of s words, both need 2s + 2 < H and H + 2s + 2 < 2 × ``AM_PERIOD``, in ns. With H = 20 from a period of 20 words, that allows the full 8 words. Below 20 words, H = ``AM_PERIOD`` allows a skew of at most (``AM_PERIOD`` − 3) / 2 words, rounded down (6 at 16, 7 at 17 and 18, 8 at 19). Because the hold is never longer than the period, a lane reads in the rest of each period all the words that arrived, at one word per core cycle against one every 2 ns, so a lane that searches alone from an empty buffer never fills it. While another lane is in reset a lane can still fill it: the lane ahead of the others when lock ends, whose marker reaches the head with words already behind it, and any lane while ``AM_PERIOD`` differs from the stream's marker period. Deskew then searches on.

While locked, deskew reads one word set whenever every lane has a word and reassembly can take it. It counts word sets from the marker. The word set at count ``AM_PERIOD`` must be four markers, which are dropped, and the count restarts at 0. Any other word there, or a reset of any lane, ends lock. Loss of lock flushes the core (see `Loss of lock`_). The count takes the value of ``AM_PERIOD`` when lock is gained.

Reassembly presents lane 0 and lane 1 (samples 0 to 7 of the set, in order) in one cycle and lanes 2 and 3 (samples 8 to 15) in the next, with a valid. It holds its output until the window takes it.

Sample window
~~~~~~~~~~~~~

The window is a 96-sample shift buffer. Position 0 holds the oldest sample. Each cycle it appends the 8 samples that reassembly offers if it holds at most 88 samples, and it removes the number of samples (the pop) that the NCO asks for in that cycle. In an active cycle the interpolators read positions 0 to 11.

The window runs the core in whole symbols of 5 active cycles and decides at each symbol boundary whether to start the next symbol or to idle for one cycle. With O the number of samples held at the start of the cycle, it starts a symbol unless:

- O is below 48 (the start level), or
- O is below 72 (the preferred level) and it has not idled yet at this boundary nor at the previous boundary.

The first symbol after lock, after a flush and after alignment cycles (see `Framer`_) starts only when the window holds at least 72 samples, whatever happened at earlier boundaries. Without that rule the window runs near the start level for several symbols after lock, and a single late word set then forces two idle cycles at one boundary.

48 samples is what a symbol reads and pops with no input at all (4 pops of at most 9 samples plus the 12 positions of the last cycle), so a started symbol never stalls. The preferred level keeps 24 samples in hand, so the 16-sample hole of a marker and the input's arrival jitter are absorbed by single idle cycles at separate boundaries. In steady state, with valid high on every lane while deskew is locked and the step within the limit given under `Fixed latencies`_, the window therefore never idles at two consecutive boundaries, which bounds the loop latency. A valid-low word while locked keeps the lanes aligned but leaves a hole of two cycles like a marker, and several such holes close together can push the loop past its bound. Idle cycles change no state of the signal path, so the output does not depend on where they fall.

After lock is gained, and after a flush, the window is empty and the NCO phase is 1.0.

NCO
~~~

Positions are unsigned fixed point with 20 fraction bits (units of 2\ :sup:`-20` sample), measured from window position 0. The NCO holds the phase P (24 bits, always in [1.0, 2.0) at the start of a cycle) and the step T (24 bits, samples per slot, reset to the ``NCO_STEP`` register, 2.0). In each active cycle it gives the positions

- strobe k: p\ :sub:`k` = P + k·T, for k = 0 to 3,
- midpoint k: q\ :sub:`k` = P + k·T + (T >> 1), for k = 0 to 3,

and computes Q = P + 4·T + C, where C is the phase correction that the cycle applies (0 in most cycles). The pop is floor(Q) − 1, and the next phase is Q − pop, so its integer part is 1 again. For a position x the basepoint is n = x >> 20 and the fractional interval is μ = (x >> 12) & 255 (8 bits, truncated). The pop is 7 to 9 samples in symbol cycles and up to 11 in alignment cycles, and n is 1 to 9, so every interpolator reads positions n − 1 to n + 2 within 0 to 11.

Alignment cycles (see `Framer`_) apply no correction. In the first r of them the NCO adds one more step, Q = P + 5·T, and in the others Q = P + 4·T.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Each interpolator is a piecewise-parabolic Farrow structure with α = 0.5 (the Farrow structure of the reference "Synchronization in MPSK modems" and its interpolation section). With the four samples x\ :sub:`-1` to x\ :sub:`2` at window positions n − 1 to n + 2 and the 8-bit μ:

.. code-block:: text

   v1 = -x[-1] - x[0] + 3*x[1] - x[2]          11-bit signed
   v2 =  x[-1] - x[0] - x[1] + x[2]            11-bit signed
   a  = v1*256 + v2*mu                         19-bit signed
   p  = a*mu                                   27-bit signed
   y  = x[0] + ((p + 65536) >>> 17)            arithmetic shift, rounds half up
   y  = clamp(y, 0, 255)

This equals x\ :sub:`0` + (v1·μ' + v2·μ'²)/2 with μ' = μ/256, the α = 0.5 parabola. The window registers the samples and μ in cycle 0, the first stage forms a, and the second forms y.

Slot labels and symbols
~~~~~~~~~~~~~~~~~~~~~~~

The strobes of cycle c (0 to 4) of a symbol carry the labels 4c to 4c + 3, and midpoint k of that cycle lies between strobes 4c + k and 4c + k + 1. Midpoint 19 lies after the last strobe of the symbol. Labels 0 to 15 are the data slots and 16 to 19 the guard slots once the framer has locked. Before frame lock the labels are those of the core's own count, and the symbols are processed the same way but not delivered.

Framer
~~~~~~

The framer finds the guard slots from slot hits. The hit of a symbol is the label of its largest strobe among all 20, taken before equalization, with the lowest label on a tie. A pulse always stands above its own tail, and in a framed symbol the guard slots follow the data slots of the same symbol, so a guard label holds a hit only when the strobes sit about half a slot off the pulses. A window of four labels collects about one hit in 16 symbols for each data slot that it contains. Energy sums would not do, because a 30% tail puts enough energy into guard slot 16 to misframe about one acquisition in five.

Before frame lock the 20 labels can span the guard slots of one symbol and the data slots of the next. A guard slot then takes the hit when the pulse after it is faded below the tail before it, which is what misframes the search on the channel of the ``tail`` case (see `Model study`_). The lock check corrects such a lock, but on that channel only by chance, because the true guard window of a lock one label early collects about as many hits as the locked one.

The framer keeps 20 window counts H\ :sub:`0` to H\ :sub:`19`, each 11 bits wide. H\ :sub:`g` is the number of hits on labels g to g + 3 (mod 20) since the count started, so a hit on label L adds 1 to the four windows L − 3 to L (mod 20). The first symbol of a count loads the counts with its own hit instead of adding it. One comparison tree finds the window g\ :sub:`min` with the smallest count, the lowest g on a tie. The search and the lock check below share the counts and the tree.

Search
^^^^^^

When deskew gains lock, the framer counts the hits of the first 2\ :sup:`FRAME_LOG2` symbols. ``FRAME_LOG2`` is a register, 8 after reset. It is taken in the cycle in which deskew gains lock and sets the length of the search that starts then. A write at any other time, during a search, while framed or between a flush and the next deskew lock, takes effect at the next deskew lock. The frame offset is then o = (g\ :sub:`min` + 4) mod 20, which is the label of slot 0.

Let f be the last counted symbol. Symbols f + 1 and f + 2 run as usual, and their timing corrections are discarded. After symbol f + 2 the window runs A alignment cycles, then symbol f + 3 starts framed and frame lock begins. With q = o div 4 and r = o mod 4, A = q if q ≥ r, else q + 5, and the first r alignment cycles add one more step. The alignment skips 4A + r ≡ o (mod 20) slots, so slot 0 of every later symbol falls on strobe 0. An alignment cycle runs when the window holds at least 24 samples and idles otherwise. Alignment cycles produce no slots. When symbol f + 3 starts, ``STATUS`` bit 1 rises and ``FRAME_OFFSET`` takes o.

Lock check
^^^^^^^^^^

While frame lock holds, the framer counts the hits of the framed symbols in back-to-back intervals of 256 symbols. The first interval of a lock starts with its first framed symbol. Let e be the last symbol of an interval. The check drops lock when

   H\ :sub:`16` ≥ H\ :sub:`gmin` + 1,

that is, when some window holds fewer hits than the locked guard window (labels 16 to 19). A tie with the smallest window keeps lock. Otherwise lock holds and the next interval starts with symbol e + 1. The interval length is fixed and does not follow ``FRAME_LOG2``.

A correct lock has no data slot in its guard window and at least one in every other window, so over 256 symbols its guard window holds almost no hits and every other window about 16 or more. A correct lock is therefore kept by the data-slot windows and not by the margin. Its guard window would need more hits than the emptiest of them, which never held fewer than 5 in the model study.

A lock one label early has data slot 15 in its guard window, which collects about 16 hits. A lock one label late has only slot 0 of the next symbol there. That strobe takes the hit only when the next pulse is in slot 0 and stands above the symbol's own pulse, so the window collects about 9 hits, and the true guard window almost none. Over the forced one-label locks of the model study, the locked guard window held on average 8.6 hits more than the emptiest window for a late lock and 15.9 for an early one on the nominal channel, and at least 2 and 6. The model gives the chance that a check misses a one-label error only as a count. Within the supported amplitude range (see `Timing error detector and loop filter`_) one of 1,674 wrong forced locks survived its first check, a late lock at 45 LSB (1 of 98 at that amplitude). You should therefore expect a check to miss a late lock in about 1% of checks at 45 LSB and in well under 1% at the nominal 150 LSB (none of 392). Every later check has the same chance again.

Drop and new lock
^^^^^^^^^^^^^^^^^

A drop after symbol e goes through these steps, counted in symbols.

#. ``FRAME_LOSS`` counts the drop and ``STATUS`` bit 1 falls after the hit of symbol e is counted and before symbol e + 3 starts. A read in that time returns the old or the new value. The drop is counted even when e is the last symbol to start before a flush, because e runs to its end and its check is made.
#. Symbols e + 1 and e + 2 stay framed with the old offset. They are written, they give records and their corrections are applied, because they start before the check result is known.
#. The counts of the interval serve as the new search. The new offset is o' = (g\ :sub:`min` + 4) mod 20, in the labels of the lock that was dropped, and it is never 0.
#. Symbols e + 3 and e + 4 run unframed, like f + 1 and f + 2 after a search. Neither is written or gives a record, and their corrections are discarded.
#. After symbol e + 4 the window runs the alignment cycles for o', with A and r formed from o' as in the search. Symbol e + 5 then starts framed with the new labels, and a new lock and its first interval begin with it. When it starts, ``STATUS`` bit 1 rises and ``FRAME_OFFSET`` takes o'. A loss of deskew lock that stops these alignment cycles leaves both registers as the drop left them.

Nothing else is reset by a drop. The window keeps its samples, the NCO keeps its phase and step, and the taps, the pulse store and the background level keep their values. As after every alignment, the equalizer does not subtract the tail of symbol e + 4 from symbol e + 5. The window is not emptied, because the number of samples that it holds at a symbol boundary depends on when the lane words arrived. With the window kept, the output across a drop follows from the sample stream alone, and the model predicts it bit for bit.

Every framed symbol of a wrong lock gives a record. In a lock one label late, s\ :sub:`19` is slot 0 of the next symbol, so about one record in 16 brings a pulse into the background level. A lock one label early reads guard slot 18 there and leaves the level alone. With the first lock forced one label late (nominal channel, seed 60001, model test ``test_background_after_late_lock``), the base is 29 LSB at the drop after symbol 513 against 19 for the correct lock, 23 against 20 one hundred symbols after the new lock and 21 against 20 two hundred symbols after it. The level decays with its time constant of 64 records, about 85 symbols. Until it has settled, the metrics are low by the excess times ``METRIC_GAIN`` / 16, and once the store is full the taps are low by the excess. Note that the metrics of the first 200 or so correctly framed symbols after a late lock are affected.

Recovery bound
^^^^^^^^^^^^^^

A wrong lock that its first check catches delivers 258 symbols with the wrong offset (its first interval, then e + 1 and e + 2). The first symbol with the new offset starts 260 symbols after the first symbol of the wrong lock, plus at most 7 alignment cycles. This is the recovery bound for a wrong first lock. Every check that misses adds 256 symbols. A short search (``FRAME_LOG2`` below 8) locks wrongly more often, and the check corrects it within the same bound.

A slip of one slot while locked splits the hits of its interval between two windows, and the check of that interval may let it pass. The first whole interval after the slip is checked like a wrong first lock. With back-to-back intervals the frame is therefore wrong for at most 2 × 256 + 4 = 516 symbols from the first misframed symbol to the first symbol of the new lock, plus at most 7 alignment cycles, when that check catches it. A slip that falls on the first symbol of an interval recovers within 260. The model test ``test_slip_in_lock_recovers_within_bound`` removes or repeats one slot of samples at four points of an interval and recovers in 132 to 452 symbols.

Model study
^^^^^^^^^^^

``python3 model/frame_study.py`` runs the reference model in 4 processes (about 2 minutes) on acquisitions with a random frame offset and a random timing offset over ±1 sample, which is half a slot either way. On every channel it runs acquisitions whose first lock comes from the search, and acquisitions whose first lock is forced one label late and one label early. It reports, per row, the first locks that were wrong, the drops, the drops of a correct lock, the wholly misframed check intervals that their check kept, and the longest time from the first misframed symbol to the next correctly framed one. It fails if a correct lock is dropped, a misframed interval is kept or a misframed stretch outlasts 260 symbols. The figures below are from that command on the present model.

.. list-table:: Acquisitions with the first lock from the search
   :header-rows: 1

   * - Channel
     - Acquisitions
     - Search (symbols)
     - Wrong first locks
     - Drops
     - Correct locks dropped
     - Longest recovery (symbols)
     - Guard window hits, most
     - Other window hits, fewest
   * - 30% tail
     - 100
     - 256
     - 0
     - 0
     - 0
     - none needed
     - 0
     - 6
   * - 30% tail
     - 100
     - 4
     - 92
     - 92
     - 0
     - 260
     - 0
     - 5
   * - nominal
     - 100
     - 256
     - 0
     - 0
     - 0
     - none needed
     - 0
     - 6
   * - nominal
     - 100
     - 4
     - 84
     - 84
     - 0
     - 260
     - 0
     - 6
   * - slow (−200 ppm)
     - 25
     - 256
     - 0
     - 0
     - 0
     - none needed
     - 0
     - 6
   * - fast (+200 ppm)
     - 25
     - 256
     - 0
     - 0
     - 0
     - none needed
     - 0
     - 5
   * - ``tail`` case channel
     - 25
     - 256
     - 3
     - 3
     - 0
     - 260
     - 0
     - 6
   * - scintillation (``KP_SHIFT`` = 0)
     - 25
     - 256
     - 0
     - 0
     - 0
     - 1
     - 0
     - 5
   * - 45 LSB pulses
     - 50
     - 256
     - 0
     - 0
     - 0
     - none needed
     - 0
     - 7
   * - 220 LSB pulses, background 15 LSB
     - 25
     - 256
     - 0
     - 0
     - 0
     - none needed
     - 0
     - 8
   * - 235 LSB pulses, background 15 LSB
     - 25
     - 256
     - 0
     - 0
     - 0
     - none needed
     - 0
     - 6

.. list-table:: Acquisitions with the first lock forced one label off
   :header-rows: 1

   * - Channel
     - First lock
     - Acquisitions
     - Wrong first locks
     - Kept by their first check
     - Guard window excess, mean
     - Guard window excess, least
     - Longest recovery (symbols)
   * - 30% tail
     - late
     - 100
     - 92
     - 0
     - 9.1
     - 3
     - 260
   * - 30% tail
     - early
     - 100
     - 100
     - 0
     - 16.2
     - 5
     - 260
   * - nominal
     - late
     - 400
     - 392
     - 0
     - 8.6
     - 2
     - 260
   * - nominal
     - early
     - 100
     - 100
     - 0
     - 15.9
     - 6
     - 260
   * - slow (−200 ppm)
     - late
     - 100
     - 99
     - 0
     - 8.8
     - 1
     - 260
   * - slow (−200 ppm)
     - early
     - 100
     - 100
     - 0
     - 16.0
     - 7
     - 260
   * - fast (+200 ppm)
     - late
     - 100
     - 100
     - 0
     - 8.9
     - 3
     - 260
   * - fast (+200 ppm)
     - early
     - 100
     - 100
     - 0
     - 16.4
     - 8
     - 260
   * - ``tail`` case channel
     - late
     - 100
     - 94
     - 0
     - 12.8
     - 6
     - 260
   * - ``tail`` case channel
     - early
     - 100
     - 100
     - 55
     - 2.9
     - 0
     - 516, and 38 past 260
   * - scintillation (``KP_SHIFT`` = 0)
     - late
     - 100
     - 95
     - 0
     - 8.7
     - 3
     - 260
   * - scintillation (``KP_SHIFT`` = 0)
     - early
     - 100
     - 100
     - 0
     - 16.3
     - 7
     - 260
   * - 45 LSB pulses
     - late
     - 100
     - 98
     - 1
     - 7.7
     - 0
     - 516
   * - 45 LSB pulses
     - early
     - 100
     - 100
     - 0
     - 16.6
     - 8
     - 260
   * - 220 LSB pulses, background 15 LSB
     - late
     - 100
     - 98
     - 0
     - 8.8
     - 2
     - 260
   * - 220 LSB pulses, background 15 LSB
     - early
     - 100
     - 100
     - 0
     - 17.2
     - 7
     - 260
   * - 235 LSB pulses, background 15 LSB
     - late
     - 100
     - 98
     - 4
     - 5.0
     - 0
     - 516
   * - 235 LSB pulses, background 15 LSB
     - early
     - 100
     - 100
     - 0
     - 17.3
     - 9
     - 260

The channels are those of the test cases, which the README of the cases describes, and the amplitude rows differ from the nominal channel only in the pulse and the background. The nominal channel has a 12% tail, and the 30% tail channel differs from it only in the tail. The scintillation channel runs with ``KP_SHIFT`` = 0 and ``METRIC_GAIN`` = 24. A forced first lock is correct in a few acquisitions, because a timing offset near half a slot makes the neighbouring label as good as the true one, and such locks were kept. The guard window excess is H\ :sub:`16` − H\ :sub:`gmin` over the wholly misframed intervals, against the margin of 1. The longest recovery of 1 symbol in the scintillation row is a single symbol that the timing offset put half a slot off while the loop acquired. No correct lock was dropped in any row.

The study fails in three rows, which stay in it as known misses:

- The ``tail`` case channel with an early lock. Its faded pulses (4 to 8 LSB, after a third of the pulses in slots 13 to 15) let the tail in the true guard slot 19 take the hit, so the true guard window collects about as many hits as the locked one, and 55 of 100 first checks kept the lock. This channel lies outside the supported amplitude range.
- 45 LSB pulses with a late lock. One of 98 late locks held no more guard hits than the emptiest window, and its second check dropped it at 516 symbols.
- 235 LSB pulses on a background of 15 LSB with a late lock. The pulse tops reach 255, the tied strobes go to the lowest label, and slot 0 of the next symbol then rarely takes the hit, so 4 of 98 late locks survived their first check. The same check on 220 LSB pulses kept none, which is why the supported range limits the peak to 235 LSB.

The figures rest on the model alone, and the study covers these channels only.

Equalizer and decision
~~~~~~~~~~~~~~~~~~~~~~

The equalizer works on the strobes s\ :sub:`0` to s\ :sub:`19` of symbol m. Let d' be the decided slot of symbol m − 1. When ``EQ_ENABLE`` is set, symbol m − 1 ran in the same locked run without alignment cycles between them, and j = 20 − d' + k is at most 7, the equalized strobe is

   y\ :sub:`k` = max(0, s\ :sub:`k` − tap\ :sub:`j`), for k = 0, 1, 2.

Every other strobe passes unchanged (y\ :sub:`k` = s\ :sub:`k`). Only a pulse in slots 13 to 15 reaches the next symbol.

The decision is the label d of the largest y\ :sub:`k` over k = 0 to 15, the lowest label on a tie.

Timing error detector and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector applies the midpoint-times-strobe-difference product of the reference "Gardner timing error detector" (section The algorithm) at both edges of the decided pulse. PPM pulses are unipolar, so each midpoint is taken relative to the mean of its two strobes. It uses the strobes s and midpoints m before equalization:

.. code-block:: text

   lead  = (2*m[d-1] - s[d-1] - s[d]) * (s[d] - s[d-1])     0 when d = 0
   trail = (2*m[d]   - s[d]   - s[d+1]) * (s[d+1] - s[d])
   e     = lead + trail                                      20-bit signed

A positive e means that the strobes are late. The loop filter is proportional-integral with power-of-two gains from ``LOOP_GAIN``:

.. code-block:: text

   cp = clamp(-floor(e*16 / 2**KP_SHIFT), -524288, 524287)      phase, 2^-20 sample
   ci = -floor(e*16 / 2**KI_SHIFT)
   T' = clamp(T + ci, NCO_STEP - 4096, NCO_STEP + 4095)

Symbol j's correction is applied in the first active cycle of symbol j + 2: that cycle's Q includes C = cp, and the step register takes T' at the end of that cycle, so symbol j + 2's cycles 1 to 4 use T'. This happens for every symbol from the third of a run on. The corrections of the two symbols before every alignment (f + 1 and f + 2 after a search, e + 3 and e + 4 after a drop, see `Framer`_) and of all symbols while ``LOOP_ENABLE`` is clear have cp = ci = 0, and the step still passes through the clamp. Corrections that are still pending at a flush are never applied. The step is readable in ``STEP_NOW``.

The gains after reset are ``KP_SHIFT`` = 3 and ``KI_SHIFT`` = 13. The detector gain is about 59,000 per sample for a 150 LSB pulse, so the proportional gain is 59,000 × 16 / 2\ :sup:`3` / 2\ :sup:`20` = 0.11 of the error per symbol, the integral gain 20 × 59,000 × 16 / 2\ :sup:`13` / 2\ :sup:`20` = 0.0022, and the damping factor 0.11 / (2 √0.0022) = 1.2. The loop stays stable with the two-symbol delay for pulses up to about 235 LSB, since the detector gain grows with the square of the amplitude.

At these gains the block is specified for pulse amplitudes of 45 to 235 LSB above the background, with the background plus the amplitude at most 235 LSB. Frame lock, the lock check figures and the recovery bounds hold only in that range. Below it the detector gain is too small for the loop to hold the strobes on the pulses, and the loop slips in lock. With 30 LSB pulses and timing offsets over ±1 sample, 16 of 100 acquisitions of the model stayed misframed past 260 symbols (nominal channel otherwise, seeds 95000 to 95099), while 45 LSB pulses gave none. Pulse tops at full scale tie their strobes, which hides a lock one label late from the lock check (see `Model study`_). The loop gains are not changed for weaker pulses, and a ``LOOP_GAIN`` setting for them is not specified.

Tap estimator
~~~~~~~~~~~~~

Every framed symbol j gives a record: its decided slot d, its equalized strobes, and s\ :sub:`19`. The estimators take symbol j's record when symbol j + 2 starts. The taps, the background level and the metric offset that symbol m uses are those in force when symbol m starts, before symbol m − 2's record is taken, so they include the records of symbols up to m − 3. A record that has not been taken when the core is flushed (those of the last two symbols that started) is discarded.

The pulse window of a record is its eight equalized strobes y\ :sub:`d` to y\ :sub:`d+7`. It is stored only when d is at most 12, so that it lies inside its own symbol and holds no other pulse. Windows go to the pulse store in order: window w is written to bank w[9:8], row w[7:0], as eight bytes with y\ :sub:`d` in bits 7:0. Before writing, the oldest window at that address is read. Eight sums of 18 bits are kept: each stored window adds its bytes, and once 1,024 windows have been written (the store is full) each store also subtracts the window that it overwrites. The memories power up unknown, so nothing is read into the sums before the store is full.

The background level comes from s\ :sub:`19` of records whose d is at most 11, where no tail reaches. The level B has 8 fraction bits and starts at 0 after core reset:

   B ← B + floor(((s\ :sub:`19` << 8) − B) / 64),   base = (B + 128) >> 8.

The taps are tap\ :sub:`j` = max(0, (sum\ :sub:`j` >> 10) − base) while the store is full, and 0 before. Subtracting the background keeps the equalizer from removing the background light along with the tail.

Metric
~~~~~~

For each data slot k of symbol m,

   metric\ :sub:`k` = clamp(floor((y\ :sub:`k` − base) · ``METRIC_GAIN`` / 16), 0, 255),

with the base in force for symbol m. ``METRIC_GAIN`` is 16 after reset, which gives the equalized strobe above the background. The 16 metrics form one 128-bit symbol with slot k in bits 8k + 7 to 8k. Every framed symbol that starts is written to the symbol buffer, including those that run while deskew loses lock (see `Loss of lock`_).

Symbol buffer and output
~~~~~~~~~~~~~~~~~~~~~~~~

The symbol buffer is a FIFO of 1,024 symbols in four ``fakeram_256x128`` macros: symbol i goes to bank i mod 4, row (i div 4) mod 256. It takes one write per symbol and up to one read per cycle. When a write and a read meet on one bank in a cycle, the write goes first and the read waits a cycle. A symbol that arrives while 1,024 are held is dropped and counted in ``DROP_COUNT``, so the loops never stall. The output stage is a skid buffer on ``sm_valid``/``sm_ready``.

Loss of lock
~~~~~~~~~~~~

When deskew loses lock (a lane reset or a missing marker), the core first completes the symbols that it has started and is then flushed.

#. Within one cycle of the loss the window stops starting symbols and alignment cycles.
#. Every symbol that has started runs to its end, since the window starts a symbol only when it holds all of its samples. Its strobes go through the pipeline as usual, and a framed symbol is written to the symbol buffer. Its correction and its record are formed but never used, because no later symbol starts.
#. Once the last of these symbols has been written, the core is flushed. The window, reassembly and the pipeline empty, the pending records and corrections (those of the last two symbols that started) are discarded, the framer drops lock and restarts its search, and the equalizer forgets the last decision.
#. Deskew does not gain lock again before the flush. Until then it searches as usual.

The step T, the tap sums, the pulse store and its write count, the background level, ``FRAME_OFFSET`` and the counters keep their values, so the loop resumes near its old rate. When deskew locks again, the window fills from sample 0 of the new lock, the NCO phase is 1.0, the first symbol waits for the preferred level and the framer searches with the ``FRAME_LOG2`` taken in that cycle. The samples that no started symbol used are lost, with those in reassembly and in the elastic buffers.

The state that the next lock starts from is therefore the state after the last symbol that started, without the records and corrections of the last two symbols. That is exactly the state of the model when its sample stream ends after that symbol, and the model continues from it on the stream that follows the marker of the new lock.

To compare the output after a flush with the model, you need the last symbol that started. It is given by W, the number of symbols written since core reset and before the flush, as long as frame lock held when deskew lost lock and no symbol was dropped for a full buffer. ``SYMBOL_COUNT`` reads W from the time that ``STATUS`` shows deskew locked again until the new lock writes its first symbol, at least 2\ :sup:`FRAME_LOG2` + 2 symbols later. The ``lane_reset`` case gives the expected symbols and final registers for every W that its lane reset can produce, and the marker on which deskew must lock again (see the README of the cases). A flush during a search or an alignment leaves W without a unique last symbol, and so does a flush after symbol e + 2, e + 3 or e + 4 of a drop, which all give the same W. The step that such a flush keeps, and after e + 4 also ``FRAME_OFFSET``, are then unknown to the testbench. After such a flush the testbench checks the decided slots only.

Fixed latencies
---------------

Counted from the cycle in which a symbol's first window is registered, at ``SLOTS_PER_CYCLE`` = 4 and with no idle cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - NCO positions and window for slots 0 to 3 registered, phase updated; slots 4 to 19 follow in cycles 1 to 4
   * - 1, 2
     - Farrow stages for slots 0 to 3
   * - 3
     - equalizer for slots 0 to 2 and running maximum
   * - 6
     - decision complete after slots 12 to 15
   * - 7
     - detector operand select at the decided slot
   * - 8
     - detector products and sum
   * - 9
     - loop filter registers cp and T'
   * - 10
     - NCO phase register takes the correction (first cycle of symbol j + 2)

The loop takes 10 cycles, plus the idle cycles at the two symbol boundaries that it spans. While 20 × T ≤ 44 × (``AM_PERIOD`` − 1) / ``AM_PERIOD`` samples, the window allows at most one idle cycle in any two consecutive boundaries, and the loop takes at most 11 cycles against the limit of 11. T can reach ``NCO_STEP`` + 4,095 (in units of 2\ :sup:`-20` sample). Beyond that limit a symbol reads more samples than 5.5 cycles of input bring, the window must idle at two consecutive boundaries, and the loop can take 12 cycles. The next symbol's slots 0 to 2 reach the equalizer in cycle 8, so the equalizer takes 2 cycles from decision to correction, or 3 with an idle cycle, against the limit of 5. The NCO phase update is one cycle. RTL assertions check both latencies in every bench run. The bound needs the input to run without gaps other than the markers while deskew is locked. Valid-low words in lock, several close together, can starve the window below the start level, and the assertion then fails.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
     - Traffic
   * - Symbol buffer
     - 4 × ``fakeram_256x128``
     - symbol i in bank i mod 4, row (i div 4) mod 256, 16 metrics of 8 bits
     - one write per symbol, reads up to one per cycle, the write wins a bank conflict
   * - Pulse store
     - 4 × ``fakeram_256x64``
     - window w in bank w div 256, 8 strobes of 8 bits
     - per stored window, read the oldest, then write the new one at the same address

Each macro is used through ``ppmd_sram_256x128`` or ``ppmd_sram_256x64``. The macro's read data is valid only in the cycle after a read with ``ce_in`` high, so the wrapper registers it. The kit's behavioural model ORs a write into the old word, so the wrapper never relies on the model for anything but plain writes and reads.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Sinks
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - everything but the lane write sides and the hk side of the register port
   * - ``lane0_clk`` to ``lane3_clk``
     - 500 MHz
     - 100 MHz
     - capture and elastic buffer write side of their lane
   * - ``hk_clk``
     - 100 MHz
     - 100 MHz
     - register port, hk side

All six clocks are asynchronous to each other. There is no divided or generated clock. Each domain has its own active-low reset input, asserted asynchronously and released through a ``ppmd_reset_sync`` in that domain. Flip-flops reset synchronously, so a reset acts only on a running clock.

What a reset of one domain does:

- ``core_rst_n`` returns every core register to its reset value, holds the write sides of all four elastic buffers, and holds the core side of the register handshake until it ends. A register request made during core reset is acknowledged after the core leaves reset.
- ``laneN_rst_n`` clears lane N's write side, holds the core side of that lane's buffer, and ends deskew lock (a flush). The other lanes keep running.
- ``hk_rst_n`` clears the hk side of the register port (``reg_ack`` low) and, through a synchronizer into ``core_clk``, the core-side acknowledge and held read data. The core keeps running.

An elastic buffer half leaves reset only after the other half has shown, through a synchronizer, that its own clock has reset it. Both halves therefore restart empty together, and a lane whose clock is stopped stays out of deskew until its clock runs again.

The crossings are the eight Gray pointers (write pointer into ``core_clk`` and read pointer into the lane clock, for each lane), the elastic buffer words (qualified by the synchronized write pointer), the register request and acknowledge with the held address, write data and read data (qualified), and the reset inputs. Each Gray bit is constrained with ``set_max_delay 600 -ignore_clock_latency`` and ``set_false_path -hold`` from the pointer register to the first synchronizer stage, and a project script reports each bit's arrival at both corners and the bit-to-bit skew (at most 250 ps).

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 100 MHz, and ``scan_en`` and ``scan_mode`` are held at 1. Every flip-flop but the reset synchronizer stages is on a scan chain. Each chain stays in one clock domain, so no lockup latch is needed: eight chains on ``core_clk``, one on each lane clock and one on ``hk_clk``, 13 in all. Scan is inserted after placement by the flow's own script, which swaps each DFFHQN for an SDFH and stitches by location, so chains invert. While ``scan_mode`` is high the reset synchronizers pass their reset input straight through, so the tester controls every reset.

Clock gates use the kit's ICG cell through ``ppmd_clock_gate``, with the test enable driven by ``scan_en``, on every register group of 8 bits or more that has an enable. The gate's enable is the group's enable or the reset that clears the group. For most groups that is the domain's reset. The core-side held read data is cleared by the hk reset brought into ``core_clk``, so its gate opens on that reset and not on the core reset.

Size and the slots-per-cycle setting
------------------------------------

The plan first estimated about 50,000 placed instances. The trial synthesis counted 57,800 to 59,600 cells, and the estimate is corrected to about 58,000 synthesized cells and 70,000 to 76,000 placed instances. The count is neither padded nor cut toward a round figure. The finished databases of rt-03 and of rt-06, the run of release 1.0, held these instances (``scripts/instance_count.py``, fill cells apart):

.. list-table::
   :header-rows: 1

   * - Class
     - rt-03
     - rt-06
   * - logic (synthesized cells left after placement, flip-flops among them)
     - 53,985
     - 51,646
   * - hold buffers
     - 9,786
     - 953
   * - repair buffers (slew, capacitance and setup)
     - 7,643
     - 5,366
   * - tap cells
     - 3,223
     - 3,227
   * - clock tree buffers and clock gates
     - 1,312
     - 1,474
   * - port buffers
     - 348
     - 349
   * - scan (``scan_out`` gates and buffers)
     - 26
     - 26
   * - macros
     - 8
     - 8
   * - total
     - 76,331
     - 63,049

Scan insertion swaps each flip-flop for a scan flip-flop and adds no instance but the 26 at the ports. In rt-03, 7,538 of the hold buffers sat on scan inputs, because hold was repaired with a 15 ps margin on every path. The flow now repairs the shift paths with 5 ps and orders the chains by clock leaf, and rt-06 needed 953 hold buffers, 61 of them on scan inputs. That is why rt-06 lies under the corrected estimate of 70,000 to 76,000, which counted on rt-03's hold buffers. rt-06 synthesized 55,646 cells.

Four slots per cycle is kept, because three cannot meet the throughput goal: it would take about 6,700 cycles per 1,000 symbols against 5,025. ``SLOTS_PER_CYCLE`` is 4. The RTL is written for 4 only, and the trial synthesis counts for 3 are estimated from the measured per-unit counts, scaling the Farrow bank, the window and the metric by three quarters (the run record in ``runs/`` gives both). A setting of 3 would need an 8/3-sample slot, a detector select that shares the decision cycle, and a throughput goal of 20/3 cycles per symbol, and none of that is built.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized for 52% utilization of the routed design with the macros counted. The outline of release 1.1 is sized from the content of the released design (run rt-06): 8,754 µm² of standard cells and taps and 8,427 µm² of macros, 17,181 µm² in all, which at 52% needs a core of 33,040 µm². A 3:2 core of that area is 222.62 × 148.41 µm. The core is laid out in units of four rows, 1.08 µm, which is also 22.5 M4 pitches, so its height is rounded to 137 units (147.96 µm) and its width is 1.5 times that, 221.94 µm or 4,110 sites. The die keeps release 1.0's margins of 3.24 µm east and west and 2.16 µm north, and has 1.08 µm south. The macros are flush with the core's north edge and their pins snap to M4 tracks, so the north edge must lie on the M4 grid, a multiple of 0.048 µm from the die origin. Over a 2.16 µm south margin a 137-unit core ends at 150.12 µm, half a pitch off, and the north macros would snap 0.024 µm out of the core. Over 1.08 µm it ends at 149.04 µm, 3,105 pitches. The grid's step in utilization is about 0.75 points, because 136 and 138 units give 53.1% and 51.6% for the same content, so a routed utilization within that step of 52% meets the target. The release 1.1 flow also takes about 90 µm² of clock buffers out of rt-06's content (see `Clock trees`_), and its routed utilization is therefore expected near 52.0%. A 136-unit core, which needs the 2.16 µm south margin back to keep its north edge on the grid, is the outline to take if the routed figure falls short. The flow builds this outline from these figures and reports the size that the present netlist would give, so that an RTL change moves no macro or pin. The floorplan stage stops if the north edge falls off the grid, and the floorplan and scan check holds the die area, the core grid, the north edge and every macro signal pin on an M4 track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Core
     - 230.04 × 153.36 µm (35,279 µm²)
     - 221.94 × 147.96 µm (32,838 µm²)
   * - Die
     - 236.52 × 157.68 µm (37,294.5 µm²)
     - 228.42 × 151.20 µm (34,537 µm²)
   * - Margins, west and east / south / north
     - 3.24 / 2.16 / 2.16 µm
     - 3.24 / 1.08 / 2.16 µm
   * - Utilization of the released content
     - 48.7%
     - 52.3%
   * - West zone (west of the macro row's first channel)
     - 45 µm wide
     - 45 µm wide
   * - Macro row, with its channels
     - x ≈ 45 to 203 µm, 84 µm tall
     - x ≈ 45 to 193 µm, 84 µm tall
   * - Band under the macro row
     - about 69 µm tall
     - 62.9 µm tall
   * - East region (east of the last macro)
     - about 36.6 µm wide
     - 28.5 µm wide
   * - Standard-cell rows outside macros, channels and halos
     - 21,774 µm²
     - 19,302 µm²

The eight macros form one row flush with the north core edge, pins facing west, each with an 8 µm channel on its pin side: the pulse store as a 2 × 2 block from x ≈ 53 µm, its two stacked macros in each column about 1.06 µm apart (four rows asked, less the snap of the macro's pins onto the M4 tracks, and at least 1 µm) so that the wires into the upper macro's lowest pins stay off the lower macro's edge, and the symbol buffer as a row of four that ends at x ≈ 193 µm. The west zone (x below 45 µm) holds the four lane units in lane order, deskew, reassembly, the window and the NCO. Each lane's capture registers are held beside its own pins through global placement, while the rest of each lane unit gathers with deskew and reassembly between y ≈ 63 and 122 µm, north of the window (pl-08, pl-13). After global placement each lane's Gray pointers and their synchronizers (29 flip-flops) are moved to the centre of their group, so that legalization packs them within a few micrometres of each other. The band under the macros holds the Farrow bank, slot assembly, equalizer, decision, detector and loop filter, the tap estimator under the pulse store, then the metric and the symbol buffer control. The east region holds the output stage and the ``sm_*`` pins. The register port and register file sit in the south band near their pins. The pin map keeps release 1.0's sides and order. Pins along the west and east edges are spread over the core's height as before, and the south pins keep their positions scaled by the core's width (221.94 / 230.04). Lane clocks enter at the south-west corner, ``core_clk`` near the middle of the south edge and ``hk_clk`` beside the register port.

The standard-cell floor falls by 11%, from 21,774 to 19,302 µm², and the same cells fill more of it. The placed design of the release 1.1 flow gives each zone's row area and cell area (``scripts/zone_area.py`` on the placed database, before the clock trees and hold buffers):

.. list-table::
   :header-rows: 1

   * - Zone
     - Rows (µm²)
     - Cells after placement (µm²)
     - Density
   * - West zone
     - 6,646
     - 3,053
     - 45.9%
   * - South band (the lowest 25 µm east of the west zone)
     - 3,729
     - 1,550
     - 41.6%
   * - Band under the macro row
     - 5,391
     - 2,996
     - 55.6%
   * - East region
     - 3,537
     - 565
     - 16.0%

The west zone is the hot spot. Beside the lane pins, in the strip 30 µm wide from y = 55 to 125 µm, the lane units, deskew and reassembly crowd together, and in release 1.0 the tree stage took the strip's densest 10 µm tiles from 69 to 74% after placement to 78 to 92%. Detailed routing's first pass leaves markers in proportion to local cell area (dr-04). Release 1.1 therefore keeps room there at placement: a partial placement blockage that limits density to 80% over the west zone from y = 55 to 125 µm during global placement, removed before legalization because the legalizer treats it as a full blockage. On a trial global placement without timing, the strip's densest tiles read 49% after legalization with the blockage, 52% with a limit of 85% over the western 30 µm only, and 62% without any. With the narrower blockage the flow's placement read 64% against 75% without it, and 71% after the tree stage. The lane clock trees (see `Clock trees`_) take 192 buffers out of the four lane trees, most of them from the strip.

Cells that global placement leaves over the macro row or its channels are moved before legalization to the side of their nets that gives the least wire: under the row at the same x, or into the west zone or the east region at the same y. Without this, the symbol buffer's ``bank_address`` registers, whose address pins lie on the macros' west edges and whose input logic lies in the east region, were legalized at the row's west end, and their nets crossed the row with no site for a buffer under it (293.2 ps of slew in rt-06 against 320 ps).

The smaller floor raises the local current density of the cells by up to about 13%, so the static drop on VSS can rise from release 1.0's 2.50% toward 2.8%, inside the 3% limit. Sign-off feeds each rail at its M9 pins, so strap length does not enter the drop. The grid keeps its pitches, and a strap that no longer fits the narrower core is dropped by the grid generator, which can take an M9 supply-pin pair out of the abstract. The integration notes list the supply pins of the abstract.

Signals route on M1 to M7. Power uses M1 and M2 rails and a mesh on M8 and M9 that carries the supply pins. Between them run M5 straps every 10.8 µm, M6 every 5.4 µm and M7 every 21.6 µm. Over the macros, whose M4 supply bars carry about 75 mW of the 94 mW, M5 straps run every 2.7 µm. The static drop limit is 3% per rail, with 8 mW for each 256x128 macro and 5 mW for each 256x64. SLVT is at most 35% of cells. Clock trees have at most 350 ps insertion and 80 ps skew in every domain, and the SRAM clock pins are clocked at a planned arrival (see `Clock trees`_).

The design is flat, so there is no timing across levels to check.

Clock trees
-----------

Each of the six clocks has a tree of its own, rooted at its pin on the south edge. The lane clocks enter at the south-west corner and run up the west edge to their lanes, ``core_clk`` enters near the middle of the south edge, and ``hk_clk`` beside the register port. The trees use SLVT buffers (BUFx12f at the roots and in the H-tree levels, BUFx8 at the leaves), because LVT buffers leave no margin under the 350 ps insertion limit on the longer ``core_clk`` branches. Release 1.0 used BUFx16f at the roots and in every H-tree level. BUFx12f there gave 7 ps more setup after global routing at the same skew and 54 µm² less clock buffer area (ct-02). They are routed on M4 to M7, and their wires are estimated with M5's resistance, because the platform's default clock estimate is nearly three times what the trees get there.

The ``core_clk`` tree is planned as follows.

- The root buffer sits at the pin, and a trunk runs north to the centre of the core, from where an H-tree of five levels of BUFx12f spreads over the west zone, the band and the east region.
- Leaf buffers (BUFx8) each drive up to 20 registers within 40 µm.
- Every clock gate drives one compact group of registers. Before the tree is built, a gate whose registers spread over more than 45 µm (half perimeter) is cloned into one gate per group, each group formed by halving the registers across the longer side of their box until it fits, and each clone is placed at the centre of its group. Every gate is then sized to its registers in SLVT: ICGx2 up to 16 registers, ICGx3 up to 48 and ICGx4 above. The tree builder times each gated branch and delays the other branches to match the slowest, so a single spread gate would set the insertion of the whole domain.
- A low buffer that the builder left far from every load it drives, because its branch point fell on a macro, is moved to the centre of its loads.
- The SRAM clock pins are taken off the tree while it is built. Each macro is then clocked through a BUFx12f of its own, in the rows under its column, fed from the ungated tree at the tap that brings its clock pin nearest a planned arrival 30 ps ahead of the mean register. The lead lets a register's clock-to-output delay cover most of the macros' 50 ps hold on their write inputs, so those pins need few hold buffers, and the read paths gain the same 30 ps. Write setup pays for it, and the write paths are short register-to-pin paths with room to spare.
- A register clock pin still more than 50 µm from its leaf buffer gets a buffer of its own, shared with its neighbours.
- The early branches are then delayed by swapping their buffers and gates to RVT, highest branch first, until the earliest register lies within 55 ps of the latest. A swap that makes a branch later than the latest register is taken back. On rt-04's tree, with estimated parasitics, 14 cells took the skew from 78.7 ps to 53.6 ps and left the latest register at 303.5 ps (runs/dr-02.rst).

Each lane tree is planned the same way, with one rule of its own for the word gates. A lane has 16 word gates (``gen_word``), each clocking the 32 registers of one buffer word, and about 60 ungated registers (capture, pointers, synchronizers, acknowledge). The builder gives every gated net an H-tree whose levels all take the root buffer, and in release 1.0 that put about five BUFx16f under each word gate, 352 in the west zone (dr-04). Once the trees are built, the tree below each lane gate is replaced by one BUFx8 leaf for each 20 registers or part of 20, placed at the centre of its registers, and the gate keeps the size chosen for its registers. A word gate therefore drives two leaves of 16 registers. The gated registers then arrive a few picoseconds earlier than before, inside the span of the ungated ones, so no balancing delay is added. On the trial tree of this flow (placement parasitics, SS) the 64 word gates got 128 leaves in place of 320 BUFx12f, the four lane trees held 74 BUFx12f and 144 BUFx8, and each lane's registers spread over at most 21 ps.

The insertion budget at SS, with estimated parasitics and the 5% derate, is given below by level. The tree stage aims at 320 ps and 60 ps of skew, which leaves routing 30 ps of the 350 ps limit and 20 ps of the 80 ps skew limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Budget (ps)
   * - pin, root and trunk, with the builder's balancing buffers
     - BUFx12f
     - 100
   * - H-tree, five levels
     - BUFx12f
     - 150
   * - leaf buffer and leaf wires
     - BUFx8
     - 40
   * - clock gate on a gated branch, balanced against one tree level
     - ICGx2 to ICGx4 SLVT
     - 0
   * - derate and spread
     -
     - 30
   * - total at the tree stage
     -
     - 320

Timing repair after the tree uses propagated clocks, and the SDC is read again so that the port budgets count from the mean clock arrival at the registers. Setup is repaired at SS. Hold is repaired at SS and FF in two passes: the functional paths with a 15 ps margin, with the scan inputs' hold checks set false for the pass (the scan enable's case value does not turn them off), then every path with 5 ps and the scan enable free, so that the shift paths get their own repair.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing reserves half of M2 and a third of M3 for the cell rails and pin access, and a fifth of M4 to M7. After global routing, slew is repaired with a 25% margin, every wire over 130 µm is buffered, and setup is repaired with a 10 ps margin, because detailed routing cost up to 50 ps of setup and left 16 slew misses in the first routed run. Detailed routing then runs until the router has no marker left or gives up.

After global routing, hold is repaired on the functional paths with a 15 ps margin and then on the shift paths with 5 ps, with the scan enable free. A shift path is a short wire between neighbours on a chain, which detailed routing barely changes, and rt-03, with 15 ps on every path, put 7,538 of its 9,786 hold buffers on scan inputs.

A timing ECO follows on the routed design, in sessions of their own. The first extracts the parasitics with OpenRCX and writes them to a file, because extraction drops the router's patches from the wires, and the ECO keeps every unchanged wire. Every routing and cut layer must have its resistance set before extraction: a database read from DEF and the kit's LEFs has none, and rt-04's finished design, extracted without via resistance, read +7.1 ps where the sign-off command, which sets the via resistances itself, read -19.0 ps (runs/dr-03.rst). The next reads the parasitics and then the constraints, because the port budgets are measured from the registers' mean clock arrival as the SDC is read. It delays the early branches of the ``core_clk`` tree by swapping their cells to RVT until the earliest register is within 70 ps of the latest, never making a branch later than the latest. Each net that a move changes must be routed again, so the moves that keep every wire come first. Slew and capacitance are repaired where they miss, with ``scan_mode`` free. Setup is then repaired by Vt swaps alone, without pin swaps, with a 5 ps margin, and hold by swapping cells on each failing hold path to their RVT twin while the setup slack through the cell stays above 15 ps, with a 5 ps margin and the scan enable free. Only where a miss is left is setup repaired by any move with 3 ps and hold by buffers with 5 ps. Long wires are buffered at global routing and not here: on rt-04 the ECO's long-wire buffers over the macro row were legalized up to 160 µm away and broke the slew limit. In ASAP7 the three Vt flavours of a cell have the same footprint and pin shapes, so a Vt swap changes no wire; a cell of another drive strength counts as changed even at the same width. New and resized cells are legalized with the others locked; where legalization moves a new cell more than 10 µm, slew is repaired once more on the legal design. The wires come off every net whose pins changed or whose cells moved or changed width, and the design is written as DEF.

The next session reads that DEF and turns every other routed net into a special net whose shapes are copies of its wire, so that the router sees those wires as fixed shapes and routes only the changed nets around them. A held net whose M1 or M2 wire crosses a new or moved cell is routed again too, because the router cannot move a held wire off that cell's pins. The router stops after 24 passes, and if markers are left, the held nets within 1 µm of each are routed again once. The router takes the wires off the nets that it holds as special, so a further session splices the routed nets into the edited DEF, where every held net still has its own wire. The router does not apply its corner spacing and end-of-line rules between a routed wire and the shapes of a special net: rt-04's sign-off found 292 such markers, each between a kept wire and a rerouted one. So the router's own checker then reads the spliced design, where every net is a regular one, in rows of 20 µm across the wires just routed, on gcells of 2.28 µm (on the router's 0.57 µm gcells it also reported markers on unchanged wires at the gcell edges). The nets of each marker that touches a routed net are routed again in the same way, and checked again, for at most four checks. A last session reads the spliced DEF and writes the stage's database after checking that every net that had a wire or was routed has one.

On rt-04's routed design this ECO changed 12 nets and swapped 96 cells, and the rounds left 12, 4, 5 and 5 markers on routed nets, where rt-04's own ECO routed 1,124 nets and left 292 (runs/dr-03.rst). A few markers can therefore remain. A second pass, which extracts the result and repairs it in the same way, is written but off (``ECO_PASSES=1``): in its trial it stopped with FLW-50, because 35 unchanged nets lost their wires. The DEF is needed because the router, run on the routed database itself, crashed while it wrote its pin access back (runs/dr-02.rst).

Routing only the changed nets with the other nets' guides removed, and their wires left as they were, was tried first (runs/dr-01.rst). The router then still worked on every net, its first pass took as long as a full one, and with 476 changed nets it rose to 677,781 markers at 30% of the die.

After the ECO, empty sites are filled with plain filler cells. Decap cells are left out, because their M1 shapes can break spacing to wires that are already routed. ASAP7 has no antenna rules, so antenna repair has nothing to do.


RTL freeze
----------

The RTL is frozen at commit 3190025, whose registered NCO decisions brought placed ``core_clk`` timing within 12 ps of the period. A later RTL change needs a reason from a timing or sign-off report, a review finding or a failing test, and the commit that makes it names that reason. Commit 350f1f2 is such a change: the four-state check could not compile the RTL, because Icarus rejects a part select after a variable index into a two-dimensional packed array, so those selects are written out with the same function.

The routed design of run rt-01 holds 9,597 µm² of standard cells, 94 µm² of taps and 8,427 µm² of macros, 18,118 µm² in all. At 52% utilization that needs 34,843 µm² of core, which the sizing rule's 1.08 µm grid and the 3:2 aspect round to the outline below. It was release 1.0's outline, in which rt-01's routed design filled 51.4% of the core. Closure later took out most of the hold buffers and repair that rt-01 carried, and release 1.0 (rt-06) filled only 48.7% of it, so release 1.1 is sized again from rt-06's content (see `Floorplan`_).

.. list-table::
   :header-rows: 1

   * - Release 1.0 outline
     - Width
     - Height
     - Area
   * - Core
     - 230.04 µm
     - 153.36 µm
     - 35,279 µm²
   * - Die
     - 236.52 µm
     - 157.68 µm
     - 37,295 µm²
