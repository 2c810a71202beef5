# Arbon-EKD

Arbon-EKD is the evaluation-key decompression and tiling block of a CKKS accelerator, one instance ahead of each key-switch inner-product cluster.
It reads the b half of a key digit over an AXI4 read master, regenerates the mask half from a 256-bit seed with two SHAKE128 expanders and rejection samplers, and delivers (b, mask) coefficient pairs in the inner-product unit's transposed 32x32 tile order, two pairs a cycle.
It is a flat hard macro, `arbon_ekd`, in ASAP7, with eight `fakeram_256x64` SRAMs as two ping-pong tile buffers, built for 1.0 GHz (releases 1.0 and 1.1), with a 1.2 GHz grade (release 2.0).
Releases 1.0 and 1.1 are signed off (SIGNOFF PASS under the release bars, run 25, layouts built at commit d1e6e5e); the grade is not, since it misses hold on one path from a scan input.

![Release 2.0, the 1.2 GHz grade, in its fourth build (runs 22 and 23), cells coloured by unit](runs/release_2_0.png)

## Releases

| Release | What it is | Built by | Signed off |
|---|---|---|---|
| 2.0 | The 1.2 GHz grade of release 1.1: the same function, die, core, pins and pin order, built from synthesis at 833 ps (`flow/grade_1g2.tcl`, `grade/`) | `make grade-gds` in `build/arbon_ekd_1g2` | **Not signed off.** Its fourth build (run 22's settings, rebuilt in run 23 at commit f49dab7) gave SIGNOFF OPEN in a plain run with `--record`: every check passes but hold, which misses by 4.8 ps at FF on one scan input path (the row in `signoff/pending`). That layout also had the two rule faults that run 24 fixed; the grade's build with the fixes (run 24) has not been signed off |
| 1.1 | Release 1.0 with one functional ECO: `status_error` also rises on an R beat with SLVERR or DECERR (`eco/`) | `make eco-layout eco-gds` in `build/arbon_ekd_eco`, from release 1.0's final database | **Signed off**: SIGNOFF PASS with `--release` on run 25's layout (commit d1e6e5e), every project script passing. The layouts signed off in runs 18, 20 and 23 broke the kit's rules M5.W.3 and M3.S.2, which sign-off did not show |
| 1.0 | The first release at 1.0 GHz | `make gds` in `build/arbon_ekd` | **Signed off**: SIGNOFF PASS with `--release` on run 25's layout (commit d1e6e5e), every project script passing. The layouts signed off in runs 16, 18, 20 and 23 broke the kit's rules M5.W.3 and M3.S.2, which sign-off did not show |

Release 2.0 is a drop-in replacement for release 1.1 at the top level: its LEF is identical to release 1.1's, and sign-off holds its pins, pin order and outline to release 1.0's power-grid database, whose pins equal release 1.1's final ones.
Its timing models, SDC, power and scan chain list are its own (`doc/integration.rst`, section Release 2.0).
Its RTL is release 1.1's with one patch (`grade/rtl.patch`) that takes the head's opcode decode off three clock-gate enables of the command decoder; `make grade-rtl-proof` proves the patched decoder equal to release 1.1's, and a reviewer found no functional fault (`doc/design_review.rst`, DR-24 and DR-25).

Releases 1.0 and 1.1 build bit for bit.
The flow takes the grade's settings only when `FLOW_GRADE` names them, and `make signoff` compares the final DEF and netlist of both releases with the digests in `signoff/release_digests.txt` and fails on a difference.
The digests are run 25's, since the clock pin's width and the M3 landings of the power grid's via stacks (run 24) and the timing ECO's slew repair (run 25) changed both layouts.

## Targets and results

The figures of releases 1.0 and 1.1 come from run 25 (`runs/25_eco_slew_rounds.rst`), the development build of commit d1e6e5e: `signoff run` with each release's configuration under `--release`, and the project's scripts on each layout. Those of release 2.0 come from run 23 (`runs/23_scan_enable_signoff.rst`) on run 22's layout, which still had the clock pin 0.048 um wide and the short M3 landings. No release run of all three releases from a fresh clone has been made at this commit.
The hand-off excerpts of release 2.0 are `runs/release_2_0_paths_ss.txt` and `runs/release_2_0_paths_ff.txt` (stall path and credit loop), `runs/release_2_0_paths_shift_ss.txt` and `runs/release_2_0_paths_shift_ff.txt` (`scan_en` in the shift mode), `runs/release_2_0_clock_latency.txt` (clock latency and skew at each corner and mode) and `runs/release_2_0_signoff_excerpt.txt` (the verdict); those of release 1.1 are `runs/paths_ss.txt`, `runs/paths_ff.txt`, `runs/paths_shift_ss.txt`, `runs/paths_shift_ff.txt`, `runs/clock_latency.txt` and `runs/signoff_excerpt.txt`, from run 25.

| Target | Specification | Release 2.0 | Release 1.1 | Release 1.0 | Check |
|---|---|---|---|---|---|
| Clock | 1.0 GHz; 1.2 GHz for the grade | 833 ps | 1,000 ps | 1,000 ps | sign-off sdc and goals |
| Limb time | at most 32,800 cycles | 32,768 | 32,768 | 32,768 | sign-off bench, `test=workload` |
| Tile latency | at most 5 cycles | 4 | 4 | 4 | sign-off bench, `test=latency` |
| Setup at SS, 5% OCV, 30 ps | no negative slack | +19.9 ps | +83.5 ps | +83.6 ps | sign-off slack |
| Hold at FF, 8 ps, func and shift | no negative slack | **-4.8 ps (missed, `scan_in[7]`)** | +8.7 ps | +8.7 ps | sign-off slack |
| Shift mode at 100 MHz, `scan_en` timed as data | no negative slack | +3,335.8 ps setup at SS, hold as above | +3,396.1 ps setup at SS, +8.7 ps hold at FF | the same | sign-off slack |
| `scan_en` to scan, clock-gate and SRAM enables | no negative slack | +3,335.8 ps setup at SS, +36.0 ps hold at FF | +3,396.1 ps setup at SS, +25.3 ps hold at FF | +3,396.1 ps setup at SS, +25.3 ps hold at FF | `scripts/report_paths.tcl` |
| Clock insertion delay at SS | at most 350 ps | 349.2 ps | 339.0 ps | 339.0 ps | `scripts/check_clock.tcl` |
| Clock skew at SS | at most 80 ps | 66.6 ps | 52.8 ps | 52.8 ps | `scripts/check_clock.tcl` |
| Clock-pin slew at TT | at most 60 ps | 45.0 ps | 50.5 ps | 50.5 ps | sign-off clocks |
| Stall path and credit loop | one cycle, no exception | +209.5 and +439.4 ps setup at SS, +89.0 and +35.3 ps hold at FF | +407.2 and +600.9 ps setup at SS, +86.8 and +33.0 ps hold at FF | +407.2 and +600.9 ps setup at SS, +86.8 and +33.0 ps hold at FF | `scripts/report_paths.tcl` |
| Static IR drop | at most 3% per rail | 2.04% | 1.58% | 1.58% | sign-off ir |
| SLVT share | at most 28% of cells | 5.2% | 5.2% | 5.2% | `scripts/check_vt.tcl` |
| Outline | 1.5:1 at 54% starting utilization; die 26,400 to 27,200 um2 | release 1.1's: 195.21 x 130.14 um core, 53.9% at the start; die 26,829 um2 | the same | the same | `scripts/check_floorplan.tcl`, sign-off goals and frozen |
| Placed cells | about 50,000 (the specification's estimate; the plan's measured size is 60,097) | 60,247 | 60,082 | 60,080 | flow stage summary |
| Slew, capacitance, fanout | Liberty limits | no violation | 256.4 ps worst slew at SS against 320 ps; no fanout limit in Liberty or the SDC | the same | sign-off electrical |
| DRC and LVS | no class of error beyond a stock block's | **M5.W.3 at the clock pin, not shown by sign-off's windows**; LVS pass | none beyond the stock rules, LVS pass; no M2 or M3 short-edge gap (`scripts/check_short_edges.py`) | the same | sign-off drc, lvs |
| Coverage and mutants | 90%, and 85% and 70% caught | 100%, 93.3% and 100% (survivors 23 and 29) | 100%, 93.3% and 100% (survivors 23 and 29) | 100%, 93.3% and 100% (survivors 23 and 29) | sign-off coverage, mutants |
| Power in the workload | each SRAM at 2.5 mW (3.0 mW at 1.2 GHz) | 61.3 mW, 24.1 mW in the SRAMs | 51.1 mW | 51.1 mW | sign-off power |

The SRAM's Liberty view is typical-only, so the power, IR drop and SRAM path timing rest on an abstract model and are estimates.
The mutant draws hold two candidates for survivors (23 and 29), both proven equivalent by `make formal` and `make eco-formal`; sign-off replaces one when its own proof settles it in time, so a run shows one or two. They sit in the expander and the writer, which the grade's patch leaves as they are; the proofs were not run again on the grade's copy.

## What is closed and what is open

Closed:
- The port specification and plan (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the reference model (`model/`), the RTL at two expanders and the self-checking testbench of twelve runs, which is locked for the grade.
- Constraints for the `func` and `shift` modes, and the flow from synthesis through scan insertion, clock tree, routing, a post-route timing ECO, fill and GDS, with the hand-off views (`make views`).
- `scan_en` is timed at sign-off: the shift mode times it as data with the mode's 4 ns port budget, and `scripts/report_paths.tcl` reports its worst setup and hold path into the scan enables, clock-gate test enables and SRAM enables at SS and FF, and fails when a kind has no path or a negative slack (seen to fail with the earlier shift constraints, which held `scan_en` at 1, run 23).
- Every pin, `clk` included, is one M5 or M4 track wide: `clk` was drawn 0.048 um wide, which broke M5.W.3 at (6.156, 0.480) um in every release (commit 39e4fd3). On the whole die of run 24's releases 1.0 and 1.1, the flow's deck rules for even-multiple widths on M4 to M7 (W.3) gave no marker, run by hand outside sign-off (`runs/24_layout_rule_faults.rst`).
- The power grid's via stacks from the M2 rails to the M5 straps get 38 nm tall M3 landings before detailed routing (commit 9ba3e72). Their 28 to 34 nm ends had left 2,792 M3.S.2 gaps of 21 nm to wires on the next track in release 1.0.
- `scripts/check_short_edges.py` measures the design rule manual's M2 and M3 tip-to-side and tip-to-tip spacing (S.2 to S.5) on the whole die of each release, which the flow's deck as sign-off runs it does not report (the `tool:` row in `signoff/pending`). It reads no gap on run 25's releases 1.0 and 1.1, and `make check-short-edges-fault` sees it fail on one planted gap under each rule.
- Release 2.0's plan: release 1.1 timed at 833 ps (121 failing endpoints, -84.7 ps, -2,346 ps) with every failing endpoint classified, and the cause and fix of each class (`doc/plan.rst`, section 1.2 GHz grade).
- Release 2.0's builds: four builds from synthesis at 833 ps in release 1.1's outline, with setup and hold closed before detailed routing (runs 19 to 22). The fourth, with the clock nets on M6 and M7, meets the clock insertion cap (349.2 ps at SS), and its ECO's incremental route reached 0 violations without a fallback.
- Release 2.0's sign-off configuration (`signoff/arbon_ekd_1g2.toml`) with its period goal, its SRAM power and its `[frozen]` table of pins, pin order and outline, recorded with `--record` on run 22's layout in run 23.
- The digest comparison of releases 1.0 and 1.1 in `make signoff`, seen to fail on a netlist with one changed line, and the pin comparison behind the grade's `[frozen]` start, seen to fail on the floorplan database, which has no supply pins yet (the commands of `make check-digests-fault` and `make check-pins-fault`, run by hand on the development build, run 19).
- CI runs the grade's early sign-off on its synthesized netlist.
- The timing ECO keeps the slew and capacitance limits after it routes. Ahead of a whole-block route it repairs slew 20% and capacitance 15% inside the limits on the extracted wires, and after every route it extracts and times the block again and counts the pins over a limit; a round that leaves one hands the block to another round, which splits and repairs those nets and routes them again, up to three rounds (`doc/plan.rst`, section Timing ECO). Release 1.0's ECO in run 25 needed one round, and sign-off's worst slew is 256.4 ps at SS against 320 ps. On run 24's rerouted block, whose 13 pins read up to 348.4 ps, a second round, run by hand from that database, moved 14 of the slow net's 28 loads behind a buffer, routed the 43 touched nets with the others free (0 router violations) and left no pin over a limit in the flow's extraction, which on run 24's block had read the same 13 pins as sign-off.

Open:
- Release 2.0 was built with the clock pin and M3 landing fixes in run 24 at commit b5282d5 (flow hold -4.3 ps at FF, setup +21.2 ps at SS after its ECO), and its ECO stage gives the same layout at d1e6e5e. On that GDS the short-edge check reads no gap and the whole-die width rules give no marker, but its sign-off and scripts have not been run; its figures in the table are run 23's, on a layout with both faults.
- Sign-off's drc reads 56 of the die's 280 windows; the clock pin's corner is among them only with `--seed 28`, with which run 25's layouts of releases 1.0 and 1.1 passed drc. The whole-die width check above was a single run by hand on run 24's layouts, not part of `make signoff`, and was not repeated on run 25's.
- Release 2.0 is not signed off. On run 22's layout (rebuilt in run 23) sign-off's hold misses by 4.8 ps at FF and 1.2 ps at TT, in both modes, from `scan_in[7]` to chain 7's first flop in lane 0's sampler FIFO entry 9 (the row in `signoff/pending`); every other check and every project script passes. The ECO's hold repair leaves this port path as detailed routing left it, and why has not been found; run 20 missed on the same path. The three earlier builds missed the clock insertion cap (359.7 ps at SS in run 21, 356.0 ps in run 20), which the fourth meets with the clock nets on M6 and M7.
- No release run of all three releases from a fresh clone has been made at this commit. Run 25 built releases 1.0 and 1.1 through make in a development folder, from release 1.0's timing ECO on, over run 24's earlier stages, which the change did not touch. The last release run was run 20 at 070838b, in which release 1.1's ECO was ended by the machine's memory limit while the grade's sign-off ran beside it and was resumed by a second command (5 hours 24 minutes for the first command, on a machine that routed about 1.7 times slower than run 18's).
- The grade's ECO retry on DRT-1231 has not been exercised. The grade's ECO, run again at commit d1e6e5e, ended after its first round with no pin over a limit and wrote the same final DEF and netlist as run 24's (run 25).
- Release 1.0's timing ECO routes the whole block again when it repairs anything; release 2.0's ECO uses the incremental route with free neighbours. The ECO's later rounds have run only by hand, on run 24's database (the closed item above); no build has needed one.
- Sign-off's frozen check does not count fill cells, so release 1.1's 25 removed fill cells are named in its record and not under `except`.
- Clock insertion delay at SS is 8 ps inside the 350 ps cap in releases 1.0 and 1.1 and 0.8 ps inside it in release 2.0; run 13 (`runs/13_clock_insertion.rst`) explains why the tree has little room.
- The SRAM's simulation model and typical-only Liberty view are the kit's abstract; figures through the SRAM are estimates.

Flat timing across a hierarchy does not apply: the block is a single flat level.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which judges every check), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, `patch` (which applies the ECO's and the grade's patches) and `flock` (the routing lock), and for `make formal` and `make eco-formal` SymbiYosys with Z3 and ABC.
The ASAP7 platform files are read where the OpenROAD flow scripts install them (`$FLOW_HOME/platforms/asap7`); none are copied into this repository.

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model's tests, `signoff run signoff/arbon_ekd.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/arbon_ekd_eco.toml --only lock,design,bench` on the ECO's patched copy, `signoff run signoff/arbon_ekd_1g2.toml --early` on the grade's synthesized netlist, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state reset simulation of the placed netlist.
From an empty build folder and an empty home folder it took 16 minutes 30 seconds on four threads at commit d1e6e5e, partly beside the grade's ECO (17 minutes 45 seconds at 9ff63af, alone on the machine of run 23, 12 minutes 24 seconds at 62d7b87 on an earlier machine beside the grade's synthesis and placement, 14 minutes 45 seconds at eb9b671 beside the grade's sign-off, 20 minutes 45 seconds at 3f9e0c1 beside release 1.1's sign-off 20 minutes 57 seconds at 3d14841 beside the release run's detailed routing, and 14 minutes 5 seconds at 713926f on an earlier machine).

