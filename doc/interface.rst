Arbon-EKD interface
===================

Arbon-EKD takes key descriptors and configuration packets on its command stream, reads the b half of each key limb over an AXI4 read master, regenerates the mask half on chip, and delivers (b, mask) coefficient pairs in the inner-product unit's transposed 32x32 tile order on its output stream.
Everything on this page can be seen at the ports, and a testbench can be written from it alone.

Ports
-----

All ports are synchronous to the rising edge of ``clk``.
Every input is captured by a register, and every output comes straight from a register.

============== ===== ===== ===========================================================
Port           Dir   Width Function
============== ===== ===== ===========================================================
clk            in    1     Clock, 1.0 GHz (1.2 GHz in release 2.0) in functional mode, 100 MHz in scan shift
rst_n          in    1     Synchronous reset, active low
cmd_valid      in    1     Command beat valid
cmd_ready      out   1     Command beat accepted
cmd_data       in    64    Command beat
axi_arvalid    out   1     AXI read address valid
axi_arready    in    1     AXI read address ready
axi_araddr     out   40    Burst byte address
axi_arlen      out   8     Always 15 (16 beats)
axi_arsize     out   3     Always 4 (16 bytes a beat)
axi_arburst    out   2     Always 1 (INCR)
axi_rvalid     in    1     AXI read data valid
axi_rready     out   1     AXI read data ready, high outside reset
axi_rdata      in    128   Read data beat
axi_rresp      in    2     Read response
axi_rlast      in    1     Last beat of a burst (not used)
out_valid      out   1     Output beat valid
out_ready      in    1     Output beat accepted
out_data       out   128   Two b and two mask coefficients
out_tag        out   8     Limb index, last-beat flag and error flag
status_error   out   1     Sticky flag: a refused packet, or an R beat with an error
scan_en        in    1     Scan shift enable, low in functional mode
scan_in        in    8     Scan chain inputs
scan_out       out   8     Scan chain outputs, low until scan insertion
============== ===== ===== ===========================================================

A transfer takes place at a rising edge at which both valid and ready of a stream are high.
The block never drops ``out_valid`` or changes ``out_data`` and ``out_tag`` while a beat waits for ``out_ready``, and never makes ``out_valid`` wait for ``out_ready``.
``cmd_ready`` can be low in any cycle, so the sender must hold a beat until it is taken.

Command packets
---------------

A packet is one or more 64-bit beats.
Bits 63:56 of its first beat hold the opcode, which fixes the packet's length.

====== ============= ======= =============================================
Opcode Packet        Beats   Contents
====== ============= ======= =============================================
0x01   configuration 25      Limb counts and the 48-entry modulus table
0x02   descriptor    5       Base address, level, digit and seed
others unknown       1       Refused
====== ============= ======= =============================================

Configuration packet
~~~~~~~~~~~~~~~~~~~~

==== ======= ===================================================
Beat Bits    Field
==== ======= ===================================================
0    63:56   Opcode 0x01
0    13:8    P, the number of special limbs
0    5:0     Q, the number of ordinary limbs
n    31:0    Modulus of table entry 2n-2 (n = 1 to 24)
n    63:32   Modulus of table entry 2n-1 (n = 1 to 24)
==== ======= ===================================================

Other bits of beat 0 are ignored.
A configuration is refused whole when Q + P is above 48, or when any entry below Q + P holds a modulus below 0xDEDC66D7 (2^31.8 rounded up).
Entries at Q + P and above are loaded as given and never used.

Descriptor packet
~~~~~~~~~~~~~~~~~

==== ======= ===================================================
Beat Bits    Field
==== ======= ===================================================
0    63:56   Opcode 0x02
0    55:48   Digit
0    45:40   Level L
0    39:0    Base byte address of the digit's b polynomial
1    63:0    Seed bits 63:0
2    63:0    Seed bits 127:64
3    63:0    Seed bits 191:128
4    63:0    Seed bits 255:192
==== ======= ===================================================

Bits 47:46 of beat 0 are ignored.
A descriptor is refused when no configuration has been applied since reset, when L is not below Q, or when bits 11:0 of the base address are not zero.

Refusals
~~~~~~~~

