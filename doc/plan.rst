rhubarb-svb implementation plan
===============================

rhubarb-svb is the speculative-decode verification engine of an LLM serving
accelerator. It runs one weight stream past the hidden vectors of every node
of a draft token tree at once, and from the LM head results it finds which
draft tokens the target model accepts. It is closed on ASAP7 at 943 ps
(``core_clk``, 1.06 GHz) at the SS corner (0.63 V, 100 C), as a top level
``svb`` with eight instances of one hardened tile ``svb_tile``.

What you see at the ports is in the interface guide. This page gives how the
block is built: the units, the pipeline, the tile boundary, clocks and
resets, the floorplan and the main sizes.

Sizes
-----

``TILE_ROWS`` is 2, so the tree has ``NODES`` = 16 nodes in eight tiles. Each
tile holds two node rows of 16 INT8 lanes. A bank word is one chunk of both rows
(2 x 16 x 8 = 256 bits), and a bank holds 256 chunks, so one
``fakeram7_256x256`` serves each tile. The activation link moves one eighth of a
chunk, 32 bits, with each beat, so a chunk is refilled in the eight beats that
use the one before it.

The worst INT32 sum is 4,096 x 128 x 128 = 2^26 in magnitude, so no sum can
overflow.

Synthesis gives 25,829 cells a tile, against the 26,000 planned, so
``TILE_ROWS`` stays at 2. The top's own logic is 24,687 cells, well above the
16,000 first estimated, because the link sequencers' hold registers (2,208
flops) and the collector's receive buffers (1,516 flops) were not in that
estimate.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - module
     - function
   * - weight feeder
     - ``svb_feeder``
     - input register, pass control and arbiter, block and chunk counters,
       ancestor masks, configuration beats, drain accounting, and the output
       registers of the two tile chains
   * - activation loader
     - ``svb_loader``
     - takes the load stream and writes the banks
   * - bank wrapper
     - ``svb_bank``
     - one ``fakeram7_256x256``
   * - link sequencer
     - ``svb_link``
     - one for each tile: reads its bank one chunk ahead and drives the
       tile's 32-bit activation slot in step with the beats
   * - result collector
     - ``svb_collector``
     - receives the eight result links under credits and merges them onto
       the result stream
   * - accept-prefix unit
     - ``svb_accept``
     - walks the tree after an LM head pass and offers the record
   * - APB registers
     - ``svb_apb``
     - registers, commit checks, published configuration, status and errors
   * - configuration crossing
     - ``svb_commit_sync``
     - four-phase request and acknowledge between the two domains
   * - reset control
     - ``svb_reset``
     - synchronisers, stretch and release order, scan bypass
   * - synchroniser
     - ``svb_sync``
     - two-flop synchroniser
   * - clock gate
     - ``svb_clock_gate``
     - ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``
   * - tile
     - ``svb_tile``
     - weight chain register, 2 x 16 multipliers, two adder trees, 2 x 8
       accumulators, activation slices, masks, argmax, drain buffer, feedthroughs

Beat path and latency
---------------------

A weight beat that is taken at edge ``n`` is in the feeder's input register at
``n``, its middle register at ``n + 1`` and the chain output register at
``n + 2``. The south chain output register feeds ``u_tile_s0``, whose chain
register holds the beat at ``n + 3``, and each tile passes it east through one
register, so ``u_tile_s4`` holds it at ``n + 7``. The north chain reaches
``u_tile_n2`` at ``n + 5``. A tile at position ``p`` in its row (0 at the west
end) holds the beat at ``n + 3 + p``.

``weight_tready`` is a register whose next value is computed from the block and
chunk counters a cycle ahead, so that it falls before the beat that would have
to wait. No beat that has been taken ever waits, and the latency to the lanes of
``u_tile_s4`` is always 7 cycles against the limit of 8.

Chain word
----------

