Scan chains ordered by clock gate
=================================

The scan stage now stitches the chains one clock gate at a time, and the hold repair after the clock tree fell from 14,267 buffers to 4,110 on the same flow (13,556 in the baseline).
Run: ``make grt`` with four threads, the flow of commit 03ab7ad with the new ``flow/scan_stitch.tcl`` and ``scan_strip_columns`` set to 2 (commit ff43ad0).

Cause
-----

The chains were stitched by location alone, in west-to-east strips of ten up-and-down columns, so 10,976 of the 12,555 links joined two flops under different clock sources (one of 261 clock gates, or ``clk`` itself).
Two flops under one gate share their clock path down to a leaf of the gate's own tree.
Two flops under different gates part near the root, and on most such links the skew between the two subtrees and the derates on their separate paths exceed the launching flop's clock-to-output delay less the 10 ps hold margin.
The hold repair after the clock tree gave buffers to 85% of those links and to hardly any link inside one gate:

======================== ======= ============== ===============================
Links (global route)     Count   With a buffer  Hold cells in front of an SI pin
======================== ======= ============== ===============================
Between clock sources    10,976  9,277          13,036
Within one clock source  1,579   38             49
======================== ======= ============== ===============================

Fix
---

``flow/scan_stitch.tcl`` groups the flops by the instance that drives their clock pin and keeps every group in one piece.
The groups are taken from west to east by their mean x into eight strips of equal flop count, and only a group that straddles a strip boundary is split, by x.
Inside a strip, the groups run up one column and down the other, in the order of their southmost flops.
Each group is threaded from the flop nearest the previous one to its nearest neighbour, and reversed stretches that shorten the path are then applied until none is left.
The chain starts at the southmost flop of its first group, and its last group is threaded from its southmost flop and then reversed, so the chain ends near the south edge.
The stitch prints the number of clock source changes and the link length of each chain:

.. code-block:: text

   scan_stitch: 12563 flops under 254 clock sources
   scan_stitch: chain 0, 1570 flops, 31 changes of clock source, 7710 um, scan_in[0] to scan_out[0]
   scan_stitch: chain 7, 1571 flops, 38 changes of clock source, 4605 um, scan_in[7] to scan_out[7]

Two other orders were compared by re-stitching the same placed database.
Strips cut by flop x with each group kept whole inside its strip gave 920 changes of clock source for the same link length, against 252.
Ordering the flops of a group by predicted clock arrival was not tried, because links inside one gate needed almost no repair before.
The groups are large (most hold 32 to 72 flops), and some spread over 80 um (a Keccak lane, for example), so whole groups cost link length.

Results
-------

The baseline is the flow before commit 03ab7ad, with the clock tree in LVT.
The rerun of the old stitch on the flow of commit 03ab7ad, with the tree in SLVT, is given as well, so the tree change can be told apart from the stitch.

=================================== ============ ============ ============
Figure                              Baseline     Old stitch,  New stitch,
                                                 SLVT tree    SLVT tree
=================================== ============ ============ ============
Changes of clock source on chains   10,976       10,976       252
Scan link length (placed)           19.8 mm      19.8 mm      65.6 mm
Hold buffers inserted in cts        11,844       11,144       4,017
Hold buffers inserted in grt        1,712        3,123        93
Hold cells in front of SI pins      13,085       11,381       287
Cells at global route               74,088       72,166       62,108
Utilization at global route         65.6%        65.0%        62.2%
Setup WNS at SS                     +2.4 ps      +61.5 ps     +59.4 ps
Hold WNS at FF                      +7.2 ps      +7.3 ps      +10.0 ps
Global route wire length            648.0 mm     646.5 mm     694.4 mm
Global route overflow               0            0            0
=================================== ============ ============ ============

Scan link length is the sum of the Manhattan distances between linked flops.
Placement is the same with either stitch: 54,666 cells, 57.9% utilization, setup +184.7 ps at SS with ideal clocks.
Setup and hold at global route are the same with either stitch, and the gain in setup over the baseline comes from the SLVT tree.
With the old stitch, the hold repair in the clock tree stage gave up after 11,144 buffers (``Unable to repair all hold checks within margin``) and left -30.0 ps at FF, so global route had to finish the repair.
With the new stitch, the clock tree stage ends at +7.7 ps, and global route took 3 minutes instead of 17.
The longer scan links add about 48 mm of routed wire, which global route absorbs with no overflow.

About 3,800 of the remaining hold buffers sit on functional paths, in front of register D pins, the SRAM write data and address pins, and the logic that feeds them.
The next reduction in hold buffers has to come from the clock tree or from those paths, not from the chains.

Checks
------

``scripts/check_floorplan.tcl`` passes on the placed and the routed database, with chains of 1,570 and 1,571 flops and every flop on a chain.
``make scan-sim`` passes on the placed database, and the same simulation passes on the netlist of the global route database, hold buffers included.

Not checked
-----------

Detailed route, the final stages and sign-off were not run with the new chains.
Two chain ends lie about 50 um from the south edge (chain 3 ends at 46 um, chain 4 starts at 52 um), because the groups of those strips reach no lower.
The chain ends in the SRAM band lie above the south SRAMs or in the channels between them, as before.
Shift timing at the 10 ns shift period was not checked apart from the flow's own hold repair at the functional period.
