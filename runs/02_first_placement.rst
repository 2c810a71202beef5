First placement
===============

The first run of the flow through placement (commit 20ec0c7, ``make place``, four threads) placed the full design at ``NUM_EXPANDERS`` = 2 with no scan flops yet.
Timing is with ideal clocks, the flow's own constraints (``scan_en`` free), 5% derates and 30 ps setup uncertainty, repaired at SS and FF for setup only.

========================== =================================
Figure                     Value
========================== =================================
Core                       194.83 x 129.87 um, aspect 1.500
Utilization                54.1% at the floorplan, 54.4% placed
Placed cells (no taps)     54,219, no SLVT
Setup WNS at SS            +74.9 ps, TNS 0
Hold WNS at FF             -19.4 ps at SRAM address and data pins, not repaired
========================== =================================

Worst slack by path group at SS, from ``runs/place_timing.txt``:

==================== ========== ==================================================
Group                Slack (ps) Endpoint
==================== ========== ==================================================
Keccak round         376.0      ``g_lane[1].u_expander.g_state[1].lane[6]``
Stall to clock gates 563.7      ``u_writer.g_port[7].u_load_gate.u_icg/ENA``
Credit loop          657.2      ``u_fetch.credits[5]``
Compare and push     327.9      ``g_lane[0].u_sampler.g_entry[13].entry[4]``
SRAM read to output  475.8      ``u_out.out_data[126]``
Input ports          74.9       ``u_sram[3].u_ram/ce_in`` from ``scan_en``
Output ports         238.6      ``status_error``
==================== ========== ==================================================

The worst input path runs from ``scan_en`` to the SRAM chip enables.
It exists only in the flow's constraints, which leave ``scan_en`` free so that shift paths get hold repair, and the sign-off modes hold ``scan_en`` constant.
No RTL path binds, so no RTL change followed.

The layout picture (``runs/place.png``) shows the SRAM rows on the north and south edges of the east band and the expander of lane 0 in the southwest, as planned.
The expander of lane 1 spreads from the west centre into the channel between the SRAM rows, where the plan puts only the reader and output stage.
Timing does not suffer from it at placement, so no placement region was added.
The hold misses at the SRAM pins are left to the repair after the clock tree, where the real clock arrivals are known.
