Bench run bench-03: deskew hold after a write that lowers AM_PERIOD
===================================================================

In deskew search a lane holds its marker for ``AM_PERIOD`` core cycles, at most 20, and a written ``AM_PERIOD`` takes effect in the hold at once. The RTL of commit 8f5df02 ended a hold when the lane's 5-bit hold count equalled the limit. A write that lowered the limit below a count that a holding lane had already reached was therefore not met until the count wrapped, and the lane kept its marker up to 32 cycles too long. The other lanes then gave up that marker and reached the next one, and deskew locked across two markers. The lock gave misaligned symbols, a lane overflowed, the marker check ended the lock, and deskew locked again on one marker. Commit 859830b ends the hold when the count reaches or passes the limit (``>=``), and changes no other line of the RTL.

Test
----

The run ``+test=period_change`` of ``ppmd_tb`` plays the case ``period_change`` of ``model/gen_cases.py`` (seed 640, +100 ppm, lane 0 one word behind lanes 1 to 3, steady lane clocks 2 ns apart at most, ``sm_ready`` high in 90% of cycles). It runs six episodes, each after a core reset but the first. In each episode deskew locks at a marker period of 20 words with ``AM_PERIOD`` = 20 and symbols flow. Lane 2 is then reset in lock, and the stream changes to a marker every 16 words. A set time after a chosen 16-word marker reaches lane 0, the testbench requests ``AM_PERIOD`` = 16, and lane 2 leaves reset a set time after the request, while the write is in progress. Each relock must come within 1,000 ns. The first lock and the 32 symbols after the relock are compared bit for bit with the model's output for the W that ``SYMBOL_COUNT`` reads and for the relock marker. ``LOCK_LOSS_COUNT`` must read 1 at the end of each episode, and the ``LANE_OVERFLOW`` bits must stay as they read at the relock. The run is in the ``[[extra_bench]]`` entry of signoff/ppmd.toml and takes 0.6 to 0.9 s of wall time in Verilator (25 µs simulated).

The moments were chosen from runs of both RTL sets on the case's stream. The bench is deterministic, so each moment gives one result. On the final layout, 20 sets of moments over 8 episodes (write after 16-word marker 3 to 6, request 0 to 15 ns after it with the ``hk_clk`` edge it waits for, release 0 to 80 ns after the request) gave 21 of 160 episodes that failed on 8f5df02. All failed with the write after marker 4 (request 13.0 to 16.8 ns after it) or marker 5 (16.6 to 18.3 ns), and with lane 2 released at most 6.9 ns after the request. Every run passed on 859830b. The window moves by about 3 ns from marker 4 to marker 5. A lane that holds each 16-word marker for 20 cycles reaches the next one a few cycles later each time, which would explain the move and fits the overflows that follow. A scratch copy of the testbench that printed the hold counts (not committed, since the testbench may not reach into the design) showed the counts when the written value reached deskew:

.. list-table::
   :header-rows: 1

   * - Episode
     - Write after 16-word marker
     - Request after the marker
     - Release after the request
     - Hold counts of lanes 0 to 3 at the write
     - RTL of 8f5df02
     - RTL of 859830b
   * - 0
     - 5
     - 17.6 ns
     - 3.3 ns
     - 16, 17, none, 18
     - FAIL: lock across two markers, 2 losses
     - PASS
   * - 1
     - 4
     - 16.8 ns
     - 0.1 ns
     - 18, 19, none, none
     - FAIL: lock across two markers, 2 losses
     - PASS
   * - 2
     - 4
     - 14.1 ns
     - 6.9 ns
     - 15, 16, none, 17
     - FAIL: lock across two markers, 2 losses
     - PASS
   * - 3
     - 4
     - 11.3 ns
     - 41.6 ns
     - 13, 14, none, 15
     - PASS
     - PASS
   * - 4
     - 4
     - 18.5 ns
     - 80.4 ns
     - none holding
     - PASS
     - PASS
   * - 5
     - 4
     - 15.8 ns
     - 21.1 ns
     - 17, 18, none, 19
     - PASS
     - PASS

