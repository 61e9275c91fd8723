Bench run bench-01: coverage, mutants and gate simulation
========================================================

At commit 842f4c3 the ten bench runs reached 98.2% of the RTL's lines and 97.1% of its branches. The lines left were the clamps of the Farrow, the metric, the equalizer and the phase correction, the third half of reassembly (which fills only when the window refuses a set), the core half of the lane restart while an old acknowledge is still high, and the test-mode path of the reset synchronizer. Six mutants survived. The RTL was not changed. The bench and the cases were extended as follows, and every new input is compared with the model or with a rule of the interface.

- ``scintillation`` (new run): pulse amplitudes with a log-normal spread on a 3 LSB background with a 25% tail, ``KP_SHIFT`` = 0 and ``METRIC_GAIN`` = 24. Bright pulses clip the ADC and drive the interpolators above 255 and below 0, the metrics above 255 and the phase correction into both ends of its clamp, and a dim pulse in slots 13 to 15 leaves the equalizer below zero. The output is compared bit for bit.
- ``misframe`` (ninth case of ``offsets``): a frame search of 4 symbols that locks at offset 19 although slot 0 lies at label 4. The guard group then beats the data slots in many symbols, which is what exposes the decision register's last-group load.
- ``fast`` (second case of ``slow``): a transmitter 1,000 ppm fast, beyond the marker slack. The window fills and backs up reassembly (all three halves) and deskew for the second half of the case, and no elastic buffer overflows before the end. The output is compared bit for bit.
- ``overrun`` (new run on the ``markers`` case): ``NCO_STEP`` is moved 2% down until a lane overflows and the marker check ends lock, then restored. It also resets each lane with ``scan_mode`` high, and resets the core with the lane 2 clock stopped five cycles after its buffer restarted, while its acknowledge is still high.
- ``registers`` pulses the core and hk resets for one cycle with ``scan_mode`` high.
- ``core_reset`` compares the 300 symbols after its relock with the model run from the marker that deskew locked on (``relock_K.hex``), because a core reset leaves nothing of the old state in use.

Results
-------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 70 s
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   pass synth/test=overrun passes from seed1, seed2, seed3, ones
   error final/build files.odb: there is no file build/ppmd/6_final.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - 842f4c3
     - 6006cdb
   * - Bench runs
     - 10
     - 12
   * - RTL lines reached
     - 98.2%
     - 100%
   * - RTL branches reached
     - 97.1%
     - 100%
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 16 of 20
     - 19 of 20
   * - RTL simulation, all runs
     - 9.5 s
     - 11.8 s

The new tests caught the last-group load of ``ppmd_decision`` (in ``offsets``, on the misframed case), the test-mode reset path of ``u_lane_rx2`` (in ``overrun``) and the second-half load of ``ppmd_reassembly`` (in ``slow``, on the fast case).

The three survivors, two of them on the same reset, change nothing that a legal input can show:

- ``u_farrow3`` compares its basepoint with a wrong constant for basepoints 2 and 3. This interpolator forms strobe 3 at P + 3T with P in [1, 2) and T within 0x1E0000 to 0x21FFFF (the widest clamp range that a legal ``NCO_STEP`` allows), so its basepoint is always 6, 7 or 8.
- The reset of ``capture_valid`` in ``ppmd_lane_rx`` (lost, or set to 1). The synchronized lane reset lasts until the second lane edge after the pin rises, which is at least two core cycles, so the core always sees it and the restart handshake follows. The handshake holds the write side through ``request_lane`` and clears both pointers after any word that the captured valid could let through. Only a test-mode reset pulse shorter than a core period, which the core can miss, would show the difference.

The core half's wait for a new acknowledge (``ppmd_lane_rx.sv`` line 163) is now reached, but removing it changes no run. An acknowledge that is still high can only be seen while ``request_lane`` still holds the write side with both pointers at zero, so the core half that leaves reset on it finds an empty buffer. A scratch copy of the RTL without the wait passed ``overrun`` and ``lane_reset``.

Gate simulation
---------------

The netlist of ``make synth NUM_CORES=2`` (the RTL has not changed since 842f4c3) passes every run from three random starts and from all ones. No testbench fault showed, so nothing was changed for it. The final-netlist half was not run, because ``build/ppmd/6_final.odb`` does not exist before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized netlist
     - Final netlist
   * - ``workload``, ``markers``, ``slow``, ``offsets``, ``tail``, ``scintillation``
     - pass from seeds 1 to 3 and all ones
     - not run
   * - ``backpressure``, ``registers``, ``core_reset``, ``hk_reset``, ``lane_reset``, ``overrun``
     - pass from seeds 1 to 3 and all ones
     - not run

Checks seen to fail
-------------------

Each new check was run once on a bad input, with the RTL changed in a scratch copy outside the repository or a case file changed and restored.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What the bench printed
   * - relock comparison in ``core_reset``
     - one metric changed in line 57 of ``relock_1.hex``
     - ``symbol 56 after the relock on marker 1: expected 0f08080b..., got 0d08080b...``
   * - ``fast`` case
     - ``third <= set_data[63:0]`` in ``ppmd_reassembly``
     - ``fast: symbol 398: expected 000002000000000103030206080b1494, got 000002000303020603030206080b1494``
   * - scan-mode resets in ``registers``
     - ``scan_mode ? 1'b0 : !stage2`` in ``ppmd_reset_sync``
     - ``FRAME_LOG2 after a one-cycle core reset in scan mode: address 05 reads 00000007, expected 00000008`` and ``reg_ack is still high one hk cycle into an hk reset in scan mode``
   * - scan-mode lane resets in ``overrun``
     - the same change
     - ``lock losses after lane 0 reset in scan mode: address 0b reads 00000001, expected 00000002``
   * - overflow in ``overrun``
     - the overflow bit of ``ppmd_lane_rx`` never set
     - ``no lane overflowed within 3000 ns of the step change, STATUS 00000009``

The check that deskew stays unlocked while the lane 2 clock is stopped was not made to fail. Deskew cannot lock without words from lane 2 whatever the restart logic does, so the check is weak, and the relock and decisions after the clock restarts carry the test.

Weaknesses shown
----------------

- The ``misframe`` case stays misframed to its end, with ``STATUS`` showing frame lock: ``misframe: 0 of 412 decisions match the transmitted slots at frame offset 19``. Frame lock is not checked again after lock.
- After a lane reset the metrics are still checked only through the decided slots, because the specification leaves the flushed symbols open. After a core reset they are now compared bit for bit.
- While one lane is out, the lanes that hold their marker overflow and set their ``LANE_OVERFLOW`` bits (``STATUS 000000b9`` in ``overrun``), as the interface describes. The bits stay set until a core reset.
