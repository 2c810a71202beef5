Whole sign-off with delay-cell hold repair and the full-reroute ECO
===================================================================

The run started from a fresh clone of commit 730c53c in an empty build folder (``make signoff THREADS=12 SIGNOFF_FLAGS=--record``).
Its first detailed route was killed for memory at 02:05, while the run of ``runs/09_eco_access.rst`` rebuilt its own ECO beside it.
The same clone then routed again, and its ECO stopped three times on DRT-1231 with the row-neighbour rule of commit a7044e0.
The clone was moved to commit be411eb, which changes only ``flow/eco.tcl``, an input of no stage before the ECO, and ``make views`` and ``make signoff`` went on from the routed block.
The sign-off figures in this record come from that final database.

The ECO found six slew violations after extraction (worst 338 ps against 320 ps, on two nets of placement buffers) and hold at +1.6 ps at FF, inside the 10 ps margin:

::

   eco: routed block has setup 79.2 ps at SS, hold 1.6 ps at FF and 18.4 ps at SS, 6 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 84 hold buffers.
   eco: 86 cells added, 0 resized or moved, 0 removed
   eco: 172 nets changed, rerouting all 59372 routed nets
   [INFO DRT-0198] Complete detail routing.

The ECO took about 25 minutes and left no router violation, and the flow's timing then read setup +84.0 ps at SS and hold +8.1 ps at FF.

Sign-off gave SIGNOFF FAIL with 25 checks passed:

::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row arbon_ekd:electrical:slew/*: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row arbon_ekd:clocks:slew/*: remove the row
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _05979_ and net4319 at 67.851 52.446 um

=================================== ============================ ============================
Figure                              Commit 228b0e4 (run 08)      This run
=================================== ============================ ============================
Placed cells                        62,113                       60,083
Utilization                         62.2%                        61.8%
Setup slack at SS                   +81.0 ps                     +84.0 ps
Hold slack at FF                    +2.8 ps                      +8.6 ps
Clock-pin slew at TT (limit 60 ps)  77.1 ps on 10 pins           45.8 ps
Pins over the 320 ps slew limit     12                           0
Clock insertion at SS (limit 350)   339.5 ps                     356.2 ps
Clock skew at SS (limit 80)         52.1 ps                      66.7 ps
Routing rule markers                0                            1 (corner spacing, M3)
Power, IR drop                      51.4 mW, 1.45%               51.3 mW, 1.64%
Stall path, credit loop at SS       +411.8 ps, +601.9 ps         +422.3 ps, +600.7 ps
=================================== ============================ ============================

The tie and clock-leaf fixes cleared both checks that failed in run 08; only their pending rows remain to be removed.
The project's scripts passed but for ``scripts/check_clock.tcl``, which read an insertion delay of 356.2 ps at SS in both modes against the limit of 350 ps.
The latest sink is a flop of lane 1's Keccak state, reached through its lane clock gate and a two-level tree:

::

                 Cap  Delay   Time   (run 08)  Description
                28.7   29.2  804.5             clkbuf_0_g_lane[1].u_expander.g_state[24].lane_clk/Y (BUFx24)
                13.0   40.9  845.4             clkbuf_3_0_0_g_lane[1].u_expander.g_state[24].lane_clk/Y (BUFx12)
                39.0   28.1  802.7   (this)    clkbuf_0_g_lane[1].u_expander.g_state[24].lane_clk/Y (BUFx24)
                13.0   66.4  869.1   (this)    clkbuf_3_0_0_g_lane[1].u_expander.g_state[24].lane_clk/Y (BUFx12)

The tree down to the clock gate is the same in both runs.
Below it, the leaf buffers that moved 10 to 15 um to the middle of their sinks spread the root net of the subtree, which gained 10 fF, and its last stage became 25 ps slower.
The fix moves only leaf buffers more than 20 um from their sinks (the failing one sat 33 um away), and raises the global-route slew repair to 25% inside the limit so that the two nets above do not send the block through the ECO again (commit 9cf9bb7).

The corner-spacing marker lies between two M3 wires that the router's own check passed; it is not understood yet.
The scan shift simulation, the four-state reset simulation, the floorplan and Vt checks and the stall and credit paths passed on this layout.
