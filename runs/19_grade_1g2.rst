Release 2.0: the 1.2 GHz grade, first build and closure
=======================================================

Release 2.0 is release 1.1's function closed at 833 ps in release 1.1's die, core and pins.
This record covers the timing of release 1.1 at 833 ps that set the plan, the grade's one build from synthesis, the three runs of its ECO stage on the routed database, and the sign-offs that judged them.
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
The floorplan stage placed the SRAMs where release 1.1 has them and wrote the same pins: the pin shapes, die and core of its database equal release 1.0's power-grid database, and ``scripts/compare_pins.tcl`` finds release 1.0's power-grid database equal to release 1.1's final one.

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

After the clock tree the command decoder's gate enables were no longer among the worst paths: the configuration and staging gates kept at least +22.5 ps at global route, and the worst paths were the AXI read-data inputs, for setup and for hold.
Global routing had no overflow, and the router ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 578003 um.

Setup and hold were both within 2 ps of zero at global route, and the only endpoints under +20 ps of setup were two AXI read-data inputs and one sampler register, so detailed routing started.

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
3            Slew repaired 20% inside the   {eco3_route}                    {eco3_result}
             limit, chain heads moved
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

The slew misses are the 48 loads of one BUFx10 spread over 40 um, which the flow's extraction read at 319 ps.
The flow's ECO repaired slew to the limit itself; it now repairs to 20% inside it, as the global-route stage does.

The port-skew miss is scan chain 7.
In the functional mode the chain's first flop takes ``scan_in[7]`` and counts as a port register, and this one, a gated sampler FIFO flop, was clocked 43.3 ps after the mean at SS.
Release 1.1 passed the same check with 50 ps allowed at 1,000 ps.
The ECO stage now moves, in each chain whose first flop is more than 25 ps from the mean, the nearest later flop inside 25 ps to the front, keeping every link's buffers, and checks that the chain still reaches its ``scan_out`` through the same number of flops.
In chain 7 that was the 33rd flop, 8.5 ps from the mean in the flow's timing.

{final}