The feeder drives the same chain word into both rows. Each field below is
registered once in every tile and leaves its east edge at the same offset as
it entered on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - field
     - bits
     - meaning
   * - ``reset``
     - 1
     - the tile's synchronous reset, active high
   * - ``valid``
     - 1
     - a weight beat
   * - ``link``
     - 1
     - the activation slot carries word ``select`` of the spare slice in the
       cycle before this word is registered in the tile
   * - ``select``
     - 3
     - output ``o`` of a beat, which is also the link word index, or the
       index of a configuration word
   * - ``first``
     - 1
     - the beat is in the first chunk of its block
   * - ``last``
     - 1
     - the beat is in the last chunk of its block
   * - ``final``
     - 1
     - the final beat of the pass
   * - ``config``
     - 1
     - a configuration word (``valid`` is 0)
   * - ``mode``
     - 2
     - mode of the pass
   * - ``key``
     - 20
     - key index of output ``o``, or KEY_LIMIT in a configuration word
   * - ``data``
     - 128
     - 16 weights, or eight ancestor masks

Every weight beat also has ``link`` set. The preload of chunk 0 is eight words
with ``link`` set and ``valid`` clear.

Configuration words
-------------------

Before the first beat of a pass the feeder sends two configuration words, with
``link`` clear and ``mode`` 0.
Word ``i`` carries the ancestor masks of nodes ``8i`` to ``8i + 7``, node
``8i + j`` in ``data[16j+15:16j]``. Bit ``k`` of the mask of node ``n`` is set
when node ``k`` is ``n`` or one of its ancestors. Both words carry KEY_LIMIT in
``key``. A tile takes the masks of its own two nodes, chosen by its
``tile_id``, and KEY_LIMIT. The first configuration word also clears each row's
argmax.

The feeder computes the masks one node a cycle from the parent table it has
taken, mask(n) = mask(parent(n)) | (1 << n), which is correct because every
parent has a lower index. A node whose parent is not below it, which COMMIT
allows only at or above NODE_COUNT, gets the mask of itself alone.

Activation slices and the link
------------------------------

Each tile has two slices of 256 bits. One is active and feeds the lanes, and
the other, the spare, is filled from the tile's activation slot. A word whose
``link`` bit is set writes the slot's 32 bits into word ``select`` of the spare
at the edge at which the chain word enters the tile's chain register. A weight
beat with ``select`` = 0 first copies the spare into the active slice, so its
own link word is the first word of the refilled spare. The copy, rather than a
swap of two pointers, keeps a 256-way select off the multiplier inputs.

The link runs one chunk ahead. During chunk ``c`` of a block the spare fills
with chunk ``c + 1``, and during the last chunk with chunk 0 again for the next
block. In idle, once the banks are valid, the feeder sends the eight preload
words, and the spare then holds chunk 0 for the first beat of the pass. A pass
leaves chunk 0 in the spare, so only a load calls for a new preload.

The feeder forms each chain word in its input stage, at the edge at which a
beat is taken or an internal word (preload or configuration) is made, and moves
it through its middle register to the chain output register. The sequencer for
the tile at row position ``p`` sees each word ``p`` cycles after the input stage
and again ``p`` cycles after the middle register. At a word with ``link`` set and
``select`` = 0 it addresses its bank in the first view, so that the read data is
there in the second, and it then puts word 0 of the read data on the slot. At ``select`` 1 to 7 it takes the word from its hold register,
which keeps the rest of the chunk, because the macro's output is only valid in
the cycle after a read. Its chunk pointer starts at 0 after a load and wraps to
0 after chunk K / 16 − 1. The slot is driven from a register, so the word
crosses up to four tiles and their channels in one cycle.

Activation slot ``s`` on a tile's west edge leaves its east edge as slot
``s − 1``, unregistered. The top drives slot ``p`` at the west end of each row
with the sequencer of the tile at position ``p``, and ties the north row's
slots 3 and 4 to 0.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - W
     - chain register, spare slice write
   * - M
     - 2 x 16 signed 8 x 8 products, registered
   * - T1, T2
     - two adder tree stages, 16 products to one 20-bit sum a row
   * - A
     - ``acc[o] = (first ? 0 : acc[o]) + sum``, a one-cycle loop; in the last
       chunk the new sum is also registered as the result
   * - R
     - tree attention masking, argmax update, drain buffer write

