Arbon-EKD integration notes
===========================

Arbon-EKD is a flat hard macro, ``arbon_ekd``, in ASAP7 at 1.0 GHz, with a 1.2 GHz grade (release 2.0).
One instance sits ahead of each key-switch inner-product cluster, with its output stream abutting the inner-product unit on the east, its AXI read master toward the NoC router on the west, and its command stream on the north.
This page tells you how to place, connect, clock and time the block in the top level.
It describes release 1.0 and release 1.1, a functional ECO on release 1.0's final database (``runs/17_release_1_1_eco.rst``), in the layouts of run 25 (commit d1e6e5e, ``runs/25_eco_slew_rounds.rst``), which sign-off passed under the release bars.
They come from the RTL, constraints and flow of the layout that run 12 signed off (``runs/12_clean_signoff.rst``), with the ``clk`` pin drawn one track wide, the supply via landings on M3 drawn taller before routing (run 24) and the timing ECO's slew repair (run 25).
Figures in the sections below that name no run were read on run 12's build, and the paragraph at the end of section Release 1.1 gives the run 25 figures that differ.
What the ports do is specified in the interface description, and how the block is built in the implementation plan.

Release 1.1
-----------

Release 1.1 changes one behaviour at the ports.
``status_error`` now also rises when the block takes an R beat with ``axi_rresp`` SLVERR or DECERR, from the edge after the one at which the beat is taken (the interface description allows two cycles), and stays high until reset, as it does for a refused packet.
If your top level reads ``status_error`` as "a command was refused", read it as "a command was refused or a read returned an error", and use bit 7 of ``out_tag`` to tell which tiles carry bad b data, as before.
Nothing else changes at the ports: ``out_tag`` bit 7, refusals, ordering, throughput and latency are those of release 1.0.

The change was made as an ECO on release 1.0's final database, so the block's outline, pins, pin order, clock tree and placement are those of release 1.0.
Two cells were added beside the gate that sets the status flag (an inverter and an AND-OR gate, in a gap of removed fill cells), and five nets were routed again: the two new nets, the read register's valid and error nets, which each gained a gate input, and the flag's old set term.
Every other net keeps its wires, and no cell of release 1.0 moved.
The LEF and SDC are therefore the same as release 1.0's.
The Liberty models were written again from the new extraction, in which the rerouted wires change the coupling of their neighbours: about 60 port arcs move by up to 0.43 ps, the clock tree's minimum path by 0.012 ps, and the models' area becomes 15,480.5 um2.
Use release 1.1's models with release 1.1's GDS.

``make views-1.1`` builds release 1.1's views into ``build/arbon_ekd_eco/views``, and ``make views-1.0`` builds release 1.0's into ``build/arbon_ekd/views``.
On run 25's layouts, sign-off reads setup +83.6 ps (release 1.0) and +83.5 ps (release 1.1) at SS and hold +8.7 ps at FF in both, the worst slew is 256.4 ps at SS, and ``scripts/check_clock.tcl`` reads 339.0 ps of insertion delay and 52.8 ps of skew at SS in both, because the clock tree's cells and wires are release 1.0's and only the coupling of a few clock wires changed.
The figures of the Liberty models above are run 17's; ``make views-1.0`` and ``make views-1.1`` write each release's models from its own extraction.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of release 1.1: the same function, ports, die, core, pins and pin order, closed with ``clk`` at 833 ps.
It drops into release 1.1's slot without moving anything, but it is a new layout, built from synthesis, so take every view from release 2.0 and none from release 1.1.

- The LEF is identical to release 1.1's, byte for byte (runs 20 and 21), because the outline, the pins and the whole-outline blockage are the same. Sign-off holds the grade's pins, pin order and outline to release 1.0's power-grid database, whose pins equal release 1.1's final ones (``make check-pins``).
- The Liberty models are written at 833 ps from the grade's own extraction, and their arcs differ from release 1.1's. In the grade's third build (run 21) ``out_valid``'s clock-to-output at the table's smallest load is 405.1 ps at SS and 255.6 ps at FF (397.8 and 251.3 ps in run 20), and the models' area is 15,527.9 um2.
- The SDC of the views has the 833 ps clock; the port budgets stay in picoseconds (output stream 350 ps, command 450 ps, AXI 550 ps), so the top's neighbours keep their delays.
- Power in the workload rises with the clock, to 61.3 mW at 833 ps, with each SRAM taken as 3.0 mW; the static drop is 2.04% per rail (run 23).
- The memory side must deliver the 256 R beats of a released b bank within 400 ns instead of 480 ns for the block to keep its full rate.
- The scan chains keep their lengths (1,570 or 1,571 flops), but their order is the grade's own, since it was placed anew; take the chain list from release 2.0's ``arbon_ekd_scan_chains.txt``.

