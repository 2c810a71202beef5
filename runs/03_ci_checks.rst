CI checks seen to fail
======================

Each failure that CI must catch in the flow was planted once in a scratch checkout of commit 5e93791, with its own build folder, and the flow stopped as it should.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Where it stopped
     - What it printed
   * - A constraint on a port that does not exist (``set_output_delay`` on ``status_flag_missing``)
     - ``make floorplan``, the log check
     - ``[WARNING STA-0366] port 'status_flag_missing' not found.``, then ``a constraint matches nothing`` and a make error
   * - ``status_error`` left without an output delay
     - ``flow/place.tcl`` before global placement (``check_setup``)
     - ``Warning: There is 1 unconstrained endpoint.`` (``status_error``), then ``place: the constraints leave paths or registers untimed``, exit 1
   * - The SRAM macro grid removed, so the SRAM supply pins on M4 reach no strap
     - ``flow/pdn.tcl`` (``check_power_grid``)
     - ``[WARNING PSM-0038] Unconnected shape on net VDD ... layer: M4.``, then ``[ERROR PSM-0069] Check connectivity failed on VDD.``, exit 1
   * - SRAM 1 moved onto SRAM 0 in the placed database
     - ``scripts/check_floorplan.tcl``
     - ``FAIL SRAMs 0 and 1 do not face each other across 12 um`` and ``FAIL 387 cells inside the keep-out of SRAM 1``, exit 1

The floorplan check was also seen to fail on SRAM 0 turned upright and ``out_valid`` moved to the west edge.
The unconnected-pin loop in ``flow/pdn.tcl`` (a supply pin on no net) was not planted, because ``global_connect`` always connects the kit's cells; ``check_power_grid`` covers a supply that is on its net but not reached.

The four-state reset simulation (``scripts/reset_sim.tcl``) was run on the final netlist of commit 228b0e4 with ``rst_n`` held low for 4, 0 and 1 cycles (``RESET_PLUSARGS=+reset_cycles=N``).
At 4 cycles, the specification's minimum, it passed; at 0 and 1 cycles it failed, with ``cmd_ready``, ``axi_arvalid``, ``axi_rready``, ``out_valid`` and ``status_error`` unknown one cycle after reset, and exited 1.
