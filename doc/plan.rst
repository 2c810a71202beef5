Arbon-EKD implementation plan
=============================

Arbon-EKD is the evaluation-key decompression and tiling block of a CKKS accelerator.
One instance sits ahead of each key-switch inner-product cluster.
It reads the b half of a key digit over AXI, regenerates the mask half from a 256-bit seed with SHAKE128 and rejection sampling, and delivers (b, mask) coefficient pairs in the inner-product unit's transposed 32x32 tile order, two pairs a cycle.
The block is a flat hard macro, ``arbon_ekd``, in ASAP7 at 1.0 GHz, with about 50,000 placed cells and eight ``fakeram_256x64`` SRAMs.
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

The fetch controller ``ekd_fetch`` issues the 16 bursts of each b tile in order, paced by credits counted in beats of free b buffer (512 after reset, 16 taken by each burst, 256 returned when a b bank is freed).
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

Output and stall
----------------

``out_ready`` goes only to registers at the east edge: the output register, one skid register and the stall registers.
The output register advances on the raw handshake.
Each stall register samples ``out_valid & ~out_ready``, so it is set after an edge at which a beat was held.
The registered stall freezes, on the next edge, the whole mask path (Keccak state, squeeze buffers, samplers, lane FIFOs, mask writer), the reader, the SRAM reads and the read pipeline.
The skid register takes the one beat that was already moving.
The b writer is not frozen, because it writes only into a bank that the reader does not hold.

A bank is freed, and its 256 b credits returned, when its last word has left the SRAM output for the output or skid register, never while it still sits on the SRAM output.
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
The flow's own constraints leave ``scan_en`` free so that shift paths get hold repair; the sign-off modes fix it by case analysis.

Floorplan
---------

The outline follows from the synthesized area.
Trial synthesis gives 13,575 um2 of cells and SRAMs, of which the eight SRAMs take 5,618 um2 (16.72 x 42 um each).
At 54% starting utilization the core needs 25,140 um2, which at 1.5:1 gives a core of about 195 x 130 um inside a die about 2 um larger on each side.

================================ =========================================================
Region                           Contents
================================ =========================================================
East 100 um, along the north     b banks 0 and 1 (SRAMs 0 to 3), flush with the north edge
East 100 um, along the south     Mask banks 0 and 1 (SRAMs 4 to 7), flush with the south edge
Channel between the SRAM rows    Reader and output stage, ending at the east edge (about 46 um high)
West 95 um                       Expanders and samplers, fetch controller at the west edge,
                                 command decoder and modulus table toward the north edge
================================ =========================================================

A bank is a facing pair of SRAMs: the left one mirrored and the right one upright, so both pin edges face a shared 12 um channel that holds the bank's port registers.
A bank is then 45.4 um wide, and two banks and the gap between them fill the east 100 um.
Each SRAM has a 1.08 um keep-out for standard cells.

Pins follow the data flow: ``out_*`` on the east edge and ``axi_*`` on the west edge on M4, ``cmd_*`` on the north edge and the clock, reset, status and scan pins on the south edge on M5, with ``clk`` at the southwest corner.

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

Clock
~~~~~

The clock pin sits at the southwest corner, and the farthest registers and SRAM clock gates lie about 325 um of Manhattan distance away at the northeast corner.
The tree is built from the pin over every register, clock gate and SRAM clock gate, with clock wires estimated on M5 and double width and spacing on its root nets.
Its targets at SS are an insertion delay of at most 350 ps and a skew of at most 80 ps.

The global router takes a leaf net of the tree (one that drives registers) as a signal net, so it is wired mostly on M2 and M3, whose resistance is several times that of M5.
The builder can leave a leaf buffer at its tree point 30 um from its registers, across an SRAM, and the ten registers of one lane FIFO entry then saw 77 ps of clock slew at TT against the limit of 60 ps.
The flow therefore moves every leaf buffer that lies more than 5 um from the middle of its sinks to that middle before legalization, which puts the long wire on the buffer's input net, a tree net routed on M4 to M7.

Hold
~~~~

The SRAM inputs need 50 ps of hold at every corner, against about 30 ps of clock to output of the port registers at FF, so most hold repair sits between the port registers and the SRAMs.
Hold is repaired at FF and SS after the tree and again after global routing, with a margin of 10 ps, using the kit's delay cells (``HB1xp67`` to ``HB4xp67``).
No other repair may use them.
An ``HB4xp67`` gives about twice the delay of a ``BUFx2`` for 1.4 times its area, which halves the number of hold cells.

Power
-----

Signals use M1 to M7.
Rails on M1 and M2 are strapped on M5 and M6, and a mesh on M8 and M9 carries the supply over the whole block, with the supply pins on M9.
M5 straps over each SRAM reach its M4 supply pins.
Static IR drop must stay within 3% of the supply on each rail.
In the power and IR runs each SRAM counts at least 2.5 mW at full rate, 20 mW for the eight.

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

A burst is issued when the credit count covers 16 beats and the two-entry AR queue is not full, and the credit count is updated in the same cycle.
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

``make views`` writes the views for chip integration into ``build/arbon_ekd/views`` from the final database.

=========================== ===============================================================
File                        Contents
=========================== ===============================================================
``arbon_ekd.gds``           Layout, streamed with the platform's layer map, cells as instances
``arbon_ekd.lef``           Abstract with pins on M4 and M5 and the occupied layers blocked
``arbon_ekd_ss.lib``        Timing model at SS, 0.63 V, 100 C, from the extracted wires
``arbon_ekd_ff.lib``        Timing model at FF, from the extracted wires
``arbon_ekd.v``             Final netlist without fill, tap and end cells
``arbon_ekd.spef``          Extracted parasitics of the final layout
``arbon_ekd.sdc``           Functional-mode constraints as the timer reads them
=========================== ===============================================================

Each timing model is written in a session that holds its own corner alone, because with both corners loaded the fast model would take the slow clock-to-output times and hide hold misses at the top level.
The models are written without the driving cell of the block's constraints, which would otherwise count in every arc.
Note that the SRAM's Liberty view is typical-only, so timing through the SRAM in both models is an estimate.
