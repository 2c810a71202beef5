Trial synthesis and the expander count
======================================

The first synthesis of the full RTL at ``NUM_EXPANDERS`` = 2 (commit 911d10c, ``make synth``, Yosys 0.69, SS Liberty, LVT and SLVT allowed) mapped to 55,130 cells, 12,563 of them flip-flops and 261 clock gates, with 13,575 um2 of cell and SRAM area.

============================ ======= ==================
Unit                         Cells   Plan estimate
============================ ======= ==================
Expander (each, with round)  15,306  12,000
Sampler and lane FIFO (each) 3,407   1,200
Modulus table (two ports)    7,074   3,500
Command decoder              5,089   1,500
Fetch controller             981     2,000
Writers and port registers   1,991   3,000
Reader                       1,759   2,500 (with output)
Output stage                 739
SRAM wrappers                32      
Top (reset pipeline)         21
Total                        55,130  39,000
============================ ======= ==================

The units came out larger than the plan's estimates.
The command decoder holds the staging copy of the modulus table (1,536 flip-flops) so that a refused configuration changes nothing, and the modulus table has a 48-way read mux of 32 bits for each sampler.

A third expander would add one expander, one sampler and one table read port, about 21,000 cells, and give about 76,000 synthesized cells.
Placement adds taps, buffers and repair on top of the synthesized count, so two expanders come nearest the 50,000 placed cells of the specification, and ``NUM_EXPANDERS`` stays at 2.
The mask definition depends on this number, so it is now fixed with the key format.