Release 1.0 builds stage by stage in `build/arbon_ekd`, each stage only when the content of its inputs changes:

```
make synth floorplan pdn place    # build/arbon_ekd/1_synth.v to 4_place.odb
make cts grt route eco final gds  # 5_cts.odb to 6_final.gds
make views-1.0                    # release 1.0's hand-off views
make formal                       # mutant equivalence proofs, about 15 minutes
```

Release 1.1's ECO builds in `build/arbon_ekd_eco` from release 1.0's final database:

```
make eco-sources eco-synth        # patched copy of rtl/, tb/ and design.json, and its synthesis
make eco-layout eco-gds           # the ECO stage (eco/eco.tcl) and its GDS
make eco-signoff                  # sign-off of the ECO and the project's scripts on its layout
make views-1.1                    # release 1.1's hand-off views
```

Release 2.0, the grade, builds in `build/arbon_ekd_1g2` with the flow's own stages and the settings of `flow/grade_1g2.tcl`:

```
make grade-sources                # rtl/, tb/ and design.json with eco/ and grade/ patches, at 0.833 ns
make grade-rtl-proof              # the patched decoder equals release 1.1's (grade-rtl-proof-fault must fail)
make grade-place grade-grt        # synthesis at 833 ps to global routing
make grade-route grade-eco grade-gds
make grade-signoff                # sign-off of the grade and the project's scripts on its layout
make views                        # release 2.0's hand-off views
make grade-picture                # layout picture
```

