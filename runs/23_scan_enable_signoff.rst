scan_en timed at sign-off, and the three releases signed off again
==================================================================

Until commit ef21460 the shift mode's constraints held ``scan_en`` at 1 by case analysis, and the functional mode holds it at 0.
A port held constant starts no timing path, so no sign-off run of any release had timed ``scan_en`` into its loads: the SE pin of each of the 12,563 scan flops, the test enable of each of the 261 clock gates and the gate in front of each SRAM's ``ce_in``.
Only the flow's own timing, whose constraints leave ``scan_en`` free, had seen its hold.
In a scan test ``scan_en`` falls after the last shift edge and must reach every load before the capture edge, and rises again before the next shift edge, so both edges need a setup and a hold check.

Fix
---

The shift mode now times ``scan_en`` as data, with that mode's 4 ns port budget from the mean clock arrival, like every other input of the mode (``constraints/arbon_ekd_shift.sdc``).
A mode of its own would need a clock entry that the specification's limits do not have, and the shift mode's clock is the 10 ns shift clock that the test uses.
The functional mode keeps its case analysis, so its checks are unchanged.
The flow does not read the shift constraints, so no layout changed: releases 1.0 and 1.1 rebuilt to their committed digests.

``scripts/report_paths.tcl`` now also reports, in the shift mode at SS and FF, the worst setup and hold path from ``scan_en`` into each kind of load, and fails when a kind has no path or a negative slack.
On release 1.0's final layout of this run, with sign-off's parasitics and the shift constraints of commit 555afd3, it failed on every kind:

::

   report_paths: reading /var/cache/arbon_ekd/scratch/shift_before.sdc
   report_paths: FAIL no setup path from scan_en to the 12563 scan flop SE pins at SS
   report_paths: FAIL no hold path from scan_en to the 12563 scan flop SE pins at SS
   ...
   report_paths: FAIL no hold path from scan_en to the 8 SRAM ce_in pins at FF
   report_paths: FAIL in 2 of 4 sessions

The build
---------

The development build folder started empty on a new machine, and one command built all three releases from synthesis at twelve threads, with the routes and ECO stages under the routing lock.
Release 1.0's route took 45 minutes and its ECO stage, a whole-block route as frozen with release 1.0, 55 minutes.

Release 1.1's ECO then stopped in its freeze loop:

::

   Error: eco.tcl, 201 eco: cannot rewrite step {path ... ROUTED} {point 150489 72171} ... of net _21654_

Release 1.1's ECO reads ``eco/eco_procs.tcl`` and then the procedures of ``flow/eco.tcl``.
Commit f5ce517 had added to ``flow/eco.tcl`` a ``heal_split_ends`` for the grade's ECO that returns the steps with a status, and it replaced release 1.1's own procedure of that name, whose caller then passed the status to the wire writer.
Releases 1.0 and 1.1 had not been rebuilt since that commit.
Commit f49dab7 names the grade's procedure ``heal_own_pin_ends``, and no other procedure name is shared by the two files.
Release 1.1's ECO was then run by its Makefile rule's commands, so that make would not route release 1.0's ECO again for the changed ``flow/eco.tcl``, whose release 1.0 branch is unchanged.
It froze 59,555 nets, routed its five, and rebuilt release 1.1 to its committed digests:

::

   bcb04b1b550f593246a41975f6f14e66df383249713b3951096b3810ada90470  build/arbon_ekd_eco/6_final.def
   8353210beb62437ea3264cdad07dd23ef989ecb480a3a387e49f193daa0d0b29  build/arbon_ekd_eco/6_final.v

Release 1.0's final DEF and netlist also have their committed digests (``3fece490...`` and ``17c9fa9a...``).

Release 1.0
-----------

The first sign-off under the release bars passed every check but ``record``:

::

   FAIL  record       15 of 16 items passed, 0 s
           fail timed_endpoints: 65144, recorded as 52312 (within 1.05e+03)

The 12,832 new endpoints are the loads of ``scan_en`` (12,563 SE pins, 261 clock-gate SE pins and 8 SRAM enables), and the exceptions fell from 2 to 1 with the shift mode's case analysis.
Both figures were written again with ``signoff run signoff/arbon_ekd.toml --only exceptions --record`` and ``--only constrained --record``, and the sign-off under the release bars was run again.

Sign-off's slack in the shift mode, with ``scan_en`` free (the functional mode's figures did not change):

========== ================= ================
Corner     Setup             Hold
========== ================= ================
SS         +3,387.7 ps       +32.0 ps
TT         +4,094.4 ps       +17.5 ps
FF         +4,419.1 ps       +9.0 ps
========== ================= ================

The shift mode's setup slack was 5,655.5 ps at SS before, on the scan chains; the worst is now ``scan_en`` into the modulus table's clock-gate test enables.
Its hold slack is the functional mode's, on a chain link.

``scripts/report_paths.tcl`` on release 1.0's layout:

