Layout rule faults at the clock pin and the supply via landings
===============================================================

The GDS of releases 1.0, 1.1 and 2.0 broke two rules of the kit's design rule manual that sign-off had not shown.

- M5.W.3 at (6.156, 0.480) um: the ``clk`` pin was drawn 0.048 um wide on M5, twice the layer's minimum width, and an M5 width may not be an even multiple of it. Sign-off's drc reads 56 of the die's 280 windows of 10 um, and its default draw did not cover the southwest corner (``--seed 28`` does).
- M3.S.2, tip to side: the power grid's via stacks from the M2 rails to the M5 straps leave a landing on M3 that is 90 nm wide and 28 to 34 nm tall. The manual counts an edge of 36 nm or less as a line end, which needs 25 nm to the side of another shape. The router's rules count only ends under 25 nm, and it ran wires on the next M3 track 21 nm from 2,792 of the 13,231 landings of release 1.0. The flow's deck, as sign-off runs it, reports no gap under the M1 to M3 rules S.2 to S.5 at all.

Measurement
-----------

``scripts/check_short_edges.py`` measures the manual's M2 and M3 spacing rules between facing edges of 36 nm or less (S.2 tip to side 25 nm, S.3 wide tip to wide tip 27 nm, S.4 and S.5 tip to tip 31 nm) over the whole die, and fails on any gap.
It runs with the project's other checks on each release's final layout (``make signoff-scripts``, ``eco-signoff-scripts``, ``grade-signoff-scripts``).
M1 holds only the kit's cells and the M1 rails, and is not measured.
``make check-short-edges-fault`` plants one gap 1 nm under each rule on M2 and M3, and a legal pair, in a copy of release 1.0's GDS, and the check must report each planted rule; it reported the eight and nothing else.
The flow's deck, run on the small layout with the same eight gaps, reported none of them, so the script stands in for sign-off on these rules (the ``tool:`` row in ``signoff/pending``).

On release 1.0's first build of this run (commit 39e4fd3, ``clk`` pin already fixed):

::

   check_short_edges: M3 has 253240 polygons and 1012960 edges
   check_short_edges: M3.S.2 tip to side, at least 25 nm: 2792 gaps (smallest 21 nm), FAIL
   check_short_edges:   21 nm at (121.204, 3.240) um
   check_short_edges:   21 nm at (121.204, 3.780) um

Every one of the 2,792 gaps lay between the left or right end of a ``VIA23_1_3_36_36`` landing and the side of a signal wire one track away.
M2 had none.

Fix
---

- ``flow/floorplan.tcl`` draws ``clk`` 0.024 x 0.48 um on the same M5 track (commit 39e4fd3), one track wide like every other pin.
- ``flow/route.tcl`` draws each supply via stack's M3 landing 38 nm tall, centred on its rail, before detailed routing (commit 9ba3e72). Its ends are then sides, which need 18 nm, and the router keeps its own rules against the landing that goes to GDS.

The landings were first drawn in the final stage, after routing (commit 196d2e0).
The short-edge check then read no gap on releases 1.0 and 1.1, but sign-off's routing check on release 1.1 failed on the router's own M3 end-of-line keepout:

::

   FAIL  routing      5 of 6 items passed, 1772 s
           fail rules/Lef58EolKeepOut/M3: 112 in .../routing/violations.txt: VDD and _00047_ at 45.898 43.436 um, ...

The router had ended those wires exactly clear of the landings as they stood, and the 2 nm that each landing grew at each end moved its corner into the keepout of a wire end on the next track.
Commit 9ba3e72 moved the step ahead of detailed routing, and the layouts were routed again.

Results
-------

Releases 1.0 and 1.1 were built with both fixes at twelve threads (detailed route 0 violations, release 1.0's ECO 64 cells added and the whole block routed again, release 1.1's ECO 5 nets routed with 59,545 frozen, 0 violations).
The short-edge check reads no gap on either; the M4 to M7 width rules (W.3) of the flow's deck, run by hand on each whole die (``klayout -b -r`` on a copy of the deck's layer definitions and W.3 lines), gave no marker, and on a small layout with one 0.048 um wide M5 shape they gave its two edges.

``signoff run CONFIG -j 4 --release``:

========================= =============== =============== ======================================
Item                      Release 1.0     Release 1.1     Before (run 23)
========================= =============== =============== ======================================
Setup at SS               +82.3 ps        +81.9 ps        +82.4 and +82.3 ps
Hold at FF                +8.6 ps         +8.6 ps         +9.0 ps
Clock-pin slew at TT      50.9 ps         50.9 ps         49.3 ps
IR drop                   1.58%           1.58%           1.58%
Placed cells              60,074          60,076          60,097 and 60,099
Power                     51.1 mW         51.1 mW         51.1 mW
drc                       pass            pass            pass (with the two faults unseen)
Slew                      **348.4 ps**    **348.4 ps**    no violation
========================= =============== =============== ======================================

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 13 pins over; worst _60803_/C 0.3484 ns (at most 0.32), _60811_/C 0.3483 ns (at most 0.32)
   SIGNOFF FAIL arbon_ekd_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Release 1.0's whole run ended with the same slew failure and a routing check that the machine's memory limit had ended (``openroad exited with -9``) while release 1.1's ECO routed beside it; ``--only routing`` then passed (6 of 6 items).
Its other 27 checks passed, the record 16 of 16.

The slew miss is on ``net3252``, a placement buffer (``place3252``, BUFx6f at (103, 85) um) with 28 loads spread to (162, 63) um.
The route stage's wires gave its far loads 294.1 ps.
Release 1.0's timing ECO repaired hold (64 cells) and, as frozen with release 1.0, routed the whole block again from its global routes without timing it again; the new wires of this net have the same capacitance (30.7 fF against 30.5 fF) and more resistance, 348.4 ps.
The earlier build of this run, with the landings drawn after routing, had passed the slew limit, so the net lies near it in every build.
The rows are in ``signoff/pending``.

What was not run
----------------

- The project's scripts ran on release 1.0's layout and all passed (``check_clock`` 339.0 ps insertion and 52.6 ps skew at SS, ``check_vt`` 5.2% of 60,074 cells, ``report_paths`` stall +402.8 ps and credit +601.6 ps setup at SS, ``scan_en`` +25.6 ps hold at FF into the SE pins, ``check_views``, the scan shift and reset simulations, ``check_short_edges``). They were not run on release 1.1's.
- The grade was built with the fixes last (its earlier routes were stopped for each change of the route stage and to leave memory to the sign-offs): flow setup +21.2 ps at SS and hold -4.3 ps at FF after its ECO; the short-edge check reads no gap and the whole-die width rules no marker. Its sign-off and scripts were not run.
- ``signoff run signoff/arbon_ekd.toml --only drc --seed 28``, which draws the clock pin's corner, passed on release 1.0's layout (3 of 3 items); it was not run on the other two.
- No release run from a fresh clone; CI passed in a fresh clone with an empty home at commit 39e4fd3 (863 s, beside detailed routing).

Timing
------

On this machine: synthesis 2 minutes, floorplan to global route about 10, detailed route 25 to 45, release 1.0's ECO 30, release 1.1's ECO 25 to 35, the final stage and GDS 2.
Sign-off of one release took 45 to 50 minutes at four tools, and its routing check needs about 17 GB beside a route or ECO of 26 to 31 GB.