A refused packet is taken whole, with all its beats, and changes nothing but ``status_error``, which rises within four cycles after the packet's last beat is taken and stays high until reset.
A refused descriptor produces no output and no AXI request.
The checks of a packet use the configuration that is in force when its first beat is decoded.
Because a configuration is applied before any later packet is decoded, that is always the configuration of the last accepted configuration packet.

Order of commands
~~~~~~~~~~~~~~~~~

Packets take effect in the order in which they arrive.
The block holds two accepted descriptors, the active one and the next, so the next digit follows without a gap.
A descriptor is held until it has been read out of the tile buffers, which is when at most two of its beats are left to transfer.
When both are held, the next descriptor, refused or not, waits in the decoder after its first two beats are taken.
A configuration or unknown packet behind them is taken as usual.

A configuration packet can be taken while descriptors are active.
Its beats are held in a staging table, and ``cmd_ready`` stays low from its last beat until every earlier descriptor has been read out of the tile buffers, and rises within three cycles after that.
The configuration is then applied in one cycle, so no descriptor ever sees a partly loaded table, and every later descriptor uses the new table.
A refused configuration does not wait, so for a last beat taken at edge k the next beat can be taken at edge k + 4.
A refused descriptor takes no slot.

Limbs and output order
----------------------

A configuration sets Q ordinary limbs (table entries 0 to Q-1) and P special limbs (entries Q to Q+P-1).
A descriptor at level L covers the limbs 0, 1, ..., L and then Q, Q+1, ..., Q+P-1, in that order.
The limbs L+1 to Q-1 are dropped, and their b data is never read.

Each limb has 65,536 coefficients, delivered as 64 tiles of 1,024.
Coefficient k of a limb lies in tile k / 1024, at row r = (k mod 1024) / 32 and column c = k mod 32.
A tile is delivered in 512 beats, column by column, and within a column two rows a beat, rows 0 and 1 first.
Beat i of a tile carries column c = i / 16 and rows r = 2 (i mod 16) and r + 1.

======= ===========================================================
Bits    Field of out_data
======= ===========================================================
31:0    b coefficient at (r, c)
63:32   b coefficient at (r + 1, c)
95:64   Mask coefficient at (r, c)
127:96  Mask coefficient at (r + 1, c)
======= ===========================================================

======= ===========================================================
Bits    Field of out_tag
======= ===========================================================
5:0     Limb index, the table entry of the limb
6       Set on the last beat of a tile (beat 511)
7       Set on every beat of a tile whose b data had an error response
======= ===========================================================

Tiles follow in order within a limb, limbs in the order above, and descriptors in the order in which they were accepted.

b data and AXI usage
--------------------

b coefficient k of limb i is the 32-bit little-endian word at byte address base + i x 2^18 + 4k, so the 16-byte beat at base + i x 2^18 + 16m carries coefficients 4m to 4m + 3 of limb i, the first in bits 31:0.
Addresses are computed modulo 2^40.

The block issues INCR bursts of 16 beats of 16 bytes (``axi_arlen`` 15, ``axi_arsize`` 4, ``axi_arburst`` 1), each at a 256-byte aligned address, so no burst crosses a 4 KiB boundary.
Bursts follow the output order: the 16 bursts of a tile in address order, tiles in order, limbs and descriptors as above.
Dropped limbs and refused descriptors issue no burst.
The master uses a single ID, so read data must return in request order.

``axi_rready`` is high in every cycle but those of reset and the two cycles after it.
A burst is requested only when the block has room for all its beats, so no beat is ever refused.
``axi_rlast`` is not checked, and the beats of a tile are counted.
A beat whose ``axi_rresp`` is 2 (SLVERR) or 3 (DECERR) still delivers its data, and sets bit 7 of ``out_tag`` on every beat of its tile.
From release 1.1 such a beat also sets ``status_error`` (section Status).

Mask generation
---------------

The mask of a limb is generated in ``NUM_EXPANDERS`` lanes.
NUM_EXPANDERS is 2.
Lane n supplies the mask coefficients k with k mod NUM_EXPANDERS = n, in increasing order of k.

Each lane runs SHAKE128 (FIPS 202, section 6.2) on a 35-byte message.

