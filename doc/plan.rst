Arbon-EKD implementation plan
=============================

Arbon-EKD is the evaluation-key decompression and tiling block of a CKKS accelerator.
One instance sits ahead of each key-switch inner-product cluster.
It reads the b half of a key digit over AXI, regenerates the mask half from a 256-bit seed with SHAKE128 and rejection sampling, and delivers (b, mask) coefficient pairs in the inner-product unit's transposed 32x32 tile order, two pairs a cycle.
The block is a flat hard macro, ``arbon_ekd``, in ASAP7 at 1.0 GHz, with eight ``fakeram_256x64`` SRAMs.
The specification estimates about 50,000 placed cells, and the signed-off layout has 60,097 (run 12, section Size).
What the ports and packets do is given in the interface description; this page covers how the block is built.

Targets
-------

========================== ====================================================
Item                       Target
========================== ====================================================
Clock                      ``clk``, 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
Setup and hold uncertainty 30 ps and 8 ps
Scan shift                 100 MHz, full scan, eight chains
Clock entry                South edge at the southwest corner
Insertion delay and skew   At most 350 ps and 80 ps
Port budgets               Output stream 350 ps, command 450 ps, AXI 550 ps,
                           others 500 ps, all ports 4 ns in shift
Outline                    1.5:1 rectangle at 54% starting utilization
Pin edges                  Output east, AXI west, command north, others south
Layers                     Signals M1 to M7, M8 and M9 for power only
Static IR drop             At most 3% on each rail, each SRAM at 2.5 mW
Vt mix                     SLVT on at most 28% of cells
Limb time                  At most 32,800 cycles a limb
Tile latency               At most 5 cycles from the last b beat
========================== ====================================================

Data flow
---------

The command decoder ``ekd_cmd`` parses packets, holds two descriptor slots and a staging copy of the configuration, and applies a configuration once no descriptor is in flight.
The slots are broadcast to every consumer: the fetch controller, the expanders and the reader.
Each consumer keeps its own slot pointer and limb position and walks the same limb list (0 to L, then Q to Q+P-1).
Broadcast values are latched locally when a consumer reaches a new limb, so the broadcast nets end in local registers one cycle after the source changes.

The fetch controller ``ekd_fetch`` issues the 16 bursts of each b tile in order, paced by credits for free b buffer.
A credit stands for one burst of 16 beats, so the 512 beats after reset are 32 credits, each burst takes one, and a freed b bank returns 16.
Its R register feeds the b writer, which places each beat in the b bank that is being filled.

Each mask expander ``ekd_expander`` absorbs one SHAKE128 block for its lane and limb and then runs one Keccak-f[1600] round a cycle.
At the end of each permutation the 1,344-bit rate is copied into a squeeze buffer, from which the lane's sampler ``ekd_sampler`` takes one 64-bit word (two candidates) a cycle.
The sampler compares both candidates with the limb's modulus in one stage and pushes those below it into a 16-entry lane FIFO in the next.
When the lane's quota for the limb has been pushed, the sampler reports the limb done, the expander drops its squeeze buffer and absorbs the next limb's block while the FIFO drains.

The mask writer pops four coefficients a cycle from the lane FIFOs in lane rotation and writes them as two words of one row into the mask bank being filled.
A tile is ready when its b and mask banks are both full.
The reader ``ekd_reader`` reads one b word pair and one mask word pair a cycle in transposed order, and the output stage ``ekd_out`` registers the selected beat and holds it until it is taken.

Tile buffers
------------

Each group (b and mask) has two banks of two SRAMs, and a bank holds one 1,024-coefficient tile.
Word (r, p) holds columns 2p and 2p+1 of row r, and is stored in SRAM (r + p) mod 2 of its bank at address {r[4:0], p[3:1]}.
A row's four coefficients (one AXI beat, or four mask coefficients) are then two words in different SRAMs at one address, and rows r and r+1 of one column are in different SRAMs.

============= ======== ===========================================
SRAM index    Group    Bank and half
============= ======== ===========================================
0, 1          b        Bank 0, halves 0 and 1
2, 3          b        Bank 1, halves 0 and 1
4, 5          mask     Bank 0, halves 0 and 1
6, 7          mask     Bank 1, halves 0 and 1
============= ======== ===========================================

Tile t of the stream uses bank t mod 2 in both groups.
The b group has one tile of slack, so all 256 beats of a freed bank must arrive within 512 - 32 cycles of the bank's release to hold the full rate.
The mask writer fills a tile in about 340 cycles against 512 for reading, which covers the expander's restart at a limb boundary.

Each SRAM has a port register set (address, write data, chip enable, write enable) that is loaded either by a writer or by the reader.
A bank is either written or read, never both.
The SRAM's clock comes through its own clock gate, enabled only for an access that is not frozen, so a frozen read leaves the SRAM output holding its word.
``scan_en`` holds every SRAM chip enable low.

Tile latency
~~~~~~~~~~~~

Counted from the edge at which a tile's last b beat is transferred, with the mask tile complete and the reader idle:

===== ============================================================
Edge  Event
===== ============================================================
0     R register takes the beat
1     Port registers load the last word, and the bank's full flag sets
2     SRAM writes, and the port registers load the reader's first address
3     SRAM reads
4     Output register takes the selected word
===== ============================================================

That is four cycles against a limit of five, and no stage can be added without using the spare cycle.
The read word goes from the SRAM through the select straight into the output register.
At the ports, the mask is complete and the reader idle when the transfer comes after the last output beat of the tile before it, and 700 cycles or more after both the descriptor's last command beat and the last output beat of the tile two before it, with no beat held by ``out_ready`` in between (section Throughput and latency of the interface description).

