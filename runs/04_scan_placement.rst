Placement with scan flops
=========================

The scan stage swaps every flip-flop for its scan twin before global placement and stitches eight chains by location after it, so placed timing now includes the scan flops.
Run: commit 2877172, ``make place`` with four threads, in ``build/arbon_ekd``.

All 12,563 flip-flops (DFFHQNx1) became SDFHx1, and the 49 clock gates that synthesis had tied low got their test enable on ``scan_en``.
The chains hold 1,570 or 1,571 flops each and run in eight strips from west to east, starting and ending at the south edge where the scan pins are.

The first placement with scan flops set its worst setup slack on ``scan_en``, which the flow leaves free so that shift paths get hold repair:

=============================== =============== =============== ==================
Figure (SS, ideal clocks)       Before scan     Scan, first run Scan, this run
=============================== =============== =============== ==================
Setup WNS                       +74.9 ps        +7.4 ps         +182.8 ps
Worst path                      ``scan_en`` to  ``scan_en`` to  ``axi_arready`` to
                                SRAM ``ce_in``  flop SE pins    the AR queue count
Register to register setup      +231.9 ps       +154.2 ps       +304.7 ps (Keccak)
Hold WNS at FF (not repaired)   -19.4 ps        -14.8 ps        -15.0 ps
Placed cells                    54,219          54,684          54,568
Utilization (taps, SRAMs)       54.4%           58.2%           58.1%
=============================== =============== =============== ==================

The flow timed the setup of ``scan_en`` at the 1 ns functional period, so the tree from ``scan_en`` to 12,824 scan and test enables took about 385 ps of a 500 ps budget.
``scan_en`` never switches at that period.
Functional mode holds it low, and sign-off's shift mode times its setup and hold at 10 ns from commit ef21460 on. Until then the shift mode held it high by case analysis, so no earlier sign-off run timed it.
The flow's branch of the functional constraints now has ``set_false_path -setup -from scan_en`` with that reason, and keeps its hold.
The sign-off modes do not read that branch.

Worst slack by path group after the fix is in ``runs/place_timing.txt``: Keccak round +304.7 ps, stall to clock gates +407.2 ps, credit loop +624.0 ps, compare and push +333.7 ps, SRAM read to output +443.6 ps, output ports +221.7 ps.
The hold misses at the SRAM data pins are repaired after the clock tree.

The layout picture ``runs/place.png`` is drawn from this run by ``flow/image.tcl`` and ``flow/image.py``.
The expander of lane 1 sits in the channel between the SRAM rows.
The cells came out 40% larger than the plan's estimate, so the west band cannot hold both expanders, the modulus table and the command decoder at this utilization, and the channel holds the rest.

Checks on this database: ``make scan-sim`` shifts a pattern through all eight chains with no mismatch and no SRAM enabled, and ``scripts/check_floorplan.tcl`` traces every chain (both were seen to fail on a cut chain link).