The drain buffer holds 16 entries of 64 bits, two blocks of results, each entry
both rows' results for one output (row 0 in the low half). In LM head the final
beat adds two entries, ``{12'b0, key, value}`` of row 0 and then of row 1.

Result link and credits
-----------------------

Each tile drives result slot 0 on its west edge from a register: 16 data bits
and a valid bit. An entry leaves as four words, lowest 16 bits first. Result slot
``s`` on the east edge leaves the west edge as slot ``s + 1``, unregistered, and
the top ties the east slots of ``u_tile_s4`` and ``u_tile_n2`` to 0.

The collector keeps an eight-word receive FIFO for each tile and returns one
credit for each word it removes, on the tile's credit slot. Credit slots cross
the tiles like activation slots. A tile counts its credits and sends a word
only when it holds one. After reset the collector sends eight credits to each
tile.

The collector builds each result beat from four words of one tile. In
projection and tree attention it takes output ``o`` from tiles 0 to 7 in turn,
for ``o`` from 0 to 7, and drops the pads in projection. In LM head it takes
two beats from each tile in turn. It learns the mode, the pads and the end of
the pass from a small FIFO of block records that the feeder writes at the last
beat of each block.

The feeder counts the blocks whose results are still in the tiles: one more at
the first beat of a block's last chunk, one fewer when the collector has
received all 32 words of a block from every tile. The first beat of a last
chunk is taken only while the count is at most one, so the drain buffer can
never overflow, whatever K and the result stream do. A pass starts only at a
count of zero. At K of 128 or more with ``res_tready`` high this holds the
stream for no cycle.

Tile ports
----------

``LW`` is 16 x ``TILE_ROWS`` = 32, the width of an activation slot.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - bits
     - function
   * - ``core_clk``
     - in
     - 1
     - clock, middle of the west edge
   * - ``tile_id``
     - in
     - 3
     - strapped tile index
   * - ``chain_in_reset`` ... ``chain_in_data``
     - in
     - 160
     - chain word from the west, fields as above
   * - ``chain_out_reset`` ... ``chain_out_data``
     - out
     - 160
     - chain word to the east, from the chain register
   * - ``act_west``
     - in
     - 5 x LW
     - activation slots, slot ``s`` in ``[s*LW +: LW]``, slot 0 the tile's own
   * - ``act_east``
     - out
     - 4 x LW
     - ``act_west`` slots 1 to 4
   * - ``res_west``
     - out
     - 5 x 17
     - result slots, slot ``s`` in ``[s*17 +: 17]`` with valid in bit 16, slot
       0 the tile's own
   * - ``res_east``
     - in
     - 4 x 17
     - result slots from the east neighbour
   * - ``credit_west``
     - in
     - 5
     - credit slots, bit 0 the tile's own
   * - ``credit_east``
     - out
     - 4
     - ``credit_west`` bits 1 to 4
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four scan chains

The chain fields are ports of their own, named ``chain_in_`` and ``chain_out_``
followed by the field name.

Clocks and resets
-----------------

``core_clk`` runs the feeder, loader, banks, sequencers, tiles, collector and
accept unit. ``apb_clk`` runs the APB registers and the published
configuration. They are asynchronous.

The published configuration crosses by a four-phase handshake. The APB side
raises its request after it has written the published copy, and changes that
copy only while both its request and the synchronised acknowledge are low. The
core side takes the whole copy in one cycle when a pass starts, raises its
acknowledge, and drops it when the request falls. In reset, the core side's
acknowledge follows the synchronised request, which discards a pending commit.
The published copy has no reset, so an APB reset leaves it unchanged while the
core may still be taking it. The APB side's acknowledge synchroniser has no reset
either, so it shows the true acknowledge as soon as the APB reset ends. The
earliest COMMIT after an APB reset completes at least two apb_clk cycles after
the reset is released, by which time an acknowledge raised in the last few
core cycles before the request fell has reached the APB side.

Each reset is synchronised by two flops in its own domain. In scan mode the
port reset bypasses the synchroniser. The core reset is stretched to 16 cycles
and goes into the chain, so each tile enters and leaves reset one cycle after
its west neighbour. The feeder, sequencers, collector and accept unit enter
reset at once and leave it 8 cycles after the chain reset is released, when
``u_tile_s4`` has left reset too, so no stale result word or credit crosses
between a tile and the collector.

Every flop has a synchronous reset or none, because the scan flops of the
library have no asynchronous reset.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - mode
     - core_clk
     - apb_clk
     - case analysis
   * - func
     - 943 ps
     - 10 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1

Floorplan
---------

The tile is 70.416 x 90.72 um (336 rows of 0.27 um), with its core 0.54 um
inside every edge. Synthesis gives 3,353 um2 of cells at two rows. The scan
flops add 0.073 um2 to each of 3,284 flops, so the core needs 6,195 um2 at 58%
utilization. The height is kept so that the two tile rows and the strip share
the die's height, and the width follows.

Every pin is on M4. The five slots of each link are interleaved bit by bit,
four tracks apart, so a feedthrough moves by one slot (0.192 um) as it crosses
a tile and leaves the east edge at exactly the offset of the next tile's west
pin. ``core_clk`` enters at the middle of the west edge.

The port budgets count from the mean clock arrival at the tile's registers.
Each tile keeps what is left of 915 ps (943 ps less 28 ps of setup
uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - outside
     - inside
     - kind
   * - ``chain_in_*``, ``tile_id``
     - 250 ps
     - 665 ps
     - input
   * - ``chain_out_*``
     - 700 ps
     - 215 ps
     - output
   * - activation slot 0, ``credit_west[0]``
     - 560 ps
     - 355 ps
     - input
   * - result slot 0
     - 540 ps
     - 375 ps
     - output
   * - feedthroughs
     - 
     - 90 ps
     - pin to pin

A chain input is 215 ps of the sending tile, 10 ps of channel and 25 ps of
clock spread between neighbours. An activation or credit slot reaches the
farthest tile after 90 + 40 + 4 x 90 + 20 = 510 ps (launch, strip, four tile
crossings, channels), 556 ps with the 5% derate and the 20 ps clock window. A
result word needs 4 x 90 + 20 + 40 + 70 = 490 ps to reach the collector, 535 ps
with derate and window. Each feedthrough has a buffer at its entry pin and one
at its exit pin, which holds the worst of them to 82.8 ps at SS after
routing (run tile-route-1).

The top is one die of 569.4 x 187.9 um with a notch of 149.7 x 90.7 um cut
from its north-east corner, above ``u_tile_s3`` and ``u_tile_s4``, where a
neighbouring SRAM column stands. A strip 194.8 um wide along the west edge
holds the top's own logic and the eight banks. The input registers and the APB
registers are at the west edge. The banks stand in four columns in two
face-to-face pairs, with the link sequencers in the channel of each pair. The
chain output registers are beside the row heads, and the collector and accept
unit along the south edge. The south row of five tiles stands on the south
edge and the north row of three 97.2 um above it, all R0 and 4.32 um apart,
with every link running straight across its channel. The die is wider than
the first estimate of 535 um because the tile is 70.4 um wide, not 58 um. The
floorplan guide gives the bands, pins and power grid.

Clock tree
----------

``core_clk`` enters at the west edge and runs on a wide spine to a root in the
middle of the tile field. From there, branches of equal length and equal
buffer count reach each tile's clock pin and the root of the strip's register
tree. Trim stages in front of the tile pins make up the difference between
the strip's register tree and the tile's own insertion delay. With that delay
added, the mean arrival at each tile's registers must lie within 20 ps of the
mean arrival at the top's registers, because the
activation and result links cross up to four tiles in one cycle. A trunk from
west to east would put about 35 ps between neighbouring tiles and about
140 ps between the ends of the south row, against 100 ps of skew allowed
across the block and 80 ps inside a tile. The SRAM clock pins hang on the
register tree, not on a tree of their own.

Scan
----

Every flop is a scan flop (``SDFHx1``, with QN only, so chains invert). Clock
gates are ``ICGx1`` behind ``svb_clock_gate`` with the test enable on
``scan_en``. Each clock domain has its own chains, and no chain ends on the
first stage of a synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - scan ports
     - chains
   * - ``scan_in[4t+3:4t]``
     - the four chains of tile ``t``
   * - ``scan_in[37:32]``
     - the top's own ``core_clk`` chains
   * - ``scan_in[39:38]``
     - the ``apb_clk`` chains

``scan_out`` is numbered alike. In the RTL the scan outputs are tied to 0, and
the flow stitches the chains.

RTL freeze
----------

The RTL is frozen at commit ba9531d, the last change that a report called
for (the feeder's input clock gate now takes its enable from registers
alone). The tile was built from it to GDS and signed off, the top was taken
through global routing with no overflow, and the testbench covers every line
and all branches but the scan-mode reset bypass. None of those runs asked
for another RTL change. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit, and takes both levels
through the flow and the whole sign-off again.