Output and stall
----------------

``out_ready`` goes only to registers at the east edge: the output register, one skid register and the stall registers.
The output register advances on the raw handshake.
Each stall register samples ``out_valid & ~out_ready``, so it is set after an edge at which a beat was held.
The registered stall freezes, on the next edge, the whole mask path (Keccak state, squeeze buffers, samplers, lane FIFOs, mask writer), the reader, the SRAM reads and the read pipeline.
The skid register takes the one beat that was already moving.
The b writer is not frozen, because it writes only into a bank that the reader does not hold.

A bank is freed, and its b credits returned, when its last word has left the SRAM output for the output or skid register, never while it still sits on the SRAM output.
The reader starts the next ready tile on the cycle after the last read of the current one, so steady state has no idle cycle between tiles.

Clock, reset and scan
---------------------

``clk`` is the only clock.
Register groups that hold state for many cycles (Keccak state, squeeze buffers, lane FIFO entries, modulus table entries and staging, SRAM port data) sit behind ``ekd_clock_gate`` instances, an ``ICGx*`` cell with its test enable on ``scan_en``.
Other enables are turned into clock gates by synthesis.

``rst_n`` is synchronous.
A first reset register samples it, and a replicated second stage gives each unit its own internal reset, two edges deep in all.
The four handshake registers (``cmd_ready``, ``out_valid``, ``axi_arvalid``, ``axi_rready``) clear on ``rst_n`` itself and also on the unit's internal reset, so they are low from the first edge of reset until the internal reset has released.
Data registers such as the Keccak state and the modulus table have no reset.
The minimum reset length is the pipeline depth plus two, four edges.

While a unit's internal reset is asserted, every clock-gate enable in it is forced on, so reset registers behind a gate are cleared even if the stall was set when reset began.
The stall registers themselves are cleared by reset.

Every flop becomes a scan flop in the layout, in eight chains of balanced length on ``scan_in`` and ``scan_out``.
The flow's own constraints leave ``scan_en`` free so that shift paths get hold repair.
Sign-off's functional mode holds it low by case analysis, and its shift mode times it as data, with the mode's 4 ns port budget, into every scan enable, clock-gate test enable and SRAM enable gate.

Size
----

The specification estimates about 50,000 placed cells.
The layout of run 12 (``runs/12_clean_signoff.rst``) has 60,097, 20% more, not counting its 3,941 tap and end cells.
The difference comes from synthesis, and nothing was padded or cut to meet the estimate.

============================= ============ ================== ===============
Unit                          Plan         Trial synthesis    Synthesis of
                              estimate     (run 01)           run 12
============================= ============ ================== ===============
Mask expander (each)          12,000       15,306 and 15,309  15,304 and 15,308
Sampler and lane FIFO (each)  1,200        3,407              3,429
Modulus table                 3,500        7,074              7,092
Command decoder               1,500        5,089              5,155
Fetch controller              2,000        981                982
Writers and port registers    3,000        1,991              1,986
Reader and output stage       2,500        2,498              2,498
SRAM wrappers and top                      53                 53
Total                         39,000       55,130             55,251
============================= ============ ================== ===============

Run 01 is ``runs/01_trial_synthesis.rst``, and the unit counts of run 12 come from its ``synth_units_summary.txt``.
The totals are those of the flattened netlist, a few cells more than the sum of the units.
They include the eight SRAMs, which sign-off leaves out of its count of 55,243 synthesized cells in run 12.
Four units account for the excess:

- Each expander holds 2,974 flops: the 1,600-bit Keccak state, the 1,344-bit squeeze buffer (21 words of 64 bits) and 30 bits of control.
  The round logic takes 6,777 cells, and most of the rest is the load select in front of every state bit, the squeeze buffer's 21-way word select and the inverters that the kit's flops need, because they have only an inverted output.
- The modulus table holds 1,536 flops (48 entries of 32 bits) and has two read ports, one for each sampler, each a 48-way select of 32 bits.
  The ports take about 5,500 cells together.
- The command decoder holds 2,270 flops.
  1,536 of them are the staging table for a whole configuration packet (24 beats of 64 bits), which lets a refused configuration change nothing and lets a configuration wait whole while descriptors are active (DR-11), and 620 are the two descriptor slots.
  The plan's estimate had no staging table.
- Each sampler holds 706 flops, 512 of them the 16-entry lane FIFO, with the selects of a FIFO that takes and gives two entries a cycle.

The fetch controller, the writers and the reader came out about 2,000 cells below their estimates together.
Trial synthesis put a third expander, with its sampler and table port, at about 21,000 more cells, so ``NUM_EXPANDERS`` stays at 2.

From the 55,243 synthesized cells of run 12 to its 60,097 placed cells, the clock tree added 3,197 buffers and hold repair added 2,107 delay cells (1,839 after the tree, 206 after global routing and 62 in the ECO).
The other repair steps, from port buffers to setup repair, removed 450 more cells than they added.

Floorplan
---------

The outline follows from the synthesized area.
In run 12 the floorplan stage found 8,073.5 um2 of standard cells and 5,617.9 um2 in the eight SRAMs (16.72 x 42 um each).
At 54% starting utilization and 1.5:1 that gives a core of 195.21 x 130.14 um, 482 rows of 0.27 um, and rounding to whole rows and sites leaves the starting utilization at 53.9%.
The die adds a 2.16 um margin on every side, 199.53 x 134.46 um.
The first placement (run 02, ``runs/02_first_placement.rst``) had a core of 194.83 x 129.87 um.

