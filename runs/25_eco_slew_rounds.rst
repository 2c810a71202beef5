Slew after the timing ECO's whole-block route
=============================================

Run 24 rebuilt releases 1.0 and 1.1 with the clock pin one track wide and the taller M3 landings, and both failed sign-off's slew limit on one net.
``net3252`` (the placement buffer ``place3252``, BUFx6f at (103, 85) um, 28 loads spread to (162, 63) um) gave its far loads 294.1 ps at SS after the route stage.
Release 1.0's timing ECO repaired hold and then routed the whole block again from its global routes, without timing it again or checking the electrical limits.
The new wires of that net had the same capacitance (30.7 fF) and more resistance, 348.4 ps against the 320 ps limit.
The grade's ECO had the same gap after its fallback reroute.

Cause
-----

The flow's own extraction of run 24's ECO database reads the same 13 pins as sign-off, with the same worst value, so a check in the flow can stand ahead of sign-off:

::

   _60803_/C                             320.0  348.4  -28.4 (VIOLATED)
   _60811_/C                             320.0  348.3  -28.3 (VIOLATED)
   ...
   _61663_/C                             320.0  322.4   -2.4 (VIOLATED)

On the route stage's extracted wires, with the design's slew limit lowered by hand to find the nets near it, 49 pins lay over 256 ps (80% of the limit) and 14 over 272 ps, the worst of them on ``net3252`` at 294.1 ps.
The global-route repair had aimed 25% inside the limit on estimated wires, which detailed routing exceeded on these nets, and a second routing of the same net moved it another 18%.

Fix
---

``flow/eco.tcl`` and the Makefile's ECO rule (commit d1e6e5e):

- Before it routes the whole block again, the ECO repairs slew 20% and capacitance 15% inside the Liberty limits on the route stage's extracted wires (``repair_design -slew_margin 20 -cap_margin 15``).
- After every route that it makes, the ECO extracts the block, times it at SS and FF and counts the pins over their slew or capacitance limit.
  A round that leaves such a pin writes ``6_eco_roundN`` and ends, and the Makefile starts the next round in a session of its own, up to three.
  A later round moves the farther half of each slow net's loads behind a buffer (``split_slow_nets``, which the grade already used), repairs what is left, and routes only the nets that it touched with the other wires free to move.
- The Liberty views set no fanout limit, so there is no fanout repair.

Each round runs in a new session, because extraction rewrites the wires it reads and the route stage saves its database before extracting for that reason.

Results
-------

Release 1.0's ECO in this run, whose resizer counts violations against the limit less the margin:

::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   eco: full route, 59400 nets rerouted, 36001 untouched nets with other wires than in the routed block
   eco: round 1 leaves setup 83.6 ps at SS, hold 7.7 ps at FF and 31.3 ps at SS, 0 slew and 0 capacitance violations

The first round left no pin over a limit, so the ECO ended there.
Release 1.1's ECO then routed its 5 nets on that database with 59,538 nets frozen and 0 violations.
Sign-off's worst slew on the new layout is 256.4 ps at SS (``_62047_/B``), the 80% that the repair aimed at.

The round that follows a short one was run by hand on the database that run 24's ECO had written (its final database without fill, with its own SPEF), as ``ECO_ROUND=2 ECO_ROUNDS=2`` in a scratch folder:

::

   eco: round 2 of 2, from 6_eco_round1
   eco: routed block has setup 82.3 ps at SS, hold 7.9 ps at FF and 31.6 ps at SS, 13 slew and 0 capacitance violations
   eco: net3252 split, 14 of 28 loads behind eco_split_buffer_0 at 153.915 71.51 um
   eco: 22 cells added, 0 resized or moved, 0 removed
   eco: incremental route with free neighbours took 1272 s, failed 0, 0 violations
   eco: incremental route, 43 nets rerouted, 48 untouched nets with other wires than in the routed block
   eco: round 2 leaves setup 82.4 ps at SS, hold 10.0 ps at FF and 31.6 ps at SS, 0 slew and 0 capacitance violations

