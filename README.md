# Arbon-EKD

Arbon-EKD is the evaluation-key decompression and tiling block of a CKKS accelerator, one instance ahead of each key-switch inner-product cluster.
It reads the b half of a key digit over an AXI4 read master, regenerates the mask half from a 256-bit seed with two SHAKE128 expanders and rejection samplers, and delivers (b, mask) coefficient pairs in the inner-product unit's transposed 32x32 tile order, two pairs a cycle.
It is a flat hard macro, `arbon_ekd`, in ASAP7 at 1.0 GHz, with eight `fakeram_256x64` SRAMs as two ping-pong tile buffers.

![Routed layout, cells coloured by unit](runs/final.png)

The design is **not signed off**.
The last whole sign-off run, on the layout of commit 228b0e4, gave SIGNOFF FAIL with 26 checks passed and two failed: 12 pins over the Liberty slew limit, all on one tie cell's net, and a clock-pin slew of 77 ps against 60 ps at TT on the ten registers of one FIFO entry.

## Targets and results

Sign-off figures come from `signoff run signoff/arbon_ekd.toml` on the layout of commit 228b0e4 (`runs/08_scan_order_signoff.rst`, `runs/signoff.csv`), and the project's own scripts ran on the same layout; the testbench figures are the same in that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Limb time | at most 32,800 cycles | 32,768 | sign-off bench, `test=workload` |
| Tile latency | at most 5 cycles | 4 | sign-off bench, `test=latency` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | no negative slack | +81.0 ps | sign-off slack |
| Hold at FF, 8 ps, func and shift | no negative slack | +2.8 ps | sign-off slack |
| Clock insertion delay at SS | at most 350 ps | 339.5 ps | `scripts/check_clock.tcl` |
| Clock skew at SS | at most 80 ps | 52.1 ps | `scripts/check_clock.tcl` |
| Clock-pin slew at TT | at most 60 ps | 77.1 ps on 10 of 12,563 pins | sign-off clocks |
| Stall path and credit loop | one cycle, no exception | +411.8 ps and +601.9 ps at SS | `scripts/report_paths.tcl`, `runs/paths_ss.txt` |
| Static IR drop | at most 3% per rail | 1.45% | sign-off ir |
| SLVT share | at most 28% of cells | 5.0% | `scripts/check_vt.tcl` |
| Outline | 1.5:1 at 54% starting utilization | 195.21 x 130.14 um core, 53.9% | `scripts/check_floorplan.tcl` |
| Placed cells | about 50,000 | 62,113 | sign-off placement |
| Slew, capacitance, fanout | Liberty limits | 12 pins over the slew limit, worst 381 ps | sign-off electrical |
| DRC and LVS | no class of error beyond a stock block's | none beyond the stock rules, LVS pass | sign-off drc, lvs |
| Coverage and mutants | 90%, and 85% and 70% caught | 100% lines and branches, 29 of 30 and 20 of 20 | sign-off coverage, mutants |
| Power in the workload | | 51.4 mW, 20.1 mW in the SRAMs | sign-off power |

## What is closed and what is open

Closed:
- The port specification and plan (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`).
- The reference model (`model/`) with FIPS 202 figures and hand-worked tile-order cases.
- The full RTL at two expanders and the self-checking testbench of twelve runs, which pass signoff's bench, coverage, mutant and gate-level checks.
- Constraints for the `func` and `shift` modes, and the flow from synthesis through scan insertion, clock tree, routing and GDS.
- Timing, clock insertion and skew, DRC, LVS, IR drop, equivalence, gate-level simulation and the project's own clock, Vt, floorplan and path scripts on the last routed layout, and the scan shift simulation on its placed netlist.

Open, each in `signoff/pending` with its figure:
- The slew of one tie cell's net with 21 loads, and the clock-pin slew of one FIFO entry's leaf net.
- The placed cell count: 62,113 against about 50,000 planned; the synthesized cells came out 40% above the plan's estimate, and about 4,100 cells are hold buffers.
- The short four-state Icarus simulation of the reset, which is not written yet.
- A scripted timing ECO on the routed database exists (`flow/eco.tcl`) but is not yet part of the flow.
- One surviving mutant (`rtl/ekd_writer.sv`, the `!hold` term of a port's load-gate enable), which cannot change any output because the stall already gates the read request, so no test can catch it.
- The RTL is not frozen yet.

Flat timing across a hierarchy does not apply: the block is a single flat level.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which judges every check), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 platform files are read where the OpenROAD flow scripts install them (`$FLOW_HOME/platforms/asap7`); none are copied into this repository.

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model's tests, `signoff run signoff/arbon_ekd.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state reset simulation of the placed netlist.
From an empty build folder it takes about 11 minutes on four threads.

Each stage rebuilds only when the content of its inputs changes:

```
make synth floorplan pdn place    # build/arbon_ekd/1_synth.v to 4_place.odb
make cts grt route eco final gds  # 5_cts.odb to 6_final.gds
make signoff                      # sign-off and the project's own scripts
make views                        # hand-off views in build/arbon_ekd/views
make reset-sim                    # four-state reset simulation of the final netlist
make build/arbon_ekd/6_final.png  # layout picture
```

The `eco` stage passes the routed block through when the flow's timing after extraction shows no setup, hold, slew or capacitance violation, and otherwise repairs it on the extracted wires and routes the whole block again from its global routes.
`make views` writes the GDS, LEF, netlist, SPEF, SDC and Liberty at SS and FF for chip integration (`doc/plan.rst`, Hand-off views).
A full run to GDS takes about an hour on twelve threads and needs about 25 GB of memory in detailed routing, so two runs must not route at the same time.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `arbon_ekd` |
| `tb/` | Top-level testbench and the SRAM simulation model |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | Vectors generated by `model/make_vectors.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Plan, interface and design review |
| `runs/` | Table of runs, run records, report excerpts and layout pictures |