The SRAMs occupy the east 100 um of the core, placed by ``flow/floorplan.tcl`` in the order of the index in their instance names.
A bank is a facing pair: the left SRAM mirrored (``MY``, ``FN`` in DEF) and the right one upright (``R0``), so both pin edges face a shared 12 um channel.
A bank is then 45.44 um wide, and two banks with a 9.12 um gap between them fill the 100 um.
The b banks sit in a row flush with the north core edge and the mask banks in a row flush with the south edge, which leaves a channel 46.13 um high between the rows.
Each SRAM has a 1.08 um keep-out for standard cells.

=========== =========== ===================================== ==============================
SRAMs       Group       x (um)                                y (um)
=========== =========== ===================================== ==============================
0 and 1     b bank 0    97.37 to 114.09, 126.09 to 142.81     90.29 to 132.29
2 and 3     b bank 1    151.93 to 168.65, 180.65 to 197.37    90.29 to 132.29
4 and 5     mask bank 0 97.37 to 114.09, 126.09 to 142.81     2.16 to 44.16
6 and 7     mask bank 1 151.93 to 168.65, 180.65 to 197.37    2.16 to 44.16
=========== =========== ===================================== ==============================

Standard cells are placed by timing-driven global placement (``flow/place.tcl``) with no region or fence, so the position of each unit follows from its connections to the pins, to the SRAM ports and to the other units.
The table gives where each unit sits in the layout of run 12, measured on its flops and clock gates, the cells that keep their unit's name after synthesis flattens the design.
The remaining cells (logic, buffers, the clock tree and hold cells) carry no unit name, and the picture ``runs/final.png`` colours them by the unit of their neighbours.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Where it sits
     - Middle 90% of its flops, x and y (um)
     - Centroid (um)
   * - Fetch controller
     - 335
     - West edge, beside the AXI pins
     - 4 to 33, 64 to 107
     - 14, 77
   * - Modulus table
     - 1,536
     - Northwest, along the north edge
     - 18 to 91, 89 to 123
     - 55, 106
   * - Command decoder
     - 2,378
     - Northwest, around the table and down toward the centre
     - 20 to 92, 53 to 127
     - 57, 97
   * - Expander, lane 0
     - 2,974
     - Southwest
     - 8 to 83, 13 to 58
     - 45, 35
   * - Sampler, lane 0
     - 706
     - Between expander 0 and mask bank 0, 42% of it in the gaps of the mask row
     - 84 to 147, 8 to 50
     - 112, 34
   * - Expander, lane 1
     - 2,974
     - Centre, 65% of it in the channel between the SRAM rows
     - 63 to 159, 52 to 88
     - 113, 71
   * - Sampler, lane 1
     - 706
     - East end of the channel, above mask bank 1
     - 160 to 195, 49 to 82
     - 172, 63
   * - Writers
     - 608
     - Port registers in the gaps of both SRAM rows
     - 117 to 177, 23 to 128
     - 151, 76
   * - Reader
     - 55
     - Top of the channel, under the b row
     - 44 to 168, 80 to 91
     - 129, 85
   * - Output stage
     - 281
     - East end of the channel, beside the ``out_*`` pins
     - 171 to 196, 43 to 81
     - 183, 64

The placement follows the data flow.
The R data enters on the west edge, where the fetch controller holds its R register, and crosses the west band once to the port registers of the b banks.
Each of those port registers sits in its own bank's 12 um channel.
Each lane runs from its expander to its sampler and on to the mask port registers, which spread over the three gaps of the mask row.
Lane 0 keeps to the south half of the west band, and lane 1 fills the centre and the channel, where the first floorplan had put only the reader and the output stage.
The west band cannot hold both expanders with the table and the decoder at this size, as run 04 (``runs/04_scan_placement.rst``) first showed.
The reader takes its words from both rows across the channel, and the output stage ends the path at the east edge, beside the output stream's pins.
The decoder and the table fill the northwest, where the command pins enter at the east end of the west band's north edge.

The scripts fix what placement must not choose.
``flow/floorplan.tcl`` places the SRAMs, and the pins of each interface in a range of its own edge, on M4 on the west and east edges and on M5 on the north and south edges, with ``clk`` at the southwest corner.
Every pin, ``clk`` included, is one track wide (0.024 um), because an M4 or M5 shape whose width is an even multiple of the minimum width breaks the kit's rules.
``flow/cts.tcl`` builds the clock tree from that pin and places its leaf buffers.
Everything else is left to the timing-driven placer.
The pin positions and layers are listed in the integration notes.

Timing budgets
--------------

The port budgets are the outside delays of the specification, counted from the mean clock arrival at the registers.
Every port is registered at the block edge, so the time left inside is the period less the outside delay and the setup uncertainty.

=============== ============= ============== ===============================================
Interface       Outside (ps)  Inside (ps)    Inside path
=============== ============= ============== ===============================================
Output stream   350           620            ``out_ready`` to the output, skid and stall registers
Command stream  450           520            ``cmd_valid`` and ``cmd_data`` to the port register
AXI read        550           420            ``axi_arready`` to the AR register, R beat to the R register
Reset, status   500           470            ``rst_n`` to the first reset register and the handshake registers
=============== ============= ============== ===============================================