``make views`` builds release 2.0's views into ``build/arbon_ekd_1g2/views``, ``make views-1.1`` release 1.1's into ``build/arbon_ekd_eco/views`` and ``make views-1.0`` release 1.0's into ``build/arbon_ekd/views``.
The sections below were written for releases 1.0 and 1.1; where a figure of release 2.0 differs, run 23 (``runs/23_scan_enable_signoff.rst``) gives it for the grade's fourth layout, and the model figures in the list above come from its third (run 21). Release 2.0 is not signed off yet (hold misses by 4.8 ps at FF from ``scan_in[7]``), so its views are for planning the top, not for sign-off there.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/arbon_ekd_1g2/views`` (release 2.0), ``make views-1.1`` into ``build/arbon_ekd_eco/views`` (release 1.1), and ``make views-1.0`` into ``build/arbon_ekd/views`` (release 1.0).
It runs ``flow/views.tcl`` in OpenROAD once for each corner, SS and then FF, and each run loads only its own corner's Liberty files, so that each timing model carries its own corner's delays.
The SS run also writes the abstract, the netlist and the constraints and copies the GDS and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``arbon_ekd.gds``
     - The whole layout, streamed from the final DEF with the kit's cell layouts. The eight SRAMs are empty ``fakeram_256x64`` cells, because the kit has no layout for them.
   * - ``arbon_ekd.lef``
     - Abstract of class ``BLOCK``, 199.53 x 134.46 um, with 412 signal pins on M4 and M5, the supply pins on M9, and every layer from M1 to M9 blocked over the whole outline.
   * - ``arbon_ekd_ss.lib``
     - Timing model of the functional mode at SS (0.63 V, 100 C), written from the extracted wires.
   * - ``arbon_ekd_ff.lib``
     - The same at FF (0.77 V, 0 C).
   * - ``arbon_ekd.v``
     - Final netlist, without fill, tap and end cells.
   * - ``arbon_ekd.spef``
     - Parasitics of the final layout, from the kit's single set of extraction rules, which serves both corners.
   * - ``arbon_ekd.sdc``
     - Functional-mode constraints as the timer reads them. The budgets refer to an internal register's clock pin, so the file documents the block's own timing and is not meant for the top.
   * - ``arbon_ekd_scan_chains.txt``
     - The scan chains as built, written by ``scripts/write_scan_chains.tcl``. For each chain it gives the ``scan_in`` and ``scan_out`` port, the length, whether the chain inverts, and the flops in shift order, first flop after ``scan_in`` first. Its header names the database that it was traced from.

The models carry the block's area as 15,480.4 um2 (15,480.5 um2 in release 1.1), which is not the outline, so take the size from the LEF.
``VDD`` and ``VSS`` appear in the models as plain input pins of zero capacitance, without ``pg_pin`` groups.
The models hold the functional mode only, with ``scan_en`` held low, so ``scan_en`` has no arc in them (section Reset and scan).

``make signoff`` runs ``scripts/check_views.tcl`` on the views.
It reads the tech and cell LEFs, the block's LEF and each Liberty model in an OpenROAD run of its own, with a top that holds one instance of the block.
It applies the specification's clock and port budgets as described below under Port timing, compares each port's setup and hold slack with the flat block's slack on the same layout and corner, and fails on a difference over a tolerance that it derives and prints (61.0 ps at SS and 41.5 ps at FF on this layout).
It also holds each LEF pin to the edge and layer of its interface.

The SRAM has only a typical Liberty view and no layout in the kit.
Every figure below that passes through an SRAM is therefore an estimate: the power and the IR drop, the SRAM's share of the clock tree load, and any timing path that starts or ends at an SRAM pin.
The port figures are not among them, because every port is registered and no port path reaches an SRAM.

Placement
---------

Outline
~~~~~~~

The die is 199.53 x 134.46 um (26,828.8 um2), with its origin at the lower left corner.
The core is 195.21 x 130.14 um, 2.16 um inside the die on every side.
No cell of the block lies in that margin, and its rails and supply straps stop about 2 um inside the die edge.
The block's tracks follow the kit's ``make_tracks.tcl`` from its own origin.
If yours do too, place the block with its origin on a multiple of 0.432 um in x and 2.16 um in y.
Its pins then sit on your M4 and M5 tracks (0.048 um pitch), its sites and rows on your grid (0.054 and 0.27 um), and the row parity is kept.

Orientation
~~~~~~~~~~~

