Fourth build of the 1.2 GHz grade: clock nets on M6 and M7
============================================================

This run builds the grade at commit 5dcd814, which differs from run 21's build in one grade setting: the clock tree's nets are routed on M6 and M7 (``clock_layers``) instead of M4 to M7.
It ran in the development build folder at twelve threads, from synthesis through detailed routing, and the project's clock check was run on the routed layout with the route stage's SPEF.
The ECO and the final stage followed (below); the grade's sign-off has not been run on it.

Cause and fix
-------------

Run 21 missed the insertion cap at 359.7 ps at SS behind a gated subtree root net in lane 1's expander, whose 32.6 fF of M4 and M5 wire gave the farthest of its eight buffers a 73.4 ps stage (``runs/21_grade_dummy_loads.rst``).
M6 and M7 have wider wires and less resistance per micron, and carry little signal wire in this block (82 mm on M6 and 1.5 mm on M7 in run 21), so the tree's nets fit there.

Stages
------

================ ================= ============ =========================================
Stage            Setup at SS       Hold at FF   Notes
================ ================= ============ =========================================
Placement        +22.1 ps (ideal)               as in run 21
Clock tree       -1.5 ps           +4.2 ps      as in run 21
Global route     -2.2 ps           +4.7 ps      0 overflow
Detailed route   +2.1 ps           -8.5 ps      0 violations, 29 minutes
================ ================= ============ =========================================

The hold miss after detailed routing is ``scan_in[7]`` to chain 7's first flop, the same port path as run 20's, which the ECO repairs.

Clock on the routed layout
--------------------------

``scripts/check_clock.tcl`` with ``CHECK_DB`` and ``CHECK_SPEF`` set to the routed database and the route stage's SPEF:

::

   check_clock: func SS: 12571 sinks, insertion 346.9 ps at g_lane[0].u_sampler.limb_done$_SDFFE_PP0P_/CLK
   check_clock: func SS: earliest 283.2 ps at u_fetch.limb[2]$_SDFFE_PP0P_/CLK, skew 63.7 ps
   check_clock: func SS: clock-pin slew 57.7 ps at u_sram[4].u_ram/clk
   check_clock: func TT: clock-pin slew 45.0 ps at g_lane[0].u_expander.g_state[9].lane[6]$_SDFF_PN0_/CLK

=========================== ================== ==================
Figure (routed layout)      Run 21             This run
=========================== ================== ==================
Insertion at SS             359.7 ps (final)   346.9 ps
Skew at SS                  68.9 ps (final)    63.7 ps
Clock-pin slew at TT        43.6 ps (final)    45.0 ps
=========================== ================== ==================

The insertion delay is inside the 350 ps cap by 3.1 ps on the routed layout.
The latest sink is now a control flop of lane 0's sampler rather than lane 1's state flops.

What follows
------------

- The sign-off of this build and the other project scripts on its final layout, and the hold repair of the scan_in[7] port path.
- Then the release run of all three releases at the commit that holds the setting.

ECO and final layout
--------------------

The ECO repaired setup to +20.4 ps at SS (47 cells added, 12 resized) and routed its 115 nets incrementally on the first attempt (14 healed nets frozen, 924 s, 0 violations, no fallback), but left the hold miss at ``scan_in[7]`` at -8.3 ps at FF (-3.3 ps at SS), as the flow times it.
The project's clock check on the final layout with the flow's SPEF passes:

::

   check_clock: func SS: 12571 sinks, insertion 349.2 ps at g_lane[0].u_sampler.limb_done$_SDFFE_PP0P_/CLK
   check_clock: func SS: earliest 282.6 ps at u_fetch.limb[2]$_SDFFE_PP0P_/CLK, skew 66.6 ps
   check_clock: PASS

The insertion delay is inside the cap by 0.8 ps.
The grade's sign-off and the other project scripts were not run on this layout, and why the ECO's hold repair did not take the port path is not yet known.