The longest internal paths are designed to close in one cycle at SS: the Keccak round (about nine gate levels and the load select), the stall net to a few hundred clock-gate enables, the fetch credit loop, the modulus compare and FIFO push, and the SRAM read (218 ps clock to output plus 10% for its typical-only view) through the select into the output register.
Placed timing at SS with 5% OCV and 30 ps setup uncertainty must be within 50 ps of the period before the flow goes past placement.
The port slacks of the signed-off layout are given in the integration notes.

Clock
~~~~~

The clock pin sits at the southwest corner, and the farthest registers and SRAM clock gates lie about 325 um of Manhattan distance away at the northeast corner.
The tree is built from the pin over every register, clock gate and SRAM clock gate, with clock wires estimated on M5 and double spacing on its root nets (21 nets in run 12).
Double width as well left markers on M4 and M5 that the router did not clear.
Its targets at SS are an insertion delay of at most 350 ps and a skew of at most 80 ps.
In run 12 ``scripts/check_clock.tcl`` read 341.9 ps and 54.9 ps at SS in both modes, and the latest sink was a squeeze-buffer flop of lane 1 in the channel, not the northeast corner.

The builder gives the clock gates an H-tree of their own, four buffer levels deep, every gated net a subtree of two or three levels, and the registers without a gate a third tree behind delay buffers that match them to the gated branches.
Each level costs 20 to 32 ps of cell delay against 1 to 13 ps of wire, so the insertion delay follows the number of levels more than the distance.
Run 13 (``runs/13_clock_insertion.rst``) breaks the delay down by segment and gives the changes that were tried, none of which lowered it after routing.
A wider rule on the clock nets would not help at sign-off, whose extraction rules give each layer one resistance per micron whatever the width.

The global router takes a leaf net of the tree (one that drives registers) as a signal net, so it is wired mostly on M2 and M3, whose resistance is several times that of M5.
The builder can leave a leaf buffer at its tree point far from its registers.
In run 08 (``runs/08_scan_order_signoff.rst``) a leaf buffer 33 um from the ten registers of one lane FIFO entry, across an SRAM, gave them 77.1 ps of clock slew at TT against the limit of 60 ps.
The flow therefore moves every leaf buffer that lies more than 20 um from the middle of its sinks to that middle before legalization (``clock_leaf_offset_limit`` in ``flow/settings.tcl``), which puts the long wire on the buffer's input net, a tree net routed on M4 to M7.

The limit was 5 um at first, and that moved too much.
Run 09 moved 734 leaf buffers, and in run 10 (``runs/10_hold_cells_signoff.rst``) the buffers that moved 10 to 15 um spread the root net of a lane clock gate's subtree, whose last stage became 25 ps slower.
The insertion delay at SS rose from 339.5 ps in run 08 to 356.2 ps, over the cap.
At 20 um, run 12 moved 31 leaf buffers, the farthest by 31.9 um, with 341.9 ps of insertion delay and 49.3 ps of clock slew at TT.
The insertion delay keeps only 8 ps of margin, so a change to the tree settings needs it measured again.

Hold
~~~~

