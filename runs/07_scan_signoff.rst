First whole sign-off of the scan layout
=======================================

The full flow ran from a clean build folder on commit 03ab7ad (``make gds`` with eight threads, then ``signoff run signoff/arbon_ekd.toml -j 8 --record`` and ``make signoff-scripts``), with scan flops, the old location-only chain order, and the clock tree in SLVT.
The run took 72 minutes to GDS, 41 of them in detailed routing, and sign-off took 14 minutes.

Sign-off gave SIGNOFF FAIL with 27 checks passed and one failed, ``electrical``.
Among the checks that passed are slack in both modes at SS, TT and FF, clocks, drc (no marker outside the rules that stock blocks break), lvs, routing, ir, power, equiv, rtl, gatesim, mutants and coverage.
The excerpt is in ``runs/signoff_excerpt.txt`` and the recorded figures in ``runs/signoff.csv``.

===================================== ===================================
Figure                                Value
===================================== ===================================
Setup slack at SS, func               +86.3 ps
Hold slack at FF, func and shift      +1.5 ps
Setup slack at SS, shift              +5,603 ps
Mean clock latency at SS              289.8 ps
Clock skew, port skew, clock slew     46.3 ps, 18.7 ps, 56.7 ps
Placed cells, cell area               72,166, 10,789 um2
Utilization                           65.0%
Die                                   199.53 x 134.46 um
Wire length                           535.5 mm, no router violation
Power in the workload                 51.7 mW, 20.1 mW of it in the SRAMs
Static IR drop                        1.45% (10.1 mV)
===================================== ===================================

The failed item is the slew limit of the Liberty (320 ps): 30 pins over at SS, 18 at TT and 26 at FF, the worst 342 ps at SS and 350 ps at FF.
All of them are loads of one repair buffer (``place3264``, a BUFx10 with 55 loads), which the repair on global-route parasitics had brought within the limit.
The extracted wires after detailed routing gave about 7% more slew than that estimate.
The global-route stage now repairs 15% inside the slew and capacitance limits (commit 228b0e4).

The project's own scripts on this layout all passed:

=============================== ==============================================================
Script                          Result
=============================== ==============================================================
``scripts/check_clock.tcl``     Insertion 335.7 ps and skew 50.2 ps at SS, 262.8 and 40.2 ps at TT, 224.8 and 35.4 ps at FF, in func and shift
``scripts/check_vt.tcl``        SLVT on 4.3% of 72,166 cells
``scripts/check_floorplan.tcl`` Outline, SRAMs, pins, layers, eight chains of 1,570 or 1,571 flops
``scripts/report_paths.tcl``    Stall path +411.1 ps and credit loop +599.0 ps at SS, with sign-off's parasitics (``runs/paths_ss.txt``)
``make scan-sim``               All eight chains shift on the placed netlist with no mismatch, and no SRAM is enabled
=============================== ==============================================================

The SLVT clock tree brought the insertion delay at SS from 387.3 ps (``runs/05_first_route.rst``) to 335.7 ps, under the cap of 350 ps.
The stall path runs from a stall register through four gates and the repair buffers of its net to the enables of the expander's squeeze-buffer clock gates, and the credit loop from the credit count through the compare and issue logic back to the count, both in one cycle with no exception.

This layout still carries the location-only chain order, with about 14,000 hold buffers, and so 72,166 cells against the 50,000 that the specification plans.
The clock-gate chain order (``runs/06_scan_order.rst``) took the same flow to 62,108 cells at global route, and its full run is the next one.
