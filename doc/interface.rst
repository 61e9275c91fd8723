Limpkin-PPMD interface
======================

This page describes what you see at the ports and registers of ``ppmd``, fully enough to verify the block from its pins. The processing behind them is in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``laneN_clk``
     - 1
     - in
     -
     - recovered lane clock, 500 MHz, N = 0 to 3
   * - ``laneN_rst_n``
     - 1
     - in
     - async
     - lane reset, active low
   * - ``laneN_data``
     - 32
     - in
     - ``laneN_clk``
     - four samples, sample 0 in bits 7:0
   * - ``laneN_valid``
     - 1
     - in
     - ``laneN_clk``
     - the word is written when high
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``sm_data``
     - 128
     - out
     - ``core_clk``
     - 16 slot metrics, slot k in bits 8k + 7 to 8k
   * - ``sm_valid``
     - 1
     - out
     - ``core_clk``
     - a symbol is offered
   * - ``sm_ready``
     - 1
     - in
     - ``core_clk``
     - the symbol is taken in a cycle with both high
   * - ``hk_clk``
     - 1
     - in
     -
     - housekeeping clock, 100 MHz
   * - ``hk_rst_n``
     - 1
     - in
     - async
     - housekeeping reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``hk_clk``
     - register request, a level
   * - ``reg_write``
     - 1
     - in
     - ``hk_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - ``hk_clk``
     - register address
   * - ``reg_wdata``
     - 32
     - in
     - ``hk_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``hk_clk``
     - acknowledge, a level
   * - ``reg_rdata``
     - 32
     - out
     - ``hk_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - 13
     - in
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - 13
     - out
     - chain's clock
     - scan chain outputs, 0 in the RTL

Lane input
----------

Each lane writes the word on ``laneN_data`` at a rising edge of ``laneN_clk`` when ``laneN_valid`` is high. Words with valid low are ignored. Words are also ignored from the assertion of ``laneN_rst_n`` or ``core_rst_n`` until the lane's buffer has restarted, which takes a few lane and core cycles after the later of the two resets ends, so a word in the first lane cycle after ``laneN_rst_n`` rises is never written. The lanes carry one stream: stream word w of lane N holds samples 16w + 4N to 16w + 4N + 3. The skew between lanes may be up to 8 words, and at most (``AM_PERIOD`` − 3) / 2 words, rounded down, when ``AM_PERIOD`` is below 20. Before lock, words with valid low may appear anywhere. While deskew is locked, valid must stay high on every lane, because the PHY delivers the ADC stream without gaps. A valid-low word in lock keeps the lanes aligned, but leaves a hole that can push the timing loop past its 11-cycle bound. A marker word (``32'hA55AC300 | N`` on lane N) must appear on all four lanes at the same stream position once every ``AM_PERIOD`` words. The lane clocks must run at exactly half the core frequency on average. Their phase may wander against ``core_clk`` and against each other.

The block is specified for pulse amplitudes of 45 to 235 LSB above the background at the reset ``LOOP_GAIN``, with the background plus the amplitude at most 235 LSB. Weaker pulses let the timing loop slip in lock, and pulse tops at full scale hide a frame lock one label late from the lock check, so frame lock and its recovery bounds are not specified outside that range.

A word that arrives while the lane's 16-word elastic buffer is full is lost and sets the lane's bit in ``STATUS.LANE_OVERFLOW``. In lock that happens when the input outruns the core: a lane clock that runs fast, a skew beyond the buffer, or a transmitter that is faster than nominal by more than the marker slack (244 ppm at the default period). The next marker check then ends lock. In search a lane can also overflow while another lane is in reset: on a lane ahead of the others whose marker was already in its buffer when lock ended, and while ``AM_PERIOD`` differs from the stream's marker period. Deskew then searches on.

Output
------

``sm_valid`` and ``sm_data`` follow the usual valid/ready rules: once ``sm_valid`` is high, it and ``sm_data`` hold until a cycle in which ``sm_ready`` is high, and the symbol is taken in that cycle. ``sm_ready`` may be low for any time. Symbols come out in the order in which they were decided. In steady state with ``sm_ready`` high one symbol is offered every 5 cycles on average (5,001.2 cycles per 1,000 symbols with the default marker period and a transmitter on nominal rate). ``sm_valid`` is low from the first ``core_clk`` edge after ``core_rst_n`` falls, and through the first cycle after the reset ends. A symbol offered with ``sm_ready`` high at that first edge is taken.