The SRAM inputs need 50 ps of hold at every corner (the kit's typical-only view), against about 30 ps of clock to output of the port registers at FF, so most hold repair sits between the port registers and the SRAMs.
Hold is repaired at FF and SS with a margin of 10 ps after the tree, again after global routing, and in the ECO on the extracted wires after detailed routing, using the kit's delay cells (``HB1xp67`` to ``HB4xp67``).
No other repair may use them.
An ``HB4xp67`` gives about twice the delay of a ``BUFx2`` for 1.4 times its area, which halves the number of hold cells.
Run 12 placed 1,839 delay cells after the tree, 206 after global routing and 62 in the ECO, and signed off with 9.0 ps of hold slack at FF.

Timing ECO
~~~~~~~~~~

The ECO (``flow/eco.tcl``) reads the routed block with the route stage's extracted parasitics, repairs setup and hold, and legalizes only the new and resized cells.
Release 1.0 then routes the whole block again from its global routes, and every net gets new wires.
Wires of the same capacitance can come back with more resistance, so ahead of that route the ECO repairs slew 20% and capacitance 15% inside the Liberty limits on the extracted wires.
The Liberty views set no fanout limit.

After each route the ECO extracts the block again, times it at SS and FF and counts the pins over their slew or capacitance limit.
A round that leaves such a pin writes ``6_eco_roundN`` and stops, and the Makefile starts the next round in a new session, up to three.
That round moves the farther half of each slow net's loads behind a buffer, repairs the rest, and routes only the nets that it touched, with the other wires free to move.
Each round runs in its own session because extraction rewrites the wires that it reads, and the database must be saved before it.

Power
-----

Signals use M1 to M7.
Rails on M1 and M2 are strapped on M5 and M6, and a mesh on M7, M8 and M9 at a pitch of 21.6 um carries the supply over the whole block, with the supply pins on M9.
M5 straps over each SRAM reach its M4 supply pins.
Static IR drop must stay within 3% of the supply on each rail.
In the power and IR runs each SRAM counts at least 2.5 mW at full rate, 20 mW for the eight.
Its Liberty view gives less in the workload, so the sign-off configuration adds 0.36 mW to each instance.

In run 12 the workload drew 51.1 mW at TT, 20.1 mW of it in the SRAMs (about 2.16 mW each from the Liberty view and 0.36 mW added), and the static IR drop was 1.44% on VDD and 1.58% on VSS.
These figures rest on the SRAM's typical-only view and are estimates.

Unit interfaces
---------------

Signals are active high unless named otherwise.
``NE`` is ``NUM_EXPANDERS``.
Every unit takes ``clk`` and its own internal reset ``rst``.

Command decoder ``ekd_cmd``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====================== ===============================================
Signal              Dir   Width                  Function
=================== ===== ====================== ===============================================
rst_n               in    1                      Raw reset for ``cmd_ready`` and ``status_error``
cmd_*               port                         Command stream
status_error        out   1                      Sticky refusal flag
slot_valid          out   [1:0]                  Slot holds an accepted descriptor
slot_base           out   [1:0][39:0]            Base address
slot_level          out   [1:0][5:0]             Level L
slot_digit          out   [1:0][7:0]             Digit
slot_seed           out   [1:0][255:0]           Seed
slot_release        in    1                      Oldest slot is done (pulse from the reader)
ordinary_limbs      out   [5:0]                  Q in force
special_limbs       out   [5:0]                  P in force
table_load          out   1                      Copy the staging moduli into the table (pulse)
table_moduli        out   [47:0][31:0]           Staging moduli
=================== ===== ====================== ===============================================

Slots are filled in order 0, 1, 0, ... and released in the same order.
A slot is released as its descriptor's last word leaves the SRAM output for the output or skid register.
``cmd_ready`` follows the fill of the decoder's two-entry input queue, not the slots, so with both slots full a descriptor's first two beats are taken and its header then waits at the head of the queue (``first_waits``) until a slot is released.
A configuration or unknown packet that arrives while both slots are full is taken whole, the configuration into the staging table.
Every consumer starts at slot 0 after reset and steps to the other slot after a slot's last limb.
A consumer can never reach a slot that still holds an older descriptor, because each descriptor has at least one limb of 64 tiles and no consumer runs more than two tiles and one FIFO ahead of the reader.

Limb walk
~~~~~~~~~

``ekd_pkg`` gives the limb walk as functions of (limb, L, Q, P): the first limb is 0, the next after L is Q, and the last is Q + P - 1, or L when P is 0.

Fetch controller ``ekd_fetch``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====================== ===============================================
Signal              Dir   Width                  Function
=================== ===== ====================== ===============================================
rst_n               in    1                      Raw reset for ``axi_arvalid`` and ``axi_rready``
axi_*               port                         AXI read master
slot_*              in                           Slot broadcast (valid, base, level)
ordinary_limbs      in    [5:0]                  Q
special_limbs       in    [5:0]                  P
credit_return       in    1                      A b bank was freed: 256 beats of credit
beat_valid          out   1                      R register holds a beat
beat_data           out   [127:0]                Its data
beat_error          out   1                      Its response was SLVERR or DECERR
=================== ===== ====================== ===============================================

A burst is issued when at least one credit is left and the two-entry AR queue is not full, and the credit count is updated in the same cycle.
The AR output register loads from the queue on the handshake alone.

Mask expander ``ekd_expander``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameters ``LANE`` and ``NUM_EXPANDERS``.

=================== ===== ====================== ===============================================
Signal              Dir   Width                  Function
=================== ===== ====================== ===============================================
freeze              in    1                      Stall from the output stage
scan_en             in    1                      Clock-gate test enable
slot_*              in                           Slot broadcast (valid, seed, digit, level)
ordinary_limbs      in    [5:0]                  Q
special_limbs       in    [5:0]                  P
limb_index          out   [5:0]                  Limb being generated, held for the limb
limb_start          out   1                      First cycle of a new limb (pulse)
candidate_valid     out   1                      Squeeze buffer holds a word
candidate_data      out   [63:0]                 Two candidates, the earlier in bits 31:0
candidate_take      in    1                      Sampler takes the word
limb_done           in    1                      Quota met: drop the buffer and go on
=================== ===== ====================== ===============================================

Sampler ``ekd_sampler``
~~~~~~~~~~~~~~~~~~~~~~~

Parameter ``QUOTA``, the lane's coefficients a limb.

=================== ===== ====================== ===============================================
Signal              Dir   Width                  Function
=================== ===== ====================== ===============================================
freeze, scan_en     in    1                      As above
candidate_*         both                         From the expander
limb_start          in    1                      Latch the modulus, clear the count
modulus             in    [31:0]                 Table entry of ``limb_index``
limb_done           out   1                      Quota pushed, held until ``limb_start``
fifo_count          out   [4:0]                  Entries in the lane FIFO
fifo_head           out   [1:0][31:0]            Oldest entry in [0], next in [1]
pop_count           in    [1:0]                  Entries taken by the mask writer
=================== ===== ====================== ===============================================

The sampler takes a word only when the FIFO can hold every candidate already in its compare and push stages plus two more.

Modulus table ``ekd_modulus_table``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameter ``READ_PORTS`` (NE).
It loads all 48 entries from ``table_moduli`` on ``table_load`` and has one combinational read port (``read_index``, ``read_modulus``) for each sampler.

Writers ``ekd_writer``
~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====================== ===============================================
Signal              Dir   Width                  Function
=================== ===== ====================== ===============================================
freeze, scan_en     in    1                      As above
beat_*              in                           From the fetch R register
fifo_*              in                           Count and head of each lane FIFO
pop_count           out   [NE-1:0][1:0]           To each sampler
read_enable         in    1                      Reader's read this cycle
read_bank           in    1                      Bank read in both groups
read_row            in    [4:0]                  Even row r; rows r and r+1 are read
read_column         in    [4:0]                  Column c
bank_release        in    1                      The reader freed ``release_bank`` (pulse)
release_bank        in    1
b_full, mask_full   out   [1:0]                  Bank holds a whole tile
b_error             out   [1:0]                  Bank's b data had an error response
sram_clock_enable   out   [7:0]                  To each SRAM's clock gate
sram_chip_enable    out   [7:0]
sram_write_enable   out   [7:0]
sram_address        out   [7:0][7:0]
sram_write_data     out   [7:0][63:0]
=================== ===== ====================== ===============================================

Reader ``ekd_reader``
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====================== ===============================================
Signal              Dir   Width                  Function
=================== ===== ====================== ===============================================
freeze              in    1                      As above
slot_*              in                           Slot broadcast (valid, level), for the limb walk
ordinary_limbs      in    [5:0]                  Q
special_limbs       in    [5:0]                  P
b_full, mask_full   in    [1:0]                  Bank state
b_error             in    [1:0]                  Bank's error flag
read_*              out                          Read request to the port registers
bank_release        out   1                      Bank freed (pulse)
release_bank        out   1                      Which bank
credit_return       out   1                      Same as ``bank_release``, to the fetch controller
slot_release        out   1                      Last tile of a descriptor left the SRAMs (pulse)
sram_read_data      in    [7:0][63:0]            SRAM outputs
beat_valid          out   1                      Selected beat is on ``beat_data``
beat_data           out   [127:0]                Selected beat
beat_tag            out   [7:0]                  Its tag
=================== ===== ====================== ===============================================

``beat_valid`` means that the word on the SRAM outputs is new and has not yet been taken, and it is held while frozen.

Output stage ``ekd_out``
~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====================== ===============================================
Signal              Dir   Width                  Function
=================== ===== ====================== ===============================================
rst_n               in    1                      Raw reset for ``out_valid``
beat_*              in                           From the reader
out_*               port                         Output stream
freeze              out   [FREEZE_COPIES-1:0]    Stall copies, one register each
=================== ===== ====================== ===============================================

A beat moves in from the reader at an edge where ``beat_valid`` is high and the stage's own stall copy is clear.
The output register takes the incoming beat when it is empty or its beat is taken, unless the skid register is full, in which case it takes the skid's beat.
The skid register takes the incoming beat when the output register keeps its own.

Wrappers
~~~~~~~~

``ekd_sram`` wraps one ``fakeram_256x64`` with its clock gate: ``clk``, ``clock_enable``, ``scan_en``, ``chip_enable``, ``write_enable``, ``address[7:0]``, ``write_data[63:0]`` and ``read_data[63:0]``.
``ekd_clock_gate`` wraps one ``ICGx*`` cell: ``clk``, ``enable``, ``test_enable`` and ``gated_clk``.
The stock simulation model of ``fakeram_256x64`` ORs each write into the old word, so simulations use the project's own model in ``tb/fakeram_256x64.sv``.

Hand-off views
--------------

``make views`` writes the views for chip integration (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) into ``build/arbon_ekd/views`` from the final database.
The integration notes list what each file holds and how to use it at the top level.

Each timing model is written in a session that holds its own corner alone, because with both corners loaded the fast model would take the slow clock-to-output times and hide hold misses at the top level.
In run 12 the clock-to-output of ``out_valid`` at the smallest load reads 420.9 ps in the SS model and 263.7 ps in the FF model.
The models are written without the driving cell of the block's constraints, which would otherwise count in every arc.

1.2 GHz grade (release 2.0)
---------------------------

Release 2.0 is a faster speed grade of release 1.1: the same function, ports, die, core, rows, pins and pin order, closed with ``clk`` at 833 ps (1.2 GHz) instead of 1,000 ps.
The top level swaps the macro without moving anything.
Every other target of the specification stands, and the grade's limits come from the same locked limits file, which bounds the period from above.

Derived figures
~~~~~~~~~~~~~~~

The port budgets stay in picoseconds, because the neighbouring blocks' delays do not shrink with this block's clock.
What is left inside the block, from the mean clock arrival and before the 30 ps setup uncertainty, shrinks by 167 ps on every port.

================== ============ ================= =================
Interface          Outside      Inside at 1.0 GHz Inside at 1.2 GHz
================== ============ ================= =================
Output stream      350 ps       650 ps            483 ps
Command stream     450 ps       550 ps            383 ps
AXI                550 ps       450 ps            283 ps
Reset, status      500 ps       500 ps            333 ps
================== ============ ================= =================

The specification's 2.5 mW for each SRAM is at full rate at 1.0 GHz.
At the same energy per access it is 3.0 mW at 1.2 GHz.
The SRAM's Liberty power in the workload was 2.15 to 2.17 mW at 1,000 ps (run 18), which scales to about 2.58 to 2.60 mW at 833 ps, so the grade's sign-off adds 0.45 mW to each SRAM and counts each at 3.03 mW or more.

The core stays at release 1.1's 195.21 x 130.14 um (25,404.6 um2).
Synthesis at 833 ps gives about the same netlist as at 1,000 ps, 8,074.6 um2 of cells against 8,073.5 um2, so the starting utilization stays at 53.9%.
Release 1.1 ended at 61.8% after the clock tree, hold cells and repair; the grade is expected to end between 62% and 65%, since timing repair at the shorter period resizes and buffers more.
The clock insertion delay does not depend on the period, so the grade was planned with the same 8 ps of margin under its 350 ps cap as release 1.1 and the same tree settings.
The first build missed the cap by 14.3 ps, for a reason of placement rather than period, and the tree stage gained one step for the grade (see Clock tree below).

Failing paths of release 1.1 at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's final database was timed at SS with its sign-off SPEF and the functional constraints at 833 ps, nothing else changed, by ``scripts/classify_paths.tcl`` in a session of its own.
It has 121 failing endpoints, a worst slack of -84.7 ps and a total of -2,346.1 ps.
Each endpoint's worst path is sorted by its start and end (port, clock-gate enable, SRAM arc, or register in its unit), and the table gives the cells on the path and the distance that it travels.

================== ===================== ======== ======= ========== ===== ========
Class              From, to              Endpoint Worst   Total      Cells Travel
                                         s        (ps)    (ps)             (um)
================== ===================== ======== ======= ========== ===== ========
Clock-gate enable  Command decoder       14       -84.7   -856.1     10    135
                   (staging table)
Clock-gate enable  Command decoder       10       -77.9   -533.7     10    141
                   (8 slot seed gates,
                   2 slot header
                   gates)
AXI input port     ``axi_rdata``,        90       -32.9   -858.0     6     32
                   ``axi_rresp``,
                   ``axi_arready`` to
                   the fetch controller
Scan input in      ``scan_in[6]`` to     1        -11.5   -11.5      2     146
functional mode    the first flop of
                   its chain
Between units      Expander to sampler   5        -29.2   -56.1      8     211
Between units      Sampler to writer     1        -30.6   -30.6      9     179
================== ===================== ======== ======= ========== ===== ========

No path through an SRAM arc fails, and no path inside a unit fails.
Only 283 endpoints lie under +60 ps: the Keccak rounds, the modulus compare, the stall and the credit loop all keep more than 60 ps at 833 ps.

Causes and fixes
~~~~~~~~~~~~~~~~

Clock-gate enables.
A clock gate is clocked about 138 ps ahead of the registers (187 ps against 325 ps at SS), because the registers behind it sit a gate and a buffer level further down the tree.
The command decoder's staging and seed enables start at the input queue's read pointer, go through the 64-bit head select, the opcode compare, ``first_waits`` and ``advance``, and reach the gate's enable after 10 cells.
Inside a packet the parser is never idle, so no header waits and ``advance`` equals ``head_valid``.
The grade's RTL patch (``grade/rtl.patch``) writes the staging and seed enables with ``head_valid``, which takes the head select and opcode decode off them and leaves a few gates from the queue count and the beat index.
It also writes the configuration header's latch enable with ``head_valid``, since a configuration opcode never waits; that enable keeps its opcode compare and only loses ``first_waits``, and its gate was not failing (+17.0 ps).
This is the one change that only the RTL can make; it adds no register and no cycle, and ``make grade-rtl-proof`` proves the patched decoder equal to release 1.1's.
The two slot header gates (-21 ps) still take the opcode and the descriptor check, which are part of their function, and are left to synthesis and repair at 833 ps.

AXI input ports.
The inputs lose exactly 167 ps.
On ``axi_rdata`` two hold cells of 81 to 84 ps each sit ahead of every input register, put there by hold repair at 1,000 ps, where setup had room; at FF the same paths keep 17 to 55 ps of hold slack.
``axi_arready`` goes through five levels of queue-count logic.
The grade repairs setup at 833 ps from placement onward, so hold repair can no longer buy hold with setup on these paths, and setup repair can resize the queue-count logic, with SLVT where it helps.
The clocks check keeps the port registers within 5% of the period (41.7 ps) of the mean arrival, so no useful skew beyond that is planned.

Scan input in functional mode.
Each chain's first flop lies up to 146 um from its south pin, and the wire between them is timed against the 500 ps budget in the functional mode.
Setup repair at 833 ps buffers it.

Between units.
The expander's word index drives the squeeze-buffer select through flops of the smallest size and across 211 um to the sampler, and the sampler's read pointer drives the writer's data select across 179 um.
Both kept slack at 1,000 ps and were not repaired; at 833 ps setup repair sizes and buffers them.

Settings of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/grade_1g2.tcl`` holds the grade's settings, which replace the flow's when ``FLOW_GRADE`` names it, and ``make grade-*`` runs each stage of the flow with them in ``build/arbon_ekd_1g2``.

- Synthesis targets 833 ps, from release 1.1's RTL with ``grade/rtl.patch``.
- The floorplan takes release 1.1's core instead of sizing one from the netlist, and places the SRAMs and pins by the same script, which gives the same pins.
- Setup is repaired with 20 ps of margin at placement, after the clock tree and at global routing, because release 1.0's worst path lost 17 ps between the tree and global routing.
- Repair may use SLVT cells; the grade plans an SLVT share under 15% against the limit of 28%.
- The timing ECO after routing repairs what extraction shows and routes only the nets it touched, with the other nets free to move, on the routed database. A whole-block reroute is a fallback, which the log names.
- Before that route, the split ends that an untouched net has on its own pin shapes get the 1 nm extension of the frozen route, because run 20's incremental route stopped on such a net with DRT-1231. If a pin still has no access point, the net of that pin loses its wire and the route starts again, up to three times, before the fallback.

The build added three steps to the grade's ECO, each from a report of run 19 (``runs/19_grade_1g2.rst``): the delay cells on port inputs short of setup are set to the HB cell that best balances their setup and hold, before and after hold repair; a net that the extracted wires leave over its slew limit has its farther loads moved behind a buffer; and a scan chain whose first or last flop, a port register in the functional mode, lies more than 25 ps from the mean clock arrival gets the nearest flop inside that window at that end.

Clock tree
~~~~~~~~~~

The tree builder moves each clock gate and puts the root buffer of the gate's subtree among the subtree's loads.
On the first build, legalization then left the gates of lane 0's sampler FIFO entries 14, 8 and 9 on one side of mask bank 0's second SRAM and their roots on the other, 20 um apart.
Each gate drove 15.5 fF at 89.5 ps of slew, and the 96 flops behind them were the only sinks later than 325 ps before derating (347.0 ps, or 364.3 ps with the 5% late derate, run 19).
Every other sink arrived by 325 ps, which is 341.3 ps derated.

The grade sets ``clock_gate_root_offset_limit`` to 2 um.
After the tree buffers are legalized, the tree stage moves each subtree root that lies farther than that from its gate to the gate's side that faces the root's loads, and legalizes again.
On the grade's placement this moved 34 roots, and at the end of the tree stage no root lies more than 3.5 um from its gate, centre to centre (entry 14's lay 20.4 um away without the step).
The default leaves the setting empty, so releases 1.0 and 1.1 are built as before.

