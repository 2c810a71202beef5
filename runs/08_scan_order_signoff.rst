Whole sign-off with chains ordered by clock gate
================================================

The full flow ran from a clean build folder on commit 228b0e4 (``make gds`` with twelve threads, 38 minutes to GDS, then ``signoff run signoff/arbon_ekd.toml -j 12 --record`` in 11 minutes and ``make signoff-scripts``).
This layout has the scan chains ordered by clock gate (``runs/06_scan_order.rst``) and the global-route repair 15% inside the slew and capacitance limits.
The figures in ``runs/signoff.csv``, ``runs/signoff_excerpt.txt`` and ``runs/paths_ss.txt`` and the picture ``runs/final.png`` come from this run.

Sign-off gave SIGNOFF FAIL with 26 checks passed and two failed, ``electrical`` and ``clocks``.

=================================== ========================= =========================
Figure                              Location-only chains      Chains by clock gate
                                    (commit 03ab7ad)          (commit 228b0e4)
=================================== ========================= =========================
Placed cells                        72,166                    62,113
Utilization                         65.0%                     62.2%
Setup slack at SS                   +86.3 ps                  +81.0 ps
Hold slack at FF                    +1.5 ps                   +2.8 ps
Clock insertion and skew at SS      335.7 ps, 50.2 ps         339.5 ps, 52.1 ps
Clock slew at TT (limit 60 ps)      56.7 ps                   77.1 ps on 10 pins
Pins over the 320 ps slew limit     30 at SS, worst 342 ps    12 at SS, worst 381 ps
Wire length                         535.5 mm                  578.2 mm
Power, IR drop                      51.7 mW, 1.45%            51.4 mW, 1.45%
Stall path, credit loop at SS       +411.1 ps, +599.0 ps      +411.8 ps, +601.9 ps
=================================== ========================= =========================

The 15% margin in the global-route repair cleared the net that failed before, but two other nets now fail.
The slew misses are all loads of one TIELOx1 cell that drives 21 constant inputs (net ``_00012_``), so the fix is to give each constant load its own tie cell (``repair_tie_fanout``) after the scan stage, not a wider margin.
The clock slew misses are the ten registers of one lane FIFO entry (``g_lane[0].u_sampler.g_entry[12]``), on a leaf net driven by a BUFx24; its wiring has not been read yet.
Both are next, together with the timing ECO on the routed database, which would also repair slew after extraction.

The project's scripts passed on this layout: clock insertion 339.5 ps and skew 52.1 ps at SS, 265.5 ps and 41.2 ps at TT, SLVT on 5.0% of cells, floorplan and eight chains of 1,570 or 1,571 flops, the scan shift simulation with no mismatch, and the stall and credit paths in one cycle.
