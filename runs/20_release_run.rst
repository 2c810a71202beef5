Release run of releases 1.0, 1.1 and 2.0
=========================================

This run is the first release run of all three releases.
In a fresh clone of commit 070838b, with an empty build folder and the lock folder beside the clone, one command rebuilt release 1.0 from synthesis, release 1.1's ECO on it and the 1.2 GHz grade from synthesis, and signed off all three, each followed by the project's scripts on its own layout:

::

   make signoff THREADS=12 SIGNOFF_FLAGS=--release

Commit 070838b differs from run 19's build in one grade setting of the tree stage, described below.
The run started at 06:48 on a machine that routed about 1.7 times slower than the one of run 18 (release 1.0's detailed route took 55 minutes against 32).

Clock tree of the grade
-----------------------

Run 19 missed the clock insertion cap because three sampler clock gates of lane 0 lay 20 um from their subtrees' root buffers.
The tree builder moves each gate, and the legalization after it put gate and root on either side of mask bank 0's second SRAM.
With ``clock_gate_root_offset_limit`` at 2 um, the tree stage now moves every root that lies farther than that from its gate to the gate's side and legalizes again.
It moved 34 roots, and at the end of the tree stage no root lies more than 3.5 um from its gate (entry 14's lay 20.4 um away without the step).

On the final layout, with the flow's SS parasitics, the latest flops of the three entries arrive at:

===================== ============== ==============
Sampler FIFO entry    Run 19         This run
===================== ============== ==============
14                    364.3 ps       340.2 ps
8                     over 341 ps    316.3 ps
9                     over 341 ps    313.7 ps
===================== ============== ==============

That part of the fix works, but the insertion delay still misses the cap, for a second reason that run 19 had hidden (below).

Release 1.0
-----------

``SIGNOFF PASS arbon_ekd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, record 16 of 16, with ``lock`` passing against the lock folder, and every project script passing on its layout (``check_clock``, ``check_vt`` at 5.2% SLVT of 60,097 cells, ``check_floorplan``, ``report_paths``, ``check_views``, the scan shift and the reset simulations).

Release 2.0
-----------

The grade's stages at twelve threads:

================ ================= ============ ===================================
Stage            Setup at SS       Hold at FF   Notes
================ ================= ============ ===================================
Placement        +22.1 ps (ideal)               as in run 19
Clock tree       -2.7 ps           +3.9 ps      34 subtree roots moved to gates
Global route     +0.4 ps           +1.7 ps      0 overflow (run 19: -1.7, -0.4 ps)
Detailed route   +4.5 ps           +1.4 ps      0 violations, 51 minutes
ECO and final    +24.8 ps          -8.8 ps      flow's own figures after the fallback
================ ================= ============ ===================================

The post-route ECO repaired what extraction showed (101 cells added, 32 resized or moved, 31 port delay cells changed) and routed its 235 nets on the routed block with the other nets free.
That route stopped after 404 s with 0 violations on an error of the router:

::

   [ERROR DRT-1231] Pin u_cmd.g_staging\[4\].moduli\[14\]$_DFF_P_/D does not have access point
   eco: incremental route stopped: DRT-1231
   eco: FALLBACK incremental route left 0 violations, so the whole block is routed again

So the ECO fell back to routing the whole block from its global routes, as the script allows and its log says.
The pin belongs to an untouched net beside the ECO's new cells.
The tool notes name the remedy (destroy the wires of the net whose pin has no access point and route again), which the ECO does not yet do.
The ECO checks timing before its route and not after the fallback, so nothing repaired what the new wires changed.

Sign-off of the grade under the release bars failed:

- ``slack``: hold at FF -4.4 ps (func and shift) and -1.3 ps at SS and TT, from ``scan_in[7]`` to chain 7's first flop, ``g_lane[0].u_sampler.g_entry[9].entry[5]``. The port's budget counts from the reference register's clock (181.6 ps at FF), the flop is clocked at 209.9 ps, and the path holds only the input buffer (34.0 ps from the reference clock to the pin). Setup at SS is +21.6 ps.
- ``clocks``: 8 of 10 items.

Every other check passed, among them ``frozen`` (pins, pin order and outline against release 1.0's power-grid database), ``record`` (16 of 16), the bench and gate-level simulation at 0.833 ns, and power (61.3 mW, 24.1 mW in the SRAMs) and IR drop (1.97%).
The project's scripts passed on the grade's layout except the clock check: ``check_vt`` (SLVT on 5.2% of 60,310 cells), ``check_floorplan``, ``report_paths`` (stall +223.4 ps and credit +439.6 ps setup at SS, +85.5 and +33.5 ps hold at FF), ``check_views``, the scan shift simulation of all eight chains and the reset simulation.
The grade's LEF equals release 1.0's byte for byte, and release 1.1's (below).

The project's clock check on the final layout:

::

   func   SS      12571      356.0     288.8   67.2            95.3
   func   TT      12571      282.5     223.4   59.1            93.2
   func   FF      12571      243.9     188.6   55.3            93.9

The latest sinks are the flops of the writer's port 4 load gate.
Their leaf buffer (``clkbuf_3_1_0_u_writer.g_port[4].load_clk``, a ``BUFx12``) sits beside its subtree root at (145, 31) um with a dummy load, and its nine flops lie at x 121 to 124 um, 20 um outside their box.
The leaf net carries 13.9 fF of wire (the flow routes leaf nets as signal nets), which gives the flops 95.3 ps of clock slew at SS and 30.8 ps of wire delay, 356.0 ps in all.
The tree stage moves a leaf only when it lies more than 20 um from the middle of its loads, and with the dummy load beside the buffer counted among them this leaf lies 19.6 um from that middle on the final layout.
Five leaf buffers of the writer's load gates lie 20 to 21 um outside their flops' boxes on this layout.
In run 19 the same leaves were hidden behind the sampler entries.

Release 1.1
-----------

Release 1.1's ECO stage started at 10:55, once the grade's ECO had left the lock, and was killed by the kernel for memory at 11:11 (``Out of memory: Killed process 18879 (openroad.bin)``, 31.8 GB resident).
Beside it ran the grade's sign-off, which times its modes and corners in parallel, and probe sessions of the clock tree on the grade's final database, so the routing lock alone did not keep the run inside the machine's memory.
The first command therefore could not build release 1.1 or compare the digests.
A second command in the same folder resumed them at 11:49, with the grade's remaining scripts set to be the first victims of the memory limit (``oom_score_adj`` 1000):

::

   make -j 2 signoff-1.1 signoff-digests THREADS=12 SIGNOFF_FLAGS=--release SIGNOFF_THREADS=4

The resumed ECO gave run 18's figures and layout:

::

   eco: window check: 21 markers on the start database, 21 on the ECO's, 0 new or on a rerouted net
   eco: release 1.1 has setup 82.3 ps at SS, hold 9.0 ps at FF and 32.0 ps at SS
   eco: paths through the touched nets: setup 217.2 ps at SS, hold 41.9 ps at FF

Release 1.1's sign-off under the release bars ran from 12:24 in the second command: ``SIGNOFF PASS arbon_ekd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``lock``, ``frozen`` and ``record`` (16 of 16) passing. Every project script passed on its layout (``check_clock``, ``check_vt`` at 5.2% of 60,099 cells, ``check_floorplan``, ``report_paths``, ``check_views``, the scan shift and the reset simulations), and the second command ended at 13:38 with both status files at 0:

::

   resume: 1.1 exit status 0
   resume: digests exit status 0

Release 2.0's LEF equals release 1.1's byte for byte.


Digests and pins
----------------

Both releases rebuilt to their committed digests, so the grade's settings leave releases 1.0 and 1.1 as they were, and the grade's pin reference holds release 1.1's pins:

::

   build/arbon_ekd/6_final.def: OK
   build/arbon_ekd/6_final.v: OK
   build/arbon_ekd_eco/6_final.def: OK
   build/arbon_ekd_eco/6_final.v: OK
   check_digests: PASS
   compare_pins: build/arbon_ekd/3_pdn.odb has 430 pin shapes
   compare_pins: build/arbon_ekd_eco/6_final.odb has 430 pin shapes
   compare_pins: PASS pins, die and core are equal

Time
----

The first command ran from 06:48 to 12:12 (5 hours 24 minutes) and stopped with make's error on release 1.1's ECO, before the summary of the status files, which a build failure skips.
Its locked stages ran one at a time in this order: release 1.0's route (55 minutes), the grade's route (51), release 1.0's ECO (53, a whole-block route as frozen with release 1.0), the grade's ECO (72, with its fallback) and release 1.1's ECO (killed after 16 minutes; 27 minutes when resumed).
Release 1.0's sign-off and scripts took 85 minutes (09:46 to 11:11) beside the grade's ECO and sign-off, and the grade's 74 minutes (10:58 to 12:12) beside release 1.1's ECO.
The plan's estimate of three and a half hours assumed run 18's machine.


What follows
------------

- Commit 29d4e57 sets the grade's leaf limit to 15 um (``flow/grade_1g2.tcl``). At the tree stage on the same placement it moved 108 leaves instead of 35, no leaf buffer lies more than 12.1 um outside its loads' box (21.1 um before), setup and hold stay at -2.5 and +4.5 ps, and the placement estimate of the latest sink is unchanged at 358.7 ps.
  At global routing (0 overflow, setup -5.0 ps, hold -0.4 ps at FF against +0.4 and +1.7 ps in this run) the clock was timed with the global routes' parasitics, which read the release run's writer flops at 402.7 ps and 119.2 ps of slew, 47 ps above their extracted insertion. With the 15 um limit the writer flops leave the top, and the latest sink reads 394.5 ps (8.2 ps earlier), but the slowest clock pin is now lane 1's ``limb_modulus[31]`` at 122.8 ps (54.8 ps in this run). Its leaf buffer did not move; it sits at (115, 104) um, 57 um from that flop at (157, 89), while its other loads lie at x 90 to 116 um, and the leaf's global route changed with its neighbours.
  So the limit alone does not close the slew.
- Commit 8fdb2c7 gives the loads that lie more than 40 um from their leaf buffer a copy of that buffer on the leaf's own input net (``clock_leaf_sink_limit``), so they keep their level of the tree. On this placement it copies one leaf, for two ``limb_modulus`` flops. At global routing (0 overflow, setup -4.8 ps, hold -0.6 ps at FF) the latest clock pin reads 389.5 ps and the slowest clock slew 93.3 ps, still at ``limb_modulus[31]``, against 402.7 and 119.2 ps for this run's build. Scaled as the writer flops' figures scaled from global to detailed routing, that is about 344 ps of insertion at SS and about 73 ps of slew at TT, so the slew would still miss its 60 ps limit. Neither step has been taken through detailed routing.
- The ECO's route should destroy the wires of a net whose pin lost its access points and route again before it falls back to the whole block, and the ECO should time the block again after any fallback route. Neither is written yet.
- The grade needs one more build with both, and then a release run of its own.