A count above 15 is beyond the written hold of 16 cycles. In episode 5 lane 2 leaves reset too late for the next marker, so the lanes that kept their marker only lose words and overflow before the relock, which the run cannot tell from the overflows that the period change itself allows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 8f5df02
     - RTL of 859830b
   * - ``period_change``
     - FAIL: "BENCH FAIL: period_change, 6 errors" (episodes 0 to 2)
     - PASS: every relock read 148 to 210 ns after the release (``STATUS`` is polled about every 100 ns), LOCK_LOSS_COUNT 1 in every episode
   * - ``short_period_relock``, ``late_lane_clock``, ``lagging_lane_reset``
     - not run
     - PASS (``make extra-bench``, 2 min 34 s with its build)
   * - the 12 runs of the design's bench
     - not run
     - PASS (``signoff run signoff/ppmd.toml --only lock,design,bench``, bench 20 of 20 items in 38 s)

On the RTL of 8f5df02:

.. code-block:: text

   [2319.0 ns] period_change: episode 0: AM_PERIOD = 16 requested 17.6 ns after the marker in lane 0 line 851, lane 2 released 3.3 ns after the request with word 861 on the lane
   ERROR: 3918.0 ns: period_change: episode 0: symbol 0 after the relock is a80a0e120f0f110f101111101110100e, expected 23a7100e110f1011130e121211111010 for a lock on the marker in lane 2 line 866 (symbol 0 differs for the next marker)
   ERROR: 4009.5 ns: period_change: episode 0: LOCK_LOSS_COUNT reads 2 after one lane reset
   BENCH FAIL: period_change, 6 errors

On the RTL of 859830b:

.. code-block:: text

   [2319.0 ns] period_change: episode 0: AM_PERIOD = 16 requested 17.6 ns after the marker in lane 0 line 851, lane 2 released 3.3 ns after the request with word 861 on the lane
   [3822.0 ns] period_change: episode 0: 32 symbols after the relock match the model for W = 20 and the marker in lane 2 line 866
   [4019.5 ns] period_change: episode 0: LOCK_LOSS_COUNT 1, STATUS 000000b9 at the relock and 000000b3 at the end
   BENCH PASS

To repeat the failure, you build the testbench against a copy of rtl/ in which ``ppmd_deskew.sv`` is replaced by ``git show 8f5df02:rtl/ppmd_deskew.sv``, with the Verilator command of ``make extra-bench``, and run it with ``+test=period_change +period_ns=1.0`` from the checkout root.

Weaknesses and what was not checked
-----------------------------------

- ``LANE_OVERFLOW`` is set for lanes 0, 1 and 3 before every relock, about 140 ns after the lane reset, while ``AM_PERIOD`` still differs from the stream's period, which the interface allows. The bits are sticky, so the check after the relock can show a new overflow on lane 2 only. An overflow in lock would end lock at the next marker check, which ``LOCK_LOSS_COUNT`` catches.
- The interface gives a lane buffer's restart only as a few lane and core cycles, so a relock on the first marker that lane 2 presents after its release and one on the next marker are both accepted.
- The failing moments rest on the exact clock phases of the testbench. The window is a few nanoseconds wide, so a change to the stream layout, the lane clock phases or ``hk_clk`` moves it, and the moments must then be measured again. Only three of the six moments reach the fault.
- Not exercised: lane clock wander, a skew above one word, another lane than lane 2, a change of period other than 20 to 16 words, a write that raises ``AM_PERIOD``, and other ``sm_ready`` duties.
- Each episode compares its first lock up to W and 32 symbols after the relock, not the registers at the end of the stream.
- A frame search of 64 symbols (``FRAME_LOG2`` = 6) misframed one relock in the model, so the case keeps the reset value 8, which makes each episode about 4 µs long. The case's files take 725 KB.
- Coverage, mutants and the gate-level runs were not run on this change.