=========================== ============== ============== ============== ==============
``scan_en`` to              Setup at SS    Hold at SS     Setup at FF    Hold at FF
=========================== ============== ============== ============== ==============
12,563 scan flop SE pins    +3,439.0 ps    +64.4 ps       +4,450.7 ps    +25.8 ps
261 clock-gate SE pins      +3,387.7 ps    +423.2 ps      +4,419.1 ps    +255.3 ps
8 SRAM ``ce_in`` pins       +4,086.1 ps    +652.8 ps      +4,754.3 ps    +383.5 ps
=========================== ============== ============== ============== ==============

The closest hold is into the sampler FIFO's SE pins at FF: ``scan_en`` reaches them through the flow's hold cell and one buffer at 248.5 ps, against 222.6 ps required at a flop whose clock arrives at 210.3 ps.
The SE pins' setup is met by about 3.4 ns, so the 10 ns shift clock can run with ``scan_en`` changing up to 4 ns after the mean clock arrival.

The second sign-off under the release bars, with the renewed record:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arbon_ekd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project script passed on release 1.0's layout: ``check_clock`` (insertion 341.9 ps and skew 54.9 ps at SS in both modes), ``check_vt`` (5.2% SLVT of 60,097 cells), ``check_floorplan``, ``report_paths``, ``check_views``, the scan shift simulation and the four-state reset simulation.

Release 1.1
-----------

``signoff run signoff/arbon_ekd_eco.toml --only exceptions,constrained --record`` renewed the same two figures (exceptions 1, 65,144 timed endpoints), and the project's scripts ran with that run's parasitics.
``report_paths`` gives release 1.0's figures to the tenth of a picosecond, since the ECO's five nets lie away from every ``scan_en`` path, and every other script passed too (``check_vt`` at 5.2% of 60,099 cells).
``runs/paths_shift_ss.txt`` and ``runs/paths_shift_ff.txt`` are these reports.

Release 2.0
-----------

The grade's stages repeated run 22's figures at twelve threads (placement +22.1 ps, detailed route +2.1 ps setup and -8.5 ps hold, the ECO's 47 cells added and 12 resized or moved, 115 nets routed incrementally with 14 healed nets frozen, 0 violations, no fallback, +20.4 ps and -8.3 ps after it), so it is taken as run 22's layout, although no digest of run 22's DEF was kept to compare. Its LEF equals release 1.1's byte for byte.
Its sign-off had not been run on run 22's layout before.
``signoff run signoff/arbon_ekd_1g2.toml --record``, a plain run because the grade's hold row stays in ``signoff/pending``:

========== ================= ================= ======================================
Mode       Setup at SS       Hold at FF        Worst hold
========== ================= ================= ======================================
func       +19.9 ps          -4.8 ps           ``scan_in[7]`` to chain 7's first flop
shift      +3,335.8 ps       -4.8 ps           the same
========== ================= ================= ======================================

The same path reads -1.2 ps at TT and +1.1 ps at SS.
The flow's own figure after the ECO was -8.3 ps at FF, and the ECO's hold repair left the path as detailed routing had it.
``scan_en`` itself meets its checks on the grade (``report_paths``: +3,335.8 ps setup at SS into the clock-gate test enables, +36.0 ps hold at FF into the SE pins).
Every project script passed on the grade's layout, among them ``check_clock`` (insertion 349.2 ps at SS, skew 66.6 ps) and ``report_paths`` (stall +209.5 ps and credit +439.4 ps setup at SS, +89.0 and +35.3 ps hold at FF).

Its verdict:

::

   OPEN  slack        32 of 36 items passed, 312 s
           fail hold/func/FF: -0.004774 ns (at least 0), scan_in[7] to g_lane[0].u_sampler.g_entry[9].entry[5]$_DFF_P_/SI; 1 of 25979 endpoints miss
   SIGNOFF OPEN arbon_ekd_1g2 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` now gives sign-off's figures for that row instead of the flow's.
The recorded figures of the grade in ``runs/signoff.csv`` come from this run.

What was not run
----------------

- No release run from a fresh clone: the build ran in the development folder, ``make signoff`` was not used, and the digests were compared by hand with ``sha256sum``, not by ``scripts/check_digests.sh``. The pin comparison (``make check-pins``) was not run; the grade's ``frozen`` check passed against release 1.0's power-grid database of this build.
- Release 1.1's ECO, GDS and views ran by the commands of their Makefile rules, and the project's scripts by the commands of ``own_checks``, because make would have routed release 1.0's ECO again for the renamed procedure in ``flow/eco.tcl``.
- The grade's hold miss at ``scan_in[7]`` was not worked on.

Timing
------

On this machine (15 cores, 47 GB), with the routes and ECO stages one at a time: release 1.0's route 45 minutes, its ECO stage 55, the grade's route 57 and its ECO 33, release 1.1's ECO about 34.
Each whole sign-off took 47 to 62 minutes at four or five tools beside another sign-off or a route, and each partial run with ``--record`` 13 to 16 minutes.
