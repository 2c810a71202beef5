Clean-checkout run stopped in the ECO
======================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 3582cbd into an empty build folder.
This was the first run with tie cells split per load, leaf clock buffers moved to their sinks and the timing ECO between routing and fill.
It reached a routed block with no router violation in 55 minutes and then stopped in the ECO, so no sign-off ran on it.

=========================== ============ ============== ============
Figure (flow's own timing)  Clock tree   Global route   Detailed route
=========================== ============ ============== ============
Setup WNS at SS             +107.2 ps    +61.0 ps       +75.8 ps
Hold WNS at FF              +8.2 ps      +9.6 ps        -9.3 ps
Hold WNS at SS              +23.8 ps     +18.2 ps       -6.4 ps
Cells                       61,910       62,152         62,152
=========================== ============ ============== ============

The clock-tree stage moved 734 leaf buffers, the farthest by 31.9 um, and the tie repair placed 21 TIELOx1 and 6 TIEHIx1 cells, one a load.
After extraction the flow's timing read hold at -9.3 ps at FF on scan inputs of the lane 0 Keccak state, so the ECO repaired it:

::

   eco: routed block has setup 75.8 ps at SS, hold -9.3 ps at FF and -6.4 ps at SS, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 149 hold buffers.
   eco: 156 cells added, 0 resized or moved, 0 removed
   eco: rerouting 311 nets
   [ERROR DRT-1231] Pin g_lane\[0\].u_expander.g_buffer\[10\].word\[4\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[1\].u_expander.g_state\[15\].lane\[60\]$_SDFF_PN0_/SE does not have access point

The cause was not found in this run.
The ECO was changed to destroy and reroute the nets of every cell within 0.5 um of a new or moved cell in its row, on the guess that a new neighbour had taken the pins' access, and to reroute the named cells' nets and route again in the same session when the router still stops on DRT-1231, up to three times (commit a7044e0).
The next run (``runs/10_hold_cells_signoff.rst``) shows that the guess was wrong: its ECO stopped on DRT-1231 for two other SE pins, and a probe of its ECO placement found no new cell within 0.5 um of either flop in its row.

Unchecked: the ECO's new route was not run on this block, because the next run, with hold repair by delay cells, had already started and two detailed routes do not fit in memory together.