`make signoff` builds and signs off all three releases: up to three builds side by side (`SIGNOFF_JOBS`), detailed routing and the ECO stages one at a time under `build/heavy.lock` (each takes 27 to 33 GB), every layout stage at twelve threads, and each sign-off run at four.
Releases 1.0 and 1.1 run with `SIGNOFF_FLAGS`; the grade with `GRADE_SIGNOFF_FLAGS`, which is `SIGNOFF_FLAGS` while `signoff/pending` holds no row of the grade's sign-off checks (`arbon_ekd_1g2:` keys) and a plain run otherwise.
It then compares the release digests and the pins, and fails if any sign-off, script or comparison fails. A build stage that fails leaves its release without a status, which fails the run too, while the other releases go on (run 20's first command stopped at such a failure before this was added).
`signoff run CONFIG --record` writes a configuration's figures to `runs/signoff.csv`; it cannot be combined with `--release`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `arbon_ekd` |
| `tb/` | Top-level testbench and the SRAM simulation model |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | Vectors generated by `model/make_vectors.py`, and the layout with planted short-edge gaps for `make check-short-edges-fault` (`short_edges_fault.py`) |
| `constraints/` | SDC for the `func` and `shift` modes; the functional period is a variable, 1,000 ps unless a grade sets it |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with the flow's settings and the grade's (`grade_1g2.tcl`) |
| `eco/` | Release 1.1's RTL and bench patches and the ECO stage on release 1.0's database |
| `grade/` | Release 2.0's RTL patch and the decoder proof |
| `scripts/` | The project's own checks, the path classification and the hand-off reports |
| `formal/` | SymbiYosys miters of the surviving mutants and their driver |
| `signoff/` | Sign-off configurations of releases 1.0 (`arbon_ekd.toml`), 1.1 (`arbon_ekd_eco.toml`) and 2.0 (`arbon_ekd_1g2.toml`), the specification's limits, the release digests and the pending list |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Table of runs, run records, report excerpts and layout pictures |
