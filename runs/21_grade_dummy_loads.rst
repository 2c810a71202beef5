Third build of the 1.2 GHz grade: dummy loads beside their leaf
=================================================================

This run is the third build of the grade, in a development build folder at twelve threads, from synthesis to GDS, followed by the grade's sign-off and the project's scripts.
It adds three changes to run 20's build, each from a report of run 20: the 15 um leaf limit (commit 29d4e57), the leaf copy for loads more than 40 um from their leaf (commit 8fdb2c7), and the dummy loads placed beside their leaf with the ECO's route healed and retried (commit f5ce517).

Dummy loads
-----------

The tree builder adds dummy loads (inverters and buffers whose outputs drive nothing) to balance its branches, and places them beside their leaf buffer as it stands at that moment.
When the tree stage then moves a leaf buffer to the middle of its flops, the dummy stays behind.
On the grade's placement with the 15 um leaf limit, 61 dummies lay 10 to 53 um from their leaf after the moves:

::

   probe: clkload1233 INVx4_ASAP7_75t_SL clkbuf_2_2_0__29961__far 53.0 3
   probe: clkload58 INVx2_ASAP7_75t_L {clkbuf_3_2__f_u_writer.g_port\[7\].load_clk} 30.7 13
   probe: over 10 um: 61

Each one pulled the middle that the leaf was moved to back toward the old place and added a wire to the leaf net.
The first line is the leaf copy of commit 8fdb2c7: its two far loads were lane 1's ``limb_modulus[31]`` flop at (157, 89) um and a dummy at (93, 131) um, so the copy sat between them at (124, 110) and the flop still read 91 ps of clock slew with global-route parasitics.

With ``clock_dummy_loads_at_leaf`` (grade setting), the tree stage leaves the dummies out of the leaf moves and of the far-load test, and then places every dummy beside the tree buffer that drives it before legalization.
The tree stage now reports:

::

   cts: moved 145 leaf buffers to their sinks, farthest by 46.7 um
   cts: 1 loads of clkbuf_2_2_0__29961_ behind clkbuf_2_2_0__29961__far
   cts: placed 1257 dummy loads beside their tree buffers
   cts: moved 34 gated subtree roots beside their gates

A first version that took only inverters named ``INV*`` as dummies placed 769 of them and left a ``CKINVDCx5p33`` and several ``BUFx4`` dummies in place; the version committed takes inverters and buffers whose outputs drive nothing.

ECO route
---------

The net whose pin stopped run 20's ECO route with DRT-1231 (``net3098``, on ``u_cmd.g_staging[4].moduli[14]``'s D pin) was one of the eight nets of run 20's routed block with a split end on one of its own pin shapes, the cause that the frozen incremental route already heals with a 1 nm extension.
The open route now heals those ends on every untouched net before it starts, and on a DRT-1231 it clears the named pin's net and routes again, up to three times, before the fallback.
In this run the healing touched 13 nets and the route passed on its first attempt:

::

   eco: split ends on own pins healed on 13 untouched nets: ...
   eco: incremental route with free neighbours took 1373 s, failed 0, 0 violations
   eco: incremental route, 149 nets rerouted, 94 untouched nets with other wires than in the routed block

The retry path did not run, so it has not been exercised.

Stages
------

================ ================= ============ =================================================
Stage            Setup at SS       Hold at FF   Notes
================ ================= ============ =================================================
Placement        +22.1 ps (ideal)               as in run 20
Clock tree       -1.5 ps           +4.2 ps      12 minutes with the moves above
Global route     -1.6 ps           -0.6 ps      0 overflow (run 20: +0.4, +1.7 ps)
Detailed route   -14.4 ps          +3.2 ps      0 violations, 36 minutes
ECO and final    +3.9 ps           +3.1 ps      68 cells added, 5 resized, incremental route
================ ================= ============ =================================================

The detailed route lost 12.8 ps against global routing on one path, from lane 1's expander ``word_index[1]`` to the sampler's ``word[42]``, where a ``BUFx2`` left by placement took 158 ps; the ECO repaired it to +3.9 ps, short of its 15 ps margin.