When ``sm_ready`` stays low, the symbol buffer fills. Each symbol that arrives while its macros hold 1,024 symbols is dropped and counted in ``DROP_COUNT``. The symbols already held are kept and come out in order once ``sm_ready`` rises. When the buffer is empty, ``sm_valid`` is low and ``sm_ready`` has no effect.

Register port
-------------

The port is a four-phase handshake on ``hk_clk``:

#. The host drives ``reg_write``, ``reg_addr`` and (for a write) ``reg_wdata``, and raises ``reg_req``. These must hold while ``reg_req`` is high.
#. The port raises ``reg_ack`` once the access has been done in the core. For a read, ``reg_rdata`` holds the register's value from then until ``reg_ack`` falls.
#. The host lowers ``reg_req``.
#. The port lowers ``reg_ack``. The host may raise ``reg_req`` again in the cycle after it sees ``reg_ack`` low.

When the core is out of reset, an access takes 4 ``hk_clk`` cycles from the first edge that samples ``reg_req`` high to the first edge that samples ``reg_ack`` high. A write takes effect in the core in the cycle in which the core performs it, which lies between the request and the acknowledge. A read returns one value sampled in a single core cycle. Writes to read-only addresses and to unused addresses are ignored and acknowledged. Reads of unused addresses return 0.

Resets at the port:

