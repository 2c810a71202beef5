Arbon-EKD design review
=======================

The plan was reviewed against the specification before any RTL was written, by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the design, and the testbench run or flow run that covers it.
Runs named ``test=...`` are runs of the top-level testbench, listed in ``design.json``, and every one of them passed in the sign-off bench of run 12 (``runs/12_clean_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``out_ready`` low for one cycle during a read. The port address register freezes, but the SRAM is still clocked and reads the next address, so one word is lost and the next repeated.
     - serious
     - Each SRAM is clocked through its port's clock gate, which the stall closes together with the reader. A bank is freed only when its last word has left the SRAM output.
     - ``test=stalls`` (one-cycle drops at each of the 512 beat positions, toggling, long stalls across tile and limb boundaries)
   * - DR-2
     - A lane accepts about 1.5 candidates a cycle against 1.0 taken, and no mask bank is free for a third of each tile. The FIFO fills and the next permutation overwrites the squeeze buffer.
     - serious
     - The sampler takes a word only when the FIFO can hold everything in flight. The expander holds at the end of a permutation until the squeeze buffer is empty.
     - ``test=workload`` and ``test=stalls``, every beat checked
   * - DR-3
     - A seven-stage chain from the last b beat to the first output beat misses the five-cycle limit, and a measurement in a busy stream reads the wait for the reader.
     - serious
     - The full flag sets as the last word loads, the read address loads on the write edge, and the select feeds the output register, four edges in all. The figure is taken on tiles whose mask is complete and whose reader is idle.
     - ``test=latency`` (``FIGURE tile_latency_cycles``, 4 in run 12)
   * - DR-4
     - A reader that re-arms on a registered ready idles one cycle a tile, 32,832 cycles a limb against 32,800.
     - serious
     - The next ready tile is read on the cycle after the last read of the current one.
     - ``test=workload`` (``FIGURE limb_cycles``, 32,768 in run 12)
   * - DR-5
     - A reset shorter than the reset pipeline leaves ``axi_arvalid`` high after reset, so stale beats become the next descriptor's b data.
     - serious
     - The four handshake registers clear on ``rst_n`` itself and stay low until the reset pipeline releases. The minimum reset length is four edges.
     - ``test=reset`` (minimum-length resets mid packet, with bursts outstanding, at a limb switch, and an access in the first cycle after), and the four-state reset simulation of the final netlist with four cycles of reset (run 12)
   * - DR-6
     - A zero or small modulus, or a descriptor before any configuration, leaves a lane that never meets its quota, and the block hangs.
     - serious
     - Configurations with a modulus below 0xDEDC66D7 in a used entry, or Q + P above 48, are refused whole. Descriptors before a configuration, with L not below Q or an unaligned base, are refused. Each refusal sets the sticky ``status_error`` and changes nothing else.
     - ``test=illegal``, each refusal followed by legal traffic
   * - DR-7
     - A hand-built clock trunk with listed nets leaves gated branches unbalanced, 84 ps of skew with 72 gates against 80 ps.
     - serious
     - The tree builder builds from the clock pin over all registers, clock gates and SRAM clock gates, with clock wires estimated on M5 and a non-default rule on root nets. A hand trunk is added only if insertion delay calls for it.
     - ``scripts/check_clock.tcl`` on the routed block: 341.9 ps insertion and 54.9 ps skew at SS, in both modes (run 12)
   * - DR-8
     - With ``scan_en`` held at 1 in the flow, the clock gates pass no edge in the timer, so shift-mode hold is never repaired.
     - serious
     - The flow's constraints leave ``scan_en`` free with an input delay. Sign-off's functional mode holds it low by case analysis, and its shift mode times it as data.
     - Sign-off timing in ``shift`` at FF (+9.0 ps hold) and the scan shift simulation through all eight chains (run 12); sign-off's shift mode with ``scan_en`` timed, and ``scripts/report_paths.tcl`` from ``scan_en`` into every scan enable, clock-gate test enable and SRAM enable (+25.8 ps hold at FF, run 23)
   * - DR-9
     - The throughput condition gave AXI latency only; R beats at one every two cycles stretch a refill past the slack.
     - minor
     - The condition is that all 256 beats of a tile arrive within 480 cycles of its first burst request.
     - ``test=workload`` inside the condition, ``test=axi_slow`` outside it
   * - DR-10
     - At three expanders, two pops from each FIFO give six coefficients, and coefficient 65,535 has no lane.
     - minor
     - Lane quotas from the lane number (21,846, 21,845 and 21,845 at three) and lane rotation in the mask writer.
     - Model unit tests at two and three lanes; the design runs at two
   * - DR-11
     - A configuration's first beats are taken while a descriptor is active.
     - minor
     - The decoder holds the whole packet in a staging table and applies it in one cycle once no descriptor is in flight.
     - ``test=config_active``
   * - DR-12
     - A base address with bits 11:0 set makes a burst cross 4 KiB.
     - minor
     - Such descriptors are refused.
     - ``test=illegal``
   * - DR-13
     - An AXI error response has no storage in the SRAM words.
     - minor
     - One error flag a b bank, shown as ``out_tag[7]`` on every beat of the tile.
     - ``test=axi_error``
   * - DR-14
     - The stock SRAM simulation model ORs each write into the old word, which corrupts every reuse of a bank.
     - minor
     - The project's own model of ``fakeram_256x64`` is used in every simulation and named as the macro's model in the sign-off configuration.
     - Every run reuses banks
   * - DR-15
     - Reset in mid-traffic while ``out_ready`` is low: the stall registers close the clock gates of the mask path and reader, so their synchronous reset never gets an edge and old FIFO entries and read positions survive.
     - serious
     - Every clock-gate enable in a unit is forced on while that unit's internal reset is asserted, and the stall registers are themselves reset.
     - ``test=reset`` with ``out_ready`` held low before and through the reset

Release 1.1 was reviewed in the same way: the interface description, the RTL patch, the netlist edit of the ECO stage and the integration notes, with the cases worked through a simulation of the patched RTL and the two releases' netlists and views.
The netlist edit was traced to give exactly the patched RTL's next state of ``status_error``, reset and scan shift included, and no functional fault was found.
The rows below are the faults in the documents, now fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - An SLVERR beat taken at the first edge of reset, or at the edge before it, never shows on ``status_error``, because reset clears the flag at that edge. Read literally, the two-cycle rule asks for the flag high.
     - minor
     - The interface description states that reset takes priority, with the edges at which an error beat leaves the flag low.
     - ``test=reset`` and ``test=reset +seed=3`` (error beats taken at the edge before a reset and offered at its first edge)
   * - DR-17
     - "Within two cycles after the edge at which the beat is taken" reads either as set by edge k + 1 or by edge k + 2. A bench on the first reading rejects a block that the project's bench accepts.
     - minor
     - The bound is given by edge number: set at the latest at edge k + 2, at edge k + 1 in release 1.1.
     - The bench's status monitor (flag required when sampled at edge k + 3)
   * - DR-18
     - The integration notes said that release 1.1's timing models differ only through nets that reach no port, but the new extraction moves about 60 port arcs by up to 0.43 ps, the clock tree's minimum path by 0.012 ps, and the model's area to 15,480.5 um2.
     - minor
     - The notes say that the models were written again from the new extraction, give the largest change and tell the integrator to use release 1.1's models.
     - ``scripts/check_views.tcl`` on release 1.1's views (run 18)


Release 2.0, the 1.2 GHz grade, was reviewed in the same way before its first run: its plan against the specification, the released project and the sign-off command's documentation.
The rows below are the faults found in that plan, each with the fix that the grade carries.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - A post-route repair of 124 or 162 nets still had M2 shorts at router iterations 21 and 22, which cleared only in the near-violation pass of iteration 23. Release 1.1's ECO route ends at iteration 22, so a grade that starts 85 ps short would stop there.
     - serious
     - Setup and hold are closed before detailed routing, so the post-route ECO stays small. The grade's database is not frozen, so its ECO routes the touched nets with the other nets free and runs the router's later passes, and sign-off's routing check judges the result. A whole-block reroute is only a fallback, named in the log.
     - The grade's ECO stage log (four ECO runs, each routed incrementally to 0 violations, no fallback) and sign-off routing on its layout (run 19). In the release run the incremental route stopped on a router error (DRT-1231) and the ECO fell back to a whole-block reroute, named in its log, which left a 4.4 ps hold miss that the ECO did not time (run 20). The ECO now heals the split ends on own pins that caused that error and freezes those nets for its route. In run 21 the incremental route reached 0 violations on its first attempt with no fallback, and sign-off routing and LVS passed on the layout; the first ECO of that run, with the healed nets left free, gave nine opens that sign-off found and the router did not count. The retry on DRT-1231 has not been exercised, and the ECO still does not time the block again after a fallback.
   * - DR-20
     - If the grade misses 1.2 GHz and lists it as pending, ``--release`` fails it, and one set of flags for every configuration makes the whole ``make signoff`` exit 1, so releases 1.0 and 1.1 lose their release run too.
     - serious
     - The grade's configuration gets its own flags (``GRADE_SIGNOFF_FLAGS``): ``--release`` when nothing of it is pending, a plain run otherwise. The exit status of ``make signoff`` rests on releases 1.0 and 1.1 under the release bars, the grade's verdict, the digest and pin comparisons and the scripts.
     - The release run's log (run 20): each release's verdict and scripts write a status of their own, release 1.0 passed under the release bars while the grade failed. The grade had no sign-off row pending then, so it ran with ``--release``. The plain run that a listed miss selects was exercised by ``make grade-signoff`` in run 21, not yet inside a release run.
   * - DR-21
     - Three builds in series take about 450 minutes, and about 5.4 hours even with one route at a time, against a six-hour landing.
     - serious
     - The plan gives a schedule (routes and ECO stages one at a time under a lock, every other stage and the sign-offs side by side, the threads of each job). The grade's pins and outline are compared with release 1.0's power-grid database, which holds release 1.1's final pins, so the grade need not wait for release 1.0's route.
     - The release run's stage times (run 20, in ``runs/20_release_run.rst``). Its one command did not finish the three releases: release 1.1's ECO was ended by the machine's memory limit while the grade's sign-off timed its corners beside it, and was resumed by a second command.
   * - DR-22
     - At 833 ps every port slack loses 167 ps: ``axi_arready`` -32.9 ps, AXI read data -26.2 ps and ``scan_in`` in the functional mode -11.5 ps. These were missing from the grade's path classes.
     - minor
     - The classification has classes for AXI inputs and for the scan input, with their causes. The skew toward port registers stays bounded by sign-off's clocks check.
     - The plan's table of failing paths, and sign-off's slack and clocks on the grade (+16.2 ps setup, port skew 18.7 ps, run 19)
   * - DR-23
     - Sign-off adds ``macro_mw`` to the Liberty power, which at 833 ps is about 2.57 mW, so release 1.1's 0.36 gives 2.93 mW and 3.0 would give 5.6 mW.
     - minor
     - The adder is derived from the Liberty power at 833 ps, 0.45 mW, so that each SRAM counts at least 3.0 mW.
     - The grade's sign-off power: 24.09 mW for the eight SRAMs, 3.01 mW each (run 19)

The grade's RTL patch, an architecture change, was then given with the changed plan and the specification to one reviewer who had no part in it.
The reviewer worked the three rewritten enables through every register value, X states included, ran the decoder proof and five edited copies of the patch through it (each one failed), and ran release 1.1's and the grade's decoders side by side in a four-state Icarus simulation with resets at the minimum length, refused and waiting packets, unknown opcodes and ``scan_en`` pulses, 16 runs of 400,000 cycles with no mismatch.
No functional fault was found, and latency, throughput, stall and credit paths are unchanged in cycles.
The two rows below are faults in the documents, now fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - The plan said that the patch takes the head select and opcode decode off the configuration header's latch enable too. That enable still compares the head's opcode, since a configuration opcode is part of its function; only ``first_waits`` leaves it. Its gate was not failing (+17.0 ps at 833 ps), and the ten failing gates of that class are the eight slot seed gates and the two slot header gates.
     - minor
     - The plan says what the patch does to each enable and names the gates of each class.
     - The grade's final layout at 833 ps: the configuration header gate is not among the eight endpoints under +30 ps (run 19)
   * - DR-25
     - The interface description gave ``clk`` as 1.0 GHz and covered releases 1.0 and 1.1 only. At 1.2 GHz the delivery condition of 480 cycles is 400 ns instead of 480 ns, so the memory side must deliver 80 ns sooner, which a reader of the documents would not see. The bench counts cycles and cannot show it.
     - minor
     - The interface description gives release 2.0's clock, the condition in nanoseconds for each release and release 2.0's status behaviour; the integration notes say the same.
     - Document review only
