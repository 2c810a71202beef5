Release 2.0: the 1.2 GHz grade, first build and closure
=======================================================

Release 2.0 is release 1.1's function closed at 833 ps in release 1.1's die, core and pins.
This record covers the timing of release 1.1 at 833 ps that set the plan, the grade's one build from synthesis, the four runs of its ECO stage on the routed database, and the sign-offs that judged them.
The plan's classes, causes and fixes are in the implementation plan (section 1.2 GHz grade).

Release 1.1 at 833 ps
---------------------

``scripts/classify_paths.tcl`` timed release 1.1's final database (run 18's build) at SS with its sign-off SPEF and the functional constraints at 833 ps:

::

   class              from -> to                  count     worst     total  cells   travel
   between units      u_expander -> u_sampler         5     -29.2     -56.1      8    210.7
   between units      u_sampler -> u_writer           1     -30.6     -30.6      9    178.7
   clock-gate enable  u_cmd -> top                   10     -77.9    -533.7     10    141.0
   clock-gate enable  u_cmd -> u_cmd                 14     -84.7    -856.1     10    134.9
   input port         port:axi -> u_fetch            90     -32.9    -858.0      6     32.2
   input port         port:scan -> u_expander         1     -11.5     -11.5      2    146.4

   setup WNS -84.7 ps, TNS -2346.1 ps, 121 endpoints under 0 ps

All fixes that the data justified went into the first build: the command decoder's enable patch (``grade/rtl.patch``, proved equal to release 1.1's decoder by ``make grade-rtl-proof``), synthesis at 833 ps, setup repair at 833 ps with 20 ps of margin from placement on, and release 1.1's core.

The build
---------

``make grade-place grade-grt grade-route`` ran from synthesis to detailed routing in ``build/arbon_ekd_1g2`` at twelve threads.
Synthesis at 833 ps gave 55,258 cells, one more than release 1.1's synthesis at 1,000 ps, and 8,074.6 um2 of cells, so the fixed core starts at 53.9%.
The floorplan stage placed the SRAMs where release 1.1 has them and wrote the same pins as release 1.0's floorplan stage (the same pin shapes, die and core).
``scripts/compare_pins.tcl`` finds release 1.0's power-grid database equal to release 1.1's final one, and sign-off's frozen check holds the grade's final pins, pin order and outline to that database.

============== ============ ============ ============ ============ ================
Stage          Setup WNS    Setup TNS    Hold WNS     Cells        Utilization
               at SS (ps)   at SS (ps)   at FF (ps)
============== ============ ============ ============ ============ ================
Placement      +22.1        0            (not         54,792       58.0%
(ideal clock)                            repaired)
Clock tree     -2.4         -5.0         +4.4         59,962       61.9%
Global route   -1.7         -1.7         -0.4         60,163       62.0%
Detailed route +1.5         0            +0.6         60,163       62.0%
============== ============ ============ ============ ============ ================

After the clock tree the command decoder's gate enables were no longer among the worst paths: none of them was among the five worst endpoints at global route, the fifth of which had +22.5 ps, and the worst paths were the AXI read-data inputs, for setup and for hold.
Global routing had no overflow, and the router ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 578003 um.

Setup and hold were both within 2 ps of zero at global route, and the only endpoints under +20 ps of setup were two AXI read-data inputs, so detailed routing started.

The AXI read-data window
~~~~~~~~~~~~~~~~~~~~~~~~

At global route ``axi_rdata[121]`` missed setup by 1.7 ps and ``axi_rdata[123]`` missed hold by 0.4 ps.
The input delay counts from a register clocked at the mean arrival, and the port registers sit on an ungated branch, so at SS the capture clock is 44 ps earlier than the launch reference (OCV derates included), and at FF 35 ps later.
That leaves a path of at most 191 ps at SS and at least 48 ps at FF.
Hold repair had put two HB4xp67 cells (80 ps each at SS) on some inputs where one and a smaller one would meet both checks.
The ECO stage therefore sets each delay cell on a port input that is short of setup to the HB cell that best balances its setup margin against its hold margin, timed in place.