The clock pin sits on the south edge at the southwest corner, where the cluster's clock spine ends.
Use the orientation that keeps it there, which is ``R0`` alone.

=========== ================== ====================================================
Orientation ``clk`` lands at   Allowed
=========== ================== ====================================================
R0          southwest          Yes
MY          southeast          Only where your spine is mirrored to end at the southeast corner
MX          northwest          Only where your spine is mirrored to end at the northwest corner
R180        northeast          Only where your spine is mirrored to end at the northeast corner
R90, R270                      No: the rows and the pin layers would turn
=========== ================== ====================================================

A mirrored instance also swaps the edges of its interfaces (``MY`` puts the AXI pins on the east and the output stream on the west), so its neighbours must be mirrored with it.

Pins
~~~~

The pins are 0.024 um wide and reach 0.084 um in from the die edge, at a pitch of 0.192 um (every fourth track).
``clk`` is 0.024 x 0.48 um.
Positions are pin centres along the edge, x on the north and south edges and y on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 8 34

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``clk``
     - 1
     - south
     - M5
     - 6.156
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - south
     - M5
     - 14.172 to 15.516
   * - ``rst_n``, ``status_error``, ``scan_out[7]`` to ``scan_out[0]``, ``scan_en``
     - 11
     - south
     - M5
     - 93.276 to 95.196
   * - ``cmd_*``
     - 66
     - north
     - M5
     - 82.716 to 95.196
   * - ``axi_ar*`` and ``axi_r*``, interleaved
     - 186
     - west
     - M4
     - 56.988 to 92.508
   * - ``axi_rresp[0]``, ``axi_rlast`` (read by nothing inside)
     - 2
     - west
     - M4
     - 133.404 and 133.596
   * - ``out_*``
     - 138
     - east
     - M4
     - 54.108 to 80.412

Keep-out
~~~~~~~~

Nothing of yours may enter the outline.
The abstract blocks M1 to M9 over all of it, and the block uses them all: its signals run on M2 to M7 and its supply mesh on M7 to M9.
A net of yours that has to cross the block must go around it.

Outside the outline, leave room for the pins' wires to turn.
Each pin's wire leaves the block straight out on the pin's own layer and must turn onto the crossing layer outside.
If every wire of an edge turns the same way, it needs one track of the crossing layer for each pin, at 0.048 um pitch on M4 and M5, which gives the width of the band below.
Keep other hard macros and routing blockages out of these bands.
Your standard cells may sit in them, because their pins are on M1 and M2, but count the band's M4 and M5 tracks as taken when you set your routing density there.
No placement halo is needed for your cells, since the block keeps its own cells 2.16 um inside its edge.
These widths are derived from the pin counts, and no top-level route has been tried with them.

====== ===== ======= ========================= ==============
Edge   Pins  Layer   Tracks needed to turn     Band (um)
====== ===== ======= ========================= ==============
West   186   M4      186 on M5, 8.9 um         10
East   138   M4      138 on M5, 6.6 um         7
North  66    M5      66 on M4, 3.2 um          4
South  20    M5      20 on M4, 1.0 um          2
====== ===== ======= ========================= ==============

On the east edge the inner-product unit may abut instead, with its pins on M4 at the same heights as the block's ``out_*`` pins, and then no band is needed there.

Supply
~~~~~~

The supply pins are the block's own M9 mesh straps, nine for each net, 1.6 um wide, from y = 2.151 to 132.309 um, at a pitch of 21.6 um for each net (``mesh_pitch`` in ``flow/settings.tcl``, built by ``flow/pdn.tcl``).

====== ========================================================
Net    Strap x (um), left edge, 1.6 um wide
====== ========================================================
VSS    3.36 + 21.6 k, for k = 0 to 8 (3.36 to 176.16)
VDD    5.76 + 21.6 k, for k = 0 to 8 (5.76 to 178.56)
====== ========================================================

Your grid must reach every one of the 18 pin shapes.
Run your vertical M9 straps across the block on exactly the block's straps, 1.6 um wide and of the same net, so set your M9 pitch to 21.6 um for each net and place the block so that its straps fall on yours.
Any strap of yours on M8, or on M9 away from the block's straps, must stop at the block's edge, since the abstract blocks both layers.
The block's sign-off takes each pin shape as an ideal supply along its whole length, so feed each strap at several points along it and count the drop along it in your own share (section Power).

Clock
-----

``clk`` enters at the southwest corner, where the cluster's spine ends, and the tree inside is built from the pin over every register, clock gate and SRAM clock gate.
The clock tree is the same in both modes, and ``scripts/check_clock.tcl`` measured it on the extracted wires of run 12, with the pin driven by a ``BUFx2`` as in the block's constraints and 5% OCV.

