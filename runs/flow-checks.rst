Flow checks on bad inputs
=========================

The floorplan, power grid and placement stages stop with an error when the constraints name an object that does not exist, leave an endpoint open, when a macro is placed against the plan, or when a supply pin is off its net. Each check was run once on a bad input made from the pl-05 build, in a scratch copy, and stopped the stage with a non-zero exit. None of these inputs is kept, because the checks are part of the stages and every CI run passes through them.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What the stage printed
   * - constraint that matches nothing (``read_constraints``)
     - the functional SDC with ``set_false_path -to [get_cells u_lane_rx9.u_write_gray_sync.stage1*]`` added
     - ``[WARNING STA-0349] instance 'u_lane_rx9.u_write_gray_sync.stage1*' not found.``, then ``[ERROR FLW-0001] ... gave warnings while being read``
   * - unconstrained endpoint (``check_constraints``)
     - the functional SDC without the two ``set_output_delay`` lines of ``sm_data`` and ``sm_valid``
     - ``Warning: There are 129 unconstrained endpoints.``, then ``[ERROR FLW-0002] the constraints leave endpoints or clocks open``
   * - unconnected supply (``check_supplies``)
     - the power grid database with the VDD pin of one cell disconnected
     - ``_054696_/VDD is not on a power net``, then ``[ERROR FLW-0003] 1 supply pins are unconnected``
   * - illegal macro placement (floorplan)
     - the floorplan script with the symbol buffer placed in MY
     - ``[ERROR FLW-0011] u_symbol_buffer.bank0.u_sram is not in R0``
   * - macro outside the core (``place_macro``)
     - the floorplan script with the west zone widened from 45 to 120 µm
     - ``[ERROR MPL-0034] Cannot place u_symbol_buffer.bank2.u_sram at (230.202, 69.36) (246.922, 153.36), outside of the core``

The last case is caught by OpenROAD's own ``place_macro`` before the floorplan's checks run. The checks for overlap, site grid and the flush north edge were not driven to fail, since ``place_macro`` refuses overlaps and the script snaps each macro to the site grid before placing it.

The floorplan and scan check (``scripts/check_floorplan.py``) has its own bad input, ``tests/cases/bad_floorplan.tcl``, which turns one macro to MY and moves one lane pin to the east edge of the placed design. ``make check-floorplan-test`` runs it and passes only if the check fails on both.