The ECO stage
-------------

The grade's ECO stage runs on the routed database with the other nets free (``eco_route_mode open``), and passes a block through only with +10 ps of setup and +5 ps of hold, because sign-off's own extraction of the routed block read its worst setup path 5 ps worse than the flow's (-3.5 ps against +1.5 ps, a ``signoff run --only slack`` on ``6_route.odb``).

============ ============================== =============================== =============================================
ECO run      Changes                        Route                           Result
============ ============================== =============================== =============================================
1            2 delay cells set smaller, 81  175 nets, 0 violations after    Setup -1.4 ps at ``axi_rdata[123]``, whose
             cells added by slew, setup and  885 s                          hold repair came after the balance
             hold repair
2            The balance also after hold    176 nets, 0 violations after    Setup +16.4 ps, hold +1.2 ps in the flow
             repair (3 cells set to         790 s
             HB2xp67)
3            Slew repaired 20% inside the   272 nets, 0 violations after    Setup +18.6 ps, hold +4.1 ps in the flow;
             limit, chain heads moved       916 s                           sign-off failed electrical and clocks again
                                                                            and was stopped
4            The slow net split behind a    261 nets, 0 violations after    SIGNOFF PASS, 29 checks; setup +16.2 ps at
             buffer, both chain ends moved  932 s                           SS, hold +7.8 ps at FF
============ ============================== =============================== =============================================

The routes ran the router's later passes on the whole block, with 204 violations after the first iteration and none from the fifth on:

::

   eco: hold5117 from HB4xp67_ASAP7_75t_L to HB2xp67_ASAP7_75t_L, smaller margin 16.4 ps
   eco: incremental route with free neighbours took 790 s, failed 0, 0 violations
   eco: incremental route, 176 nets rerouted, 59 untouched nets with other wires than in the routed block

No run fell back to a whole-block reroute.

Sign-off of ECO run 2
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/arbon_ekd_1g2.toml --record`` on the layout of ECO run 2 passed 27 checks, setup (+16.4 ps at SS) and hold (+1.2 ps at FF) among them, and failed two:

::

   FAIL  electrical   11 of 13 items passed, 251 s
           fail slew/func/FF: 9 pins over; worst _61389_/A2 0.3291 ns (at most 0.32), _61392_/C2 0.3289 ns (at most 0.32)
   FAIL  clocks       9 of 10 items passed, 779 s
           fail port_skew/func/SS/clk: 0.043315 ns (at most 0.04165), g_lane[0].u_sampler.g_entry[8].entry[3]$_DFF_P_/CLK at 0.3359, mean 0.2926; 1 of 396 port registers over

The slew misses are the 48 loads of one BUFx10 (``net3664``) spread over 40 um.
The ECO had repaired slew to the limit itself, so ECO run 3 gave that repair a 20% margin, as the global-route stage has.