========== ================================================
Bytes      Contents
========== ================================================
0 to 31    Seed, byte j holding seed bits 8j+7 to 8j
32         Digit
33         Limb index
34         Lane number n
========== ================================================

The lane reads the SHAKE128 output as a sequence of 32-bit little-endian candidates, candidate j from output bytes 4j to 4j+3.
A candidate is accepted when it is below the limb's modulus, and the lane's m-th accepted candidate is mask coefficient k = n + m x NUM_EXPANDERS.
Candidates after the lane's last coefficient of the limb are discarded.

Throughput and latency
----------------------

With ``out_ready`` held high, a limb takes at most 32,800 cycles from its first output beat to the first output beat of the next limb.
This holds when all 256 R beats of each tile's b data arrive within 480 cycles of the cycle in which the block requests that tile's first burst.
That is 480 ns in releases 1.0 and 1.1 and 400 ns in release 2.0, whose clock runs at 1.2 GHz, so the memory side must deliver 80 ns sooner for the 1.2 GHz grade to keep its rate.
Slower delivery slows the stream and loses nothing.

From the transfer of a tile's last b beat to its first ``out_valid`` the block takes at most 5 cycles when that transfer comes after the last output beat of the tile before it, and 700 cycles or more after both the descriptor's last command beat and the last output beat of the tile two before it, with no beat held by ``out_ready`` in between (the tile's mask is then complete).

``out_ready`` may be held low for any number of cycles.
No beat is lost or repeated.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``.
It must be held low for at least 4 consecutive edges.
A shorter pulse is not supported.

From the first edge at which ``rst_n`` is sampled low, ``cmd_ready``, ``axi_arvalid``, ``axi_rready`` and ``out_valid`` are low.
They stay low until the second edge after the first edge at which ``rst_n`` is sampled high, so the first transfer on any stream can take place at the third edge after reset ends.
``cmd_ready`` rises at that second edge, so a command beat offered from the end of reset is taken at the third edge.
``status_error`` is low from the first edge of reset.
Reset clears every descriptor, the configuration (the block is unconfigured again), every tile buffer and every burst in flight, and the memory side must drop its own outstanding reads when it sees ``rst_n`` low.
Reset also drops a packet of which only some beats were taken, so the sender starts again with a first beat, and a refused packet whose flag has not yet risen leaves it low.
The contents of the modulus table are kept but are unusable until a configuration is applied.
``out_ready`` may be at any level during reset.

Status
------

``status_error`` is set by every refused packet and cleared only by reset.

From release 1.1 on it is also set by every R beat that the block takes with ``axi_rresp`` 2 (SLVERR) or 3 (DECERR).
For a beat taken at edge k, ``status_error`` is set at the latest at edge k + 2, so it reads high at edge k + 3 and after, and it stays high until reset.
Releases 1.1 and 2.0 set it at edge k + 1.
Responses 0 (OKAY) and 1 (EXOKAY) never set it.
A refusal and an error beat in the same cycle set it as either does alone.
Reset takes priority: the flag is low from the first edge at which ``rst_n`` is sampled low, so an error beat taken at that edge or at the edge before it leaves the flag low.
Release 2.0, the 1.2 GHz grade, behaves as release 1.1 in every cycle.
Bit 7 of ``out_tag``, refusals, ordering, throughput and latency in cycles are the same in all releases.

======= ===================================================================
Release ``status_error`` is set by
======= ===================================================================
1.0     Refused packets only. An error response shows only in bit 7 of ``out_tag``, on the beats of its tile.
1.1     Refused packets, and R beats taken with SLVERR or DECERR
2.0     As in release 1.1
======= ===================================================================

Scan
----

``scan_en`` is low in functional mode.
In the RTL, ``scan_in`` is not read and ``scan_out`` is low.

In the layout every flop is a scan flop on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``, of 1,570 or 1,571 flops each in the signed-off layout of run 12 (``runs/12_clean_signoff.rst``).
The integration notes list each chain.
With ``scan_en`` high the clock gates pass every edge and the SRAMs are disabled, so the chains shift at 100 MHz.
Each scan flop passes its inverted state along the chain, so ``scan_out[i]`` shows the bit shifted into ``scan_in[i]`` one chain length later, inverted when the chain length is odd.
The flow records the chain lengths in the layout database, and the scan shift simulation prints them.