So the check sees the failing block of run 24 and the round repairs it; that result rests on the flow's extraction, which read run 24's block exactly as sign-off did, and was not signed off.
The 48 untouched nets that the router moved include ``clk`` and ``clk_reg``.

Sign-off, ``signoff run CONFIG -j 4 --release``, both releases side by side:

========================= =============== =============== ===============
Item                      Release 1.0     Release 1.1     Run 24
========================= =============== =============== ===============
Verdict                   SIGNOFF PASS    SIGNOFF PASS    FAIL (slew)
Slew at SS, worst         256.4 ps        256.4 ps        348.4 ps
Setup at SS               +83.6 ps        +83.5 ps        +82.3 ps
Hold at FF                +8.7 ps         +8.7 ps         +8.6 ps
Shift setup at SS         +3,396.1 ps     +3,396.1 ps     +3,401.0 ps
Clock-pin slew at TT      50.5 ps         50.5 ps         50.9 ps
IR drop                   1.58%           1.58%           1.58%
Cells (flow)              60,080          60,082          60,074
Power                     51.1 mW         51.1 mW         51.1 mW
========================= =============== =============== ===============

::

   PASS  electrical   13 of 13 items passed, 404 s
           note: neither Liberty nor the SDC limits fanout
   PASS  routing      6 of 6 items passed, 1637 s
   SIGNOFF PASS arbon_ekd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS arbon_ekd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run CONFIG --only drc --seed 28``, whose windows take in the clock pin's corner, passed on both layouts (3 of 3 items).
The project's scripts passed on release 1.0's layout (``check_clock`` 339.0 ps insertion and 52.8 ps skew at SS, ``check_vt`` 5.2% of 60,080 cells, ``report_paths`` stall +407.2 ps and credit +600.9 ps setup at SS, +86.8 ps and +33.0 ps hold at FF, ``scan_en`` +25.3 ps hold at FF, ``check_short_edges`` 0 gaps, the scan shift and reset simulations, ``check_views``).
They passed on release 1.1's layout with the same figures (60,082 cells); its excerpts are ``runs/paths_ss.txt``, ``runs/paths_ff.txt``, ``runs/paths_shift_ss.txt``, ``runs/paths_shift_ff.txt``, ``runs/clock_latency.txt`` and ``runs/signoff_excerpt.txt``.
A first run of release 1.0's scripts began while its sign-off was running, and ``report_paths`` failed on a missing ``parasitics/FF.spef``, since a sign-off run empties its folder first; it passed when run again after the sign-off.
The release digests in ``signoff/release_digests.txt`` are this run's.

The ``tool:`` row
-----------------

The flow's deck was run again by hand on a 2 x 2.5 um cut of the layout in which ``make check-short-edges-fault`` plants its eight gaps, and reported no marker, as in run 24.
Two parallel M3 wires 400 nm long and 10 nm apart, added to the same cut, gave no marker either.
Its M2 and M3 spacing rules drop every marker that touches an edge longer than the rule's length class, and a marker at a wire's end touches the wire's sides at its corners, so the row stays.

What was not run
----------------

- The grade's sign-off stays deferred. Its ECO stage was run again with this commit's script on run 24's route (``make grade-gds``): one round, an incremental route of 159 nets in 1,258 s with 0 violations, 0 slew and 0 capacitance violations after it (worst slew 308.0 ps at ``place2948/A`` in the flow's extraction), setup +21.2 ps at SS and hold -4.3 ps at FF, and a final DEF and netlist with the same digests as run 24's.
- The whole-die M4 to M7 width rules, run by hand in run 24, were not repeated on this run's layouts.
- No release run from a fresh clone. CI passed in a fresh clone with an empty home at commit d1e6e5e (990 s).

Timing
------

Release 1.0's ECO took about 50 minutes (its detailed route 41.6 at twelve threads), release 1.1's ECO with its GDS 30, and the two sign-offs side by side 52 and 53 minutes at four tools each, with no memory failure.
The second round by hand took 25 minutes, 21 of them in the incremental route.