The port-skew miss was first read as a chain's first flop.
In the functional mode a chain's first flop takes ``scan_in`` and its last drives ``scan_out``, so both count as port registers, and this one, a gated sampler FIFO flop, was clocked 43.3 ps after the mean at SS.
Release 1.1 passed the same check with 50 ps allowed at 1,000 ps.
ECO run 3 moved, in each chain whose first flop was more than 25 ps from the mean, the nearest later flop inside 25 ps to the front (in chain 7 the 33rd flop, 8.5 ps from the mean in the flow's timing), keeping every link's buffers and checking that the chain still reached its ``scan_out`` through the same number of flops.

Sign-off of ECO run 3
~~~~~~~~~~~~~~~~~~~~~

ECO run 3 gave the resizer's repair a 20% slew margin and moved the first flop of chain 7, and sign-off failed both items again on the same pins.
The resizer in the ECO judges slew on global-route estimates, on which net3664 stays under the limit, so the margin did not reach it, although both extractions read it at 329 ps.
The port register over the limit was not a chain's first flop but chain 6's last, which drives ``scan_out[6]``.
ECO run 4 therefore splits each net that the extracted wires leave over its slew limit (``net3664``: 24 of its 48 loads behind a BUFx4 at their centroid) and checks both ends of every chain:

::

   eco: chain 6's last flop is g_lane\[0\].u_sampler.g_entry\[11\].entry\[5\]$_DFF_P_ (9.7 ps off the mean) instead of g_lane\[0\].u_sampler.g_entry\[8\].entry\[3\]$_DFF_P_ (43.4 ps)
   eco: chain 7's first flop is g_lane\[0\].u_sampler.g_entry\[12\].entry\[6\]$_DFF_P_ (8.5 ps off the mean) instead of g_lane\[0\].u_sampler.g_entry\[9\].entry\[5\]$_DFF_P_ (37.7 ps)
   eco: net3664 split, 24 of 48 loads behind eco_split_buffer_0 at 75.107 79.627 um
   eco: 110 cells added, 29 resized or moved, 0 removed
   eco: incremental route with free neighbours took 932 s, failed 0, 0 violations

Each ECO run started from the same routed database and took the lock for about 20 minutes.
Between runs, settings that only the ECO stage reads were added to the grade's settings file, which every stage hashes, so the earlier stages' stamps were written again without rerunning them; a build from an empty folder runs them all with the final settings.

Sign-off of ECO run 4
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/arbon_ekd_1g2.toml -j 10 --record`` on the layout of ECO run 4 (commit 713926f) gave:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS arbon_ekd_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole excerpt is ``runs/release_2_0_signoff_excerpt.txt``.
A second run on the same build with ``--release`` (into ``build/signoff/arbon_ekd_1g2.release``) gave ``SIGNOFF PASS arbon_ekd_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with record 16 of 16 against the figures just recorded.
Setup at SS is +16.2 ps (func), hold at FF +7.8 ps (func and shift), port skew 18.7 ps, and each SRAM counts 3.01 mW (24.09 mW for the eight).
``frozen`` compares the pins, pin order and outline with release 1.0's power-grid database, which ``scripts/compare_pins.tcl`` found equal to release 1.1's final one (430 pin shapes, die and core).
The mutant draw left survivors 23 and 29 (93.3% and 100%), the two that ``make formal`` and ``make eco-formal`` prove equivalent.

The project's scripts on the same layout (``make grade-signoff-scripts``):

======================== =========================================================== ========
Script                   Result                                                      Verdict
======================== =========================================================== ========
``check_clock.tcl``      insertion 364.3 ps, skew 75.9 ps, clock-pin slew 58.2 ps at  FAIL
                         SS; 283.0, 60.1 and 53.2 ps at TT; 240.2, 51.9, 53.3 at FF
``check_vt.tcl``         SLVT on 5.2% of 60,273 cells                                PASS
``check_floorplan.tcl``  release 1.1's core, SRAMs, pin edges, chains               PASS
``report_paths.tcl``     stall +225.9 ps and credit +440.1 ps setup at SS, +88.5     PASS
                         and +33.7 ps hold at FF
``check_views.tcl``      port slacks of the views within 64.7 ps (SS) and 44.2 ps    PASS
                         (FF) of the flat block's
``scan_shift_sim.tcl``   eight chains of 1,570 or 1,571 flops, 0 mismatches            PASS
``reset_sim.tcl``        no control output unknown after reset (Icarus, four-state)  PASS
======================== =========================================================== ========

The clock insertion delay misses the specification's 350 ps cap by 14.3 ps.
The latest sink is a flop of lane 0's sampler FIFO entry 14, 347.0 ps from the clock pin before derating, against 299.6 ps in release 1.1.
Its clock gate drives 15.5 fF to the root buffer of its subtree (2.7 fF in release 1.1), which leaves 89.5 ps of slew at the gate's output and adds 47 ps down to the flop.
The tree stage moves leaf buffers to their sinks but leaves a gated subtree's root buffer where the tree builder put it, and here the builder put it away from its gate.
The 96 sinks that arrive later than 325 ps before derating are the 32 flops each of lane 0's sampler FIFO entries 14, 8 and 9.
Their gates and subtree roots lie on opposite sides of the 20 um between two columns of the sampler:

::

   entry 14 icg at 123.876 29.43 -> clkbuf_0_g_lane\[0\].u_sampler.g_entry\[14\].entry_clk at 144.018 29.16
   entry 8 icg at 144.018 25.38 -> clkbuf_0_g_lane\[0\].u_sampler.g_entry\[8\].entry_clk at 123.282 25.38
   entry 9 icg at 144.018 25.92 -> clkbuf_0_g_lane\[0\].u_sampler.g_entry\[9\].entry_clk at 123.282 26.19

In release 1.1 each of these gates lies within 1.1 um of its root.
The separation is already in the clock-tree database (``5_cts.odb``): after placement the three gates sat at x 116 to 120 um, y 48 um, and each entry's 32 flops are split between the two channels either side of mask bank 0's second SRAM (x 116 to 124 um and 133 to 151 um), so the tree stage put a subtree root in one channel and the gate in the other.
The fix belongs in the tree stage (each gated subtree's root beside its gate, or the gate beside its root), and the miss stands in ``signoff/pending`` until a build with it.

Release 1.1 against release 2.0
-------------------------------

================================= ===================== =====================
Figure                            Release 1.1 (run 18)  Release 2.0 (run 19)
================================= ===================== =====================
Clock period                      1,000 ps              833 ps
Setup at SS                       +82.3 ps              +16.2 ps
Hold at FF                        +9.0 ps               +7.8 ps
Clock insertion at SS             341.9 ps              364.3 ps (over the cap)
Clock skew at SS                  54.8 ps               75.9 ps
Power in the workload             51.1 mW               61.3 mW
SRAM power, each                  2.52 mW               3.01 mW
Static IR drop                    1.58%                 1.98%
SLVT share                        5.2%                  5.2%
Placed cells                      60,099                60,273
Utilization with taps and SRAMs   61.8%                 62.0%
Wire length                       575,646 um            578,218 um
Limb time                         32,768 cycles         32,768 cycles
Tile latency                      4 cycles              4 cycles
================================= ===================== =====================

The classes of the plan, on release 2.0's final layout at 833 ps with its sign-off SPEF, all pass; only eight endpoints lie under +30 ps: one sampler-to-writer and one expander-to-sampler path (+16.2 and +21.7 ps), ``axi_arready`` into the address queue (+21.6 ps), the two slot header gates of the command decoder (+24.1 and +26.8 ps), and three AXI inputs.
The configuration header's gate is not among them.

Checks around the release
-------------------------

- Release digests: in a clone of commit 91c8518, which has the grade's settings and the period variable, ``make check-digests`` rebuilt release 1.0 from an empty build folder at twelve threads to the committed digests (DEF 3fece490...709ec, netlist 17c9fa9a...2f2211). Its release 1.1 ECO stage was then killed by the kernel for memory (make's error 137) while another route and a sign-off ran, so release 1.1's digests were not rebuilt in this run. A second clone, of 7e2f60f, was still routing release 1.0 when this record was written.
- The digest check fails on a netlist with one changed line, and the pin comparison fails on release 1.0's floorplan database, which has no supply pins (18 shapes differ); both were run by hand with the commands of ``make check-digests-fault`` and ``make check-pins-fault``.
- ``make grade-rtl-proof`` passes, and ``make grade-rtl-proof-fault`` fails as it must (72 unproven points on a staging enable without ``head_valid``).
- The grade's bench (``signoff run --only lock,design,bench,coverage,mutants`` at 0.833 ns) passed on the patched RTL, and gate-level simulation passed on its synthesized and final netlists in the sign-off.
- ``.ci/run`` with an empty home folder in a fresh clone of 713926f passed in 845 s, with the grade's early sign-off on its synthesized netlist, while other builds shared the machine.

What was not run
----------------

The release run of all three releases from an empty build folder was not run, so the grade's sign-off under the release bars and the release run's time are still open.