Clock tree on the final layout
------------------------------

The project's clock check on the final layout, with the flow's SPEF:

::

   mode   corner  sinks  insertion  earliest   skew  clock-pin slew
   func   SS      12571      359.7     290.7   68.9            57.9
   func   TT      12571      287.7     225.9   61.8            43.6
   func   FF      12571      251.3     191.1   60.2            42.7

The clock-pin slew is now 43.6 ps at TT against the 60 ps limit (93.2 ps in run 20), so the leaf steps cured it.
The insertion delay did not improve: 359.7 ps at SS against 356.0 ps in run 20 and the 350 ps cap.
The latest sinks are the flops of lane 1's Keccak state lane 5 behind ``clkbuf_3_5_0_g_lane[1].u_expander.g_state[5].lane_clk``.
That gated subtree's root buffer, a ``BUFx24`` at (117, 73) um, drives eight ``BUFx12`` spread from x 88 to 143 um over 32.6 fF of wire (24.7 fF for the same net of lane 0), and the stage to the farthest of them takes 73.4 ps at SS:

::

   8   39.9   21.9   22.3 1058.1 ^ clkbuf_0_g_lane[1].u_expander.g_state[5].lane_clk/Y (BUFx24_ASAP7_75t_SL)
  11   14.7   28.5   73.4 1131.5 ^ clkbuf_3_5_0_g_lane[1].u_expander.g_state[5].lane_clk/Y (BUFx12_ASAP7_75t_SL)

The global route of this run had already given that net 41 fF with global-route parasitics (27 fF in a trial with the first dummy version), and the detailed route followed it.
The gated subtrees are two buffer levels below their gate, and their gate hangs on a leaf of the main tree, so they are the latest sinks of the block; the tree builder does not balance through the gates.

First sign-off: nine opens
--------------------------

The grade's sign-off on this layout (plain run, stopped after 27 of its checks once the cause below was clear) found no hold or clock-pin slew miss under the two pending rows of run 20, and timed setup at +3.9 ps at SS and hold at +3.2 ps at FF.
It failed ``routing``, ``lvs`` and ``parasitics`` on nine open nets:

::

   fail opens: 9 of 59750 signal nets open: g_lane[1].u_expander.g_state[12].lane[52]
     (g_lane[1].u_expander.g_buffer[12].word[52]$_DFF_P_/D on V1 at 156.843 61.983 um does not reach _59582_/Y), ...
   fail rules/Min_Area/M2: 7 in .../routing/violations.txt: _18976_ at 160.497 78.183 um, ...

All nine are among the thirteen nets whose split ends the ECO had healed, and the router had counted 0 violations.
On ``g_lane[1].u_sampler.word[44]`` the routed block's wire has an M2 piece from x 172.485 to 172.710 um ending on the flop's pin and a second piece from there to 172.737 um; the final wire lacks the first piece's end point, so the second piece and its via stand alone on the pin.
Writing and reading back the healed wire in a session of its own keeps every point, so the piece was dropped when the router, free to rework the healed net, wrote it back.

The fix (commit 0f115a2) writes the healed nets as fixed wires for the open route and gives them their routed wires back afterwards, as the frozen route always did; a change to one of them sends the ECO to its fallback.
The ECO stage was then run again on the same routed block.

Second ECO and sign-off
-----------------------

The ECO stage, run again on the same routed block with the healed nets frozen, made the same repair (68 cells added, 5 resized) and routed the 149 touched nets incrementally:

::

   eco: split ends on own pins healed and frozen on 13 untouched nets: ...
   eco: incremental route with free neighbours took 1146 s, failed 0, 0 violations
   eco: incremental route, 149 nets rerouted, 81 untouched nets with other wires than in the routed block

The grade's sign-off on that layout passed every check, as a plain run because ``signoff/pending`` holds the project's insertion row:

::

   PASS  slack        36 of 36 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  clocks       10 of 10 items passed, 509 s
   PASS  routing      6 of 6 items passed, 862 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arbon_ekd_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================== ================== ==================