The release run's build with this step (run 20) brought those entries to 340.2 ps or less, and showed a second cause behind them.
The leaf buffers of the writer's load gates lay 19.6 to 22 um from the middle of their loads, just inside the flow's 20 um leaf limit, and 20 um outside their flops' box, so port 4's nine flops saw 95.3 ps of clock slew and 356.0 ps of insertion at SS.
The grade therefore moves every leaf buffer more than 15 um from the middle of its loads (``clock_leaf_offset_limit``), which at the tree stage leaves no leaf more than 12.1 um outside its flops' box.
Run 13 found that moving leaves of 5 to 15 um spreads the nets above them and costs insertion delay, so the limit stays above that range.
A leaf's loads that lie more than 40 um from it get a copy of the leaf buffer on the leaf's own input net (``clock_leaf_sink_limit``), so that they keep their level of the tree; on the grade's placement this is one leaf, with two flops more than 40 um away (the farther at 57 um).
Both steps were judged at global routing only (``runs/20_release_run.rst``).

The tree builder also adds dummy loads (inverters and buffers whose outputs drive nothing) to balance its branches, and it places them beside the leaf buffer as it stood then.
They stay there when the leaf buffer moves to its flops, so after the leaf moves 61 of them lay 10 to 53 um from their leaf.
Each one pulled its leaf's move back toward the old place and added a wire to the leaf net, and one of them was the second far load of the leaf copy above, which then sat halfway between the flop and the dummy at 91 ps of clock slew with global-route parasitics.
The grade sets ``clock_dummy_loads_at_leaf``, which leaves the dummies out of the leaf moves and the far-load test and then places every dummy beside its leaf buffer before legalization (1,257 on the grade's placement).
At global routing this took the slowest flop clock pin from 93.3 ps to 48.4 ps, with global-route parasitics at SS, while the latest arrival moved from 389.5 ps to 395.2 ps, behind a gated subtree root net in lane 1's expander that global routing gave 41 fF instead of 27 fF (``runs/21_grade_dummy_loads.rst``).

The third build (run 21) met the slew limit (43.6 ps at TT) and passed sign-off, but its insertion delay is 359.7 ps at SS.
The latest sinks are lane 1's Keccak state flops behind that root net, whose stage to the farthest buffer takes 73.4 ps at SS.
The gated subtrees hang two buffer levels below a gate that sits on a leaf of the main tree, so they are the last sinks wherever the gated flops spread widely, as lane 1's expander state does across about 100 um.
Splitting wide subtree roots in two moves their wire onto the ``ICGx2`` gate and was 34 ps worse at global routing, so the grade keeps one root per gate.
The grade instead routes its clock nets on M6 and M7 (``clock_layers``), whose wider wires have less resistance than the M4 and M5 wires that the tree's nets took.
On run 21's placement this moved the latest clock pin from 395.2 to 377.5 ps with global-route parasitics, with no overflow, which at the 35 to 47 ps by which runs 20 and 21 read lower after detailed routing is about 331 to 342 ps.
The setting has not yet been built through detailed routing.

Release run schedule
~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds releases 1.0, 1.1 and 2.0 from an empty build folder and signs off all three.
It runs up to three jobs side by side (``SIGNOFF_JOBS``): release 1.0's flow, the grade's flow, and then release 1.1's ECO and the sign-offs as their inputs appear.
Detailed routing and the ECO stages take 27 to 33 GB each of the machine's 48, so they take turns under one lock (``build/heavy.lock``).
Each layout stage runs at its pinned thread count (twelve for every release, since the routes repeat exactly only at a fixed count), and each sign-off run gets four threads.
The grade's pins and outline are compared with release 1.0's power-grid database, which holds the same pins as release 1.1's final one, so the grade never waits for release 1.0's route.

The locked stages set the length.
From run 18 and run 19 at twelve threads they take about 32 minutes (release 1.0's route), 33 (its ECO, which routes the whole block again), 20 (release 1.1's ECO), 30 (the grade's route) and 20 (the grade's ECO), 135 minutes in all, and the first of them can start about 25 minutes in, when release 1.0 reaches global routing.
The last sign-off and its scripts take about 40 minutes more, so the run is estimated at about three and a half hours.

On the machine of run 20, which routed about 1.7 times slower, the locked stages took 55 minutes (release 1.0's route), 51 (the grade's route), 53 (release 1.0's ECO) and 72 (the grade's ECO, with its fallback reroute), and each sign-off with its scripts took 74 to 85 minutes beside them.
Release 1.1's ECO, the last locked stage, was ended there by the machine's memory limit (31.8 GB resident) while the grade's sign-off ran beside it, so the lock alone did not keep the run inside the machine's memory.