- ``reg_ack`` falls at the first ``hk_clk`` edge after ``hk_rst_n`` falls, and requests are ignored until the reset ends. A request that is high in the first ``hk_clk`` cycle after the reset ends is taken.
- A request made while the core is in reset is held and acknowledged once the core leaves reset. An access in the first cycle after ``core_rst_n`` rises is performed after the reset synchronizer releases the core. It returns reset values, except for ``STATUS`` bits that the running block has already changed (deskew can lock within about 12 core cycles of the reset's end).
- If the host lowers ``reg_req`` while the core is in reset, the handshake completes normally: the core side drops its acknowledge and ``reg_ack`` falls.
- If the core is reset after it has raised its acknowledge, the acknowledge and the read data it holds stay as they were, so the access completes with the value that was read. They are cleared only by ``hk_rst_n``.
- If ``hk_rst_n`` is asserted in the middle of an access, the access is abandoned. A write may or may not have been done. The core side completes its half of the handshake on its own.

Registers
---------

Addresses are word addresses. Bits not listed read 0 and ignore writes. ``SYMBOL_COUNT``, ``DROP_COUNT`` and ``LOCK_LOSS_COUNT`` are 32 bits wide and wrap. ``FRAME_LOSS`` is 16 bits wide and stops at 0xFFFF. Only a core reset clears a counter. A value outside a register's stated range is stored as written, and the block's behaviour with it is not specified.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x50504D44
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x3
     - bit 0 ``EQ_ENABLE``, bit 1 ``LOOP_ENABLE``
   * - 0x02
     - ``AM_PERIOD``
     - RW
     - 4096
     - bits 12:0, marker period in words, 16 to 4,096. Below 30 it also limits ``NCO_STEP`` (see that row), and below 20 the skew between lanes (see `Lane input`_).
   * - 0x03
     - ``LOOP_GAIN``
     - RW
     - 0x0D03
     - bits 4:0 ``KP_SHIFT``, bits 12:8 ``KI_SHIFT``
   * - 0x04
     - ``NCO_STEP``
     - RW
     - 0x200000
     - bits 23:0, centre of the step's clamp range, 2\ :sup:`-20` sample units, 0x1E1000 to 0x21EFFF. The 11-cycle loop bound also needs 20 × T ≤ 44 × (``AM_PERIOD`` − 1) / ``AM_PERIOD`` samples for every step T up to ``NCO_STEP`` + 4,095. The whole range meets it when ``AM_PERIOD`` is 30 or more, and at 16 ``NCO_STEP`` must be at most 0x20F001.
   * - 0x05
     - ``FRAME_LOG2``
     - RW
     - 8
     - bits 3:0, symbols of the frame search after each deskew lock as a power of two, 1 to 10 (8 or more for a reliable first lock, since the lock check corrects a wrong one only after 256 framed symbols)
   * - 0x06
     - ``METRIC_GAIN``
     - RW
     - 16
     - bits 7:0, metric gain in sixteenths
   * - 0x08
     - ``STATUS``
     - RO
     - 0x08
     - bit 0 deskew locked, bit 1 frame locked, bit 2 pulse store full, bit 3 no symbol in the buffer's macros (the output stage can still offer up to two), bits 7:4 ``LANE_OVERFLOW`` (sticky, lane N in bit 4 + N)
   * - 0x09
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - symbols written to the symbol buffer, wraps
   * - 0x0A
     - ``DROP_COUNT``
     - RO
     - 0
     - symbols dropped because the buffer was full, wraps
   * - 0x0B
     - ``LOCK_LOSS_COUNT``
     - RO
     - 0
     - times deskew lock was lost, wraps
   * - 0x0C
     - ``STEP_NOW``
     - RO
     - 0x200000
     - bits 23:0, the NCO step in use
   * - 0x0D
     - ``FRAME_OFFSET``
     - RO
     - 0
     - bits 4:0, frame offset of the last frame lock, in the labels in force before that lock (after a drop by the lock check, the offset o' against the dropped lock), taken when the lock's alignment cycles end
   * - 0x0E
     - ``BASELINE``
     - RO
     - 0
     - bits 15:0, background level B with 8 fraction bits
   * - 0x0F
     - ``FRAME_LOSS``
     - RO
     - 0
     - bits 15:0, frame locks dropped by the lock check, stops at 0xFFFF
   * - 0x10 to 0x17
     - ``TAP0`` to ``TAP7``
     - RO
     - 0
     - bits 7:0, the taps computed from the current sums and background level

``STEP_NOW`` reads the ``NCO_STEP`` value after core reset.

Where accesses meet
-------------------

- A write to ``LOOP_GAIN``, ``CONTROL``, ``METRIC_GAIN`` or ``NCO_STEP`` takes effect from the next core cycle. Which symbol first uses the new value is free, because the core does not stop for the register port. Each symbol takes ``METRIC_GAIN`` once, and ``EQ_ENABLE`` before its slots 0 to 2 are equalized, so no symbol mixes old and new values.
- The step is 2.0 samples after core reset, because ``NCO_STEP`` resets to that value in the same cycle. A write to ``NCO_STEP`` moves only the clamp range, and the step is pulled into the new range at the next correction. Within 0x1E1000 to 0x21EFFF every pop and position stays inside the window's range.
- ``AM_PERIOD`` and ``FRAME_LOG2`` are taken in the cycle in which deskew gains lock. A write at any other time, including during a frame search and between a flush and the next deskew lock, takes effect at the next deskew lock. The deskew search's hold uses a written ``AM_PERIOD`` at once. A drop by the lock check does not read ``FRAME_LOG2``.
- Around a drop by the lock check after symbol e, a read of ``STATUS`` bit 1 or ``FRAME_LOSS`` between the end of symbol e and the start of symbol e + 3 returns the old or the new value. ``STATUS`` bit 1 rises again and ``FRAME_OFFSET`` changes when symbol e + 5 starts, after the alignment cycles. A drop whose symbol e is the last to start before a flush is still counted in ``FRAME_LOSS``.
- A read of a counter or of ``STEP_NOW`` while it changes returns either the old or the new value, never a mixture.
- A ``TAPn`` read in the two core cycles after the tap estimator takes a record (when a symbol starts, see :doc:`plan`) can combine the new background level with the old sums, a value that no symbol uses.
- The symbol buffer's write and the output's read can meet on one bank. The write goes first and the read waits one cycle, which does not change the order of symbols.
- ``sm_ready`` against a full buffer: the buffer holds 1,024 symbols in its macros and up to two more in the output stage. A symbol leaves the macros when the output stage has room for it. A symbol that arrives while the macros hold 1,024 is dropped, even if a read in the same cycle frees a row, so with ``sm_ready`` low the block keeps exactly 1,026 symbols.
- A request during any reset: see `Register port`_.
