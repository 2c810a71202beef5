CI checks seen to fail
======================

Each failure that CI must catch in the flow was planted once in a scratch checkout of commit 5e93791, with its own build folder, and the flow stopped as it should.

==================================== ============================================ ==================================================
Planted fault                        Where it stopped                             What it printed
==================================== ============================================ ==================================================
A constraint on a port that does not ``make floorplan`` (log check)               ``[WARNING STA-0366] port 'status_flag_missing'
exist (``set_output_delay`` on                                                    not found.`` then ``a constraint matches
``status_flag_missing``)                                                          nothing``, make error
``status_error`` left without an     ``flow/place.tcl`` before global placement   ``Warning: There is 1 unconstrained endpoint.``
output delay                         (``check_setup``)                            ``status_error`` and ``place: the constraints
                                                                                  leave paths or registers untimed``, exit 1
The SRAM macro grid removed, so the  ``flow/pdn.tcl`` (``check_power_grid``)      ``[WARNING PSM-0038] Unconnected shape on net
SRAM supply pins on M4 reach no                                                   VDD ... layer: M4`` and ``[ERROR PSM-0069] Check
strap                                                                             connectivity failed on VDD.``, exit 1
SRAM 1 moved onto SRAM 0 in the      ``scripts/check_floorplan.tcl``              ``FAIL SRAMs 0 and 1 do not face each other
placed database                                                                   across 12 um`` and ``FAIL 387 cells inside the
                                                                                  keep-out of SRAM 1``, exit 1
==================================== ============================================ ==================================================

The floorplan check was also seen to fail on SRAM 0 turned upright and ``out_valid`` moved to the west edge.
The unconnected-pin loop in ``flow/pdn.tcl`` (a supply pin on no net) was not planted, because ``global_connect`` always connects the kit's cells; ``check_power_grid`` covers a supply that is on its net but not reached.