Figure                      Run 20             This run
=========================== ================== ==================
Setup at SS                 +21.6 ps           +3.9 ps
Hold at FF                  -4.4 ps            +3.2 ps
Clock-pin slew at TT        93.2 ps            43.6 ps
Insertion at SS             356.0 ps           359.7 ps
Skew at SS                  67.2 ps            68.9 ps
Power in the workload       61.3 mW            61.4 mW
Static IR drop              1.97%              2.04%
Cells                       60,310             60,285
ECO route                   fallback reroute   incremental
=========================== ================== ==================

The project's scripts on the layout: ``check_vt`` (SLVT on 5.2% of 60,285 cells), ``check_floorplan`` and ``report_paths`` (stall +217.8 ps and credit +436.4 ps setup at SS, +91.9 and +34.3 ps hold at FF) passed, and ``check_clock`` failed on the insertion delay at SS in both modes.

A root split judged at global routing
-------------------------------------

Splitting each wide gated subtree root in two was tried at the tree stage in a scratch folder, on the same placement and not committed.
Every gated subtree whose root buffer's loads spanned more than 50 um (width plus height of their box) got a second root on the gate's net, each root at the middle of half the loads; this split 120 roots.
At global routing (0 overflow, setup -2.0 ps, hold +1.3 ps at FF) the latest clock pin read 429.1 ps with global-route parasitics, 34 ps later than this run's 395.2 ps, at lane 1's expander ``g_buffer[13]``.
The ``ICGx2`` gate then drives both roots over 21.2 fF of wire, at 118.9 ps of slew and 50.5 ps of delay, so the wire the split takes from the root lands on the weaker gate.
The idea was dropped.

A gate lift judged at global routing
------------------------------------

A second trial, also in a scratch folder and not committed, hung each of the 253 clock gates whose subtree is two buffer levels deep on the net above its leaf buffer, one level of the main tree earlier.
At the tree stage setup improved to +3.8 ps (-1.5 ps in this run), but at global routing setup was -8.2 ps at a gate enable (``_77049_/ENA``), the repairs added 2,300 cells (62,518), and the latest clock pin read 406.6 ps with global-route parasitics, 11 ps later than this run, still in lane 1's expander (``g_buffer[16]``, ``g_state[20]``), while the earliest moved from 327.0 to 299.1 ps.
The gates then load the nets above the leaves, which the tree builder had balanced without them, so the whole level slows.
The idea was dropped.

Clock nets on M6 and M7
-----------------------

The flow routes clock nets on M4 to M7, and the global router put most of the tree's nets on M4 and M5, whose wires are the thinnest that a clock net may use.
A third trial on the same placement routed the clock nets on M6 and M7 only (``clock_layers``), which have wider wires and less resistance per micron.
The tree stage is unchanged by the setting. At global routing there is no overflow, setup is -2.2 ps and hold +4.7 ps, and the clock reads:

============================ ================= =========
With global-route parasitics M4 to M7 (run 21) M6 and M7
============================ ================= =========
Latest clock pin             395.2 ps          377.5 ps
Earliest clock pin           327.0 ps          306.7 ps
============================ ================= =========

The latest sinks are no longer lane 1's state flops but control flops of both lanes (``g_lane[0].u_sampler.limb_done``, ``g_lane[0].u_expander.candidate_valid``).
Run 20 and run 21 read their final insertion delay 35.5 and 46.7 ps below the global-route estimate, which would put this layout at about 331 to 342 ps.
The grade takes the setting (commit 5dcd814), so its next build is the fourth.

What follows
------------

- The insertion delay stays listed in ``signoff/pending``. This is the third build of the grade that misses the cap, after fixes to three different causes (gate and root apart, leaf buffers far from their flops, dummy loads left behind). The remaining cause is the depth of the gated subtrees below the gates on a leaf of the main tree, across a lane 1 expander whose state flops spread over about 100 um.
- The grade's clock nets on M6 and M7, judged at global routing only, need a build through detailed routing and sign-off, and then the release run of all three releases.