============ ================== ================== ============ ==================
Corner       Insertion (latest  Earliest sink (ps) Skew (ps)    Mean arrival (ps)
             sink, ps)
============ ================== ================== ============ ==================
SS           341.9              287.0              54.9         290.9
TT           268.9              223.8              45.1         227.1
FF           230.5              189.7              40.8         193.6
============ ================== ================== ============ ==================

The mean arrival is the sign-off command's mean over every register, and it is the reference of the port budgets.
The clock slew at the register clock pins was at most 49.3 ps at TT, against 60 ps, and the skew among the 396 port registers was 18.0 ps at SS.

The timing models carry the clock as the pin's capacitance and its clock tree path, taken from an ideal edge at the pin and without the OCV derate.
The derated arrivals from an ideal edge, read on the flat block, match them: the latest register sees 313.8 ps at SS (298.9 ps x 1.05) and 219.3 ps at FF.

========== ====================== =============================== ===============================
Model      ``clk`` capacitance    Min clock tree path, rise and   Max clock tree path, rise and
           (fF)                   fall (ps)                       fall (ps)
========== ====================== =============================== ===============================
SS         5.88                   236.4, 254.2                    298.9, 320.8
FF         6.37                   163.6, 168.7                    208.9, 217.7
========== ====================== =============================== ===============================

Port timing
-----------

The specification's budgets are outside delays, counted from the mean clock arrival at the block's registers.
At the top, that reference is the clock at the block's ``clk`` pin plus the block's mean insertion delay.
With the pin driven as in the block's constraints, the mean insertion delay is 290.9 ps at SS and 193.6 ps at FF (table above).
From an ideal edge at the pin, as the models were written, it is 265.0 ps at SS and 183.2 ps at FF.
Every input goes straight to a register and every output comes straight from one, so the models have no arc from port to port.

The models give each constraint against the edge at ``clk``, for the worst pin of each interface.
Setup is at SS and hold at FF, and the clock-to-output times are read at 4 fF, the load of the block's constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 19 19

   * - Interface
     - Budget (ps)
     - Input setup, SS (ps)
     - Input hold, FF (ps)
     - Clock to output, SS, latest (ps)
     - Clock to output, FF, earliest (ps)
   * - Output stream
     - 350
     - -12.9
     - 135.6
     - 428.3
     - 232.7
   * - Command
     - 450
     - -33.3
     - 137.3
     - 472.8
     - 299.5
   * - AXI read address
     - 550
     - -31.3
     - 134.2
     - 418.4
     - 238.2
   * - AXI read data
     - 550
     - -37.4
     - 134.5
     - 400.8
     - 255.5
   * - Reset
     - 500
     - -38.6
     - 113.0
     -
     -
   * - Status
     - 500
     -
     -
     - 479.2
     - 301.7
   * - Scan, in the functional mode
     - 500
     - -4.9
     - 123.2
     - 466.5
     - 244.6

The input capacitance is at most 1.60 fF at SS and 1.74 fF at FF, on ``cmd_valid``.
The AXI fields that never change (``axi_araddr[7:0]``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``) and the two unread inputs have no arc.

The flat block meets every budget with the slacks below, read with OpenSTA on the final database and its SPEF with the block's functional constraints (5% OCV, a ``BUFx2`` on every input, 4 fF on every output).
The output setup of ``status_error`` (250.5 ps) and the output hold of ``out_data[48]`` (34.1 ps) are also the worst port slacks that sign-off reported in run 12.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Input setup, SS (ps)
     - Input hold, FF (ps)
     - Output setup, SS (ps)
     - Output hold, FF (ps)
   * - Output stream
     - 313.6
     - 15.9
     - 453.8
     - 34.1
   * - Command
     - 235.9
     - 14.7
     - 306.5
     - 98.2
   * - AXI read address
     - 134.1
     - 17.0
     - 264.0
     - 39.7
   * - AXI read data
     - 140.8
     - 16.8
     - 282.2
     - 56.9
   * - Reset
     - 188.3
     - 37.8
     -
     -
   * - Status
     -
     -
     - 250.5
     - 101.1
   * - Scan, in the functional mode
     - 155.5
     - 26.9
     - 263.6
     - 45.1

The input hold slacks at FF are the smallest port figures.
They assume that an input changes no earlier than the mean clock arrival at the block's registers, so a top whose launching registers are clocked earlier than that uses up this slack first.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk``, so drive it from a register on the same clock.
The minimum reset length, what every port does through and after reset, and what the memory side must do with its outstanding reads are given in the section Reset of the interface description.

Every flop is a scan flop, in eight chains from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` high selects the shift mode, in which the chains shift at 100 MHz, the clock gates pass every edge and the SRAM chip enables are held low (section Scan of the interface description).
In run 12 the scan shift simulation of the final netlist shifted every chain with no mismatch, over 25,648 SRAM clock edges with no SRAM enabled.

======= ============= ============== ====== =========
Chain   Input         Output         Flops  Inverts
======= ============= ============== ====== =========
0       scan_in[0]    scan_out[0]    1,570  No
1       scan_in[1]    scan_out[1]    1,570  No
2       scan_in[2]    scan_out[2]    1,571  Yes
3       scan_in[3]    scan_out[3]    1,570  No
4       scan_in[4]    scan_out[4]    1,570  No
5       scan_in[5]    scan_out[5]    1,571  Yes
6       scan_in[6]    scan_out[6]    1,570  No
7       scan_in[7]    scan_out[7]    1,571  Yes
======= ============= ============== ====== =========

In the shift mode every port has 4 ns of the 10 ns period outside the block, counted from the mean clock arrival.
``scan_en`` is timed there as data, so that it can fall after the last shift edge and rise before the next one, and reach every scan enable, clock-gate test enable and SRAM enable gate in time.
Sign-off timed that mode on the flat block in run 25 with 3,396.1 ps of setup slack at SS and 8.7 ps of hold slack at FF.
From ``scan_en`` alone, on release 1.1's layout of run 25 (``scripts/report_paths.tcl``, ``runs/paths_shift_ss.txt`` and ``runs/paths_shift_ff.txt``):

=========================== ============== ============== ============== ==============
``scan_en`` to              Setup at SS    Hold at SS     Setup at FF    Hold at FF
=========================== ============== ============== ============== ==============
12,563 scan flop SE pins    +3,449.9 ps    +62.9 ps       +4,459.2 ps    +25.3 ps
261 clock-gate SE pins      +3,396.1 ps    +423.4 ps      +4,424.4 ps    +255.9 ps
8 SRAM ``ce_in`` pins       +4,061.4 ps    +656.3 ps      +4,704.6 ps    +385.7 ps
=========================== ============== ============== ============== ==============

The models do not cover the shift mode, so time the shift paths at the top with the block's netlist and SPEF, or with your own budget for ``scan_en``, ``scan_in`` and ``scan_out`` inside the 4 ns above.

Power
-----

In run 12 the block drew 51.1 mW at TT in the functional mode over the testbench's sustained workload (``test=workload``, 197 us of traffic), 73 mA from the 0.7 V supply of the power run.

============================ ===========
Part                         Power (mW)
============================ ===========
Clock network                11.0
Registers                    7.5
Logic                        12.4
SRAMs (eight)                20.1
Total                        51.1
============================ ===========

Each SRAM is taken at no less than the specification's 2.5 mW at full rate.
Its Liberty view gives about 2.16 mW in the workload, so the sign-off configuration adds 0.36 mW to each instance (``[power]`` in ``signoff/arbon_ekd.toml``).

The specification allows 3% of static IR drop on each rail, and the block and the top share it, because their drops add.
The block's sign-off takes the supply as ideal on its M9 pins.

====== ======================= ================================== ===========================
Rail   Drop in the block       Worst point                        Left for the top (to the
                                                                  block's M9 pins)
====== ======================= ================================== ===========================
VDD    1.44% (10.1 mV)         Clock buffer at (144.3, 32.1) um   1.56% (10.9 mV)
VSS    1.58% (11.1 mV)         Port register at (170.7, 127.4) um 1.42% (9.9 mV)
====== ======================= ================================== ===========================

The power and IR figures rest on the SRAM's typical-only view and its added power, so they are estimates.

Open items and limits
---------------------

- The SRAM has a typical-only Liberty view and no layout in the kit, and the block's simulations use the project's own model of it (``tb/fakeram_256x64.sv``). Figures through the SRAM are estimates (section Views), and you must merge the SRAM's layout into the GDS, where its eight cells are empty.
- The models cover the functional mode at SS and FF. They have no TT view and no shift mode.
- The models' clock tree paths carry no OCV derate. Apply your own, as the block's constraints apply 5%.
- The block is larger than the specification's estimate, with 60,080 placed cells in run 25 against about 50,000 (section Size of the implementation plan), and the outline is sized from the layout as built.
- The hand-off excerpts of release 1.1 in run 25 are ``runs/paths_ss.txt`` and ``runs/paths_ff.txt`` (the stall path and the credit loop, setup at SS and hold at FF) and ``runs/clock_latency.txt`` (clock latency and skew at each corner and mode).
