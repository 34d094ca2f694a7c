Interface of rhubarb-svb
========================

rhubarb-svb verifies a draft token tree of 16 nodes against the target model.
Every node is one row of INT8 dot products, and one weight stream is applied to
all rows at once, so each weight crosses the block once per tree. This page
gives what you see at the ports and in the registers, which is what a testbench
checks. The sizes are those of the built design: ``TILE_ROWS`` = 2, so
``NODES`` = 16 in eight tiles.

Node ``n`` lives in tile ``n / 2``, row ``n % 2``. Tiles 0 to 4 are
``u_tile_s0`` to ``u_tile_s4`` and tiles 5 to 7 are ``u_tile_n0`` to
``u_tile_n2``.

Ports
-----

All ports except the APB port, ``apb_rst_n``, ``scan_in[39:38]`` and
``scan_out[39:38]`` are synchronous to ``core_clk``. The two scan chains on
those ports shift on ``apb_clk``. The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - function
   * - ``core_clk``
     - in
     - 1
     - main clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous reset of the core domain, active low
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous reset of the APB domain, active low
   * - ``weight_tvalid``, ``weight_tready``, ``weight_tlast``
     - in, out, in
     - 1
     - weight stream handshake
   * - ``weight_tdata``
     - in
     - 128
     - 16 INT8 weights
   * - ``weight_tuser``
     - in
     - 22
     - key index [19:0], mode [21:20]
   * - ``act_tvalid``, ``act_tready``, ``act_tlast``
     - in, out, in
     - 1
     - activation load handshake
   * - ``act_tdata``
     - in
     - 256
     - one bank word
   * - ``act_tuser``
     - in
     - 11
     - word address [7:0], bank [10:8]
   * - ``res_tvalid``, ``res_tready``, ``res_tlast``
     - out, in, out
     - 1
     - result stream handshake
   * - ``res_tdata``
     - out
     - 64
     - two INT32 results, or one argmax
   * - ``res_tuser``
     - out
     - 3
     - mode [1:0], pad [2]
   * - ``accept_valid``, ``accept_ready``
     - out, in
     - 1
     - accepted-path record handshake
   * - ``accept_data``
     - out
     - 96
     - accepted-path record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB3 response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan chains

Every stream follows AXI4-Stream. A transfer takes place on a rising edge of
``core_clk`` at which both valid and ready are high. Once valid is high, the
block holds it and its data until the transfer, and it expects the same of
every source.

Passes and commits
------------------

Work is done in passes. A pass applies one weight matrix, streamed on the
weight port, to the hidden vectors of all 16 nodes, held in the activation
banks. Before each pass you write the configuration registers and then COMMIT.
A commit publishes one complete configuration, and every pass uses up exactly
one commit, so a pass never sees a half-written tree.

``weight_tready`` rises for a new pass only when all of these hold:

1. a commit is pending (STATUS.COMMIT_PENDING reads 1),
2. the banks are valid, which means that a load has finished since the last
   core reset and no load is in progress,
3. if the commit was written with LOAD = 1, a load has finished since the
   previous pass started (before the first pass after a core reset, since that
   reset),
4. chunk 0 has been preloaded into the tiles, which takes about 10 cycles after
   a load ends,
5. the accept unit holds no record and is not forming one,
6. the collector has taken in every result of earlier passes, and
7. ``act_tvalid`` is low, because a load that is offered always goes first.

The block then takes the commit, sends the configuration to the tiles and
raises ``weight_tready`` 16 cycles after the take. While a pass is being
prepared or running, ``act_tready`` is low. It returns high in the cycle after
the final beat of the pass. A pending commit alone does not hold off a
load, so you can commit with LOAD = 1 and then send the load.

A pass ends with its final beat, the beat that carries ``weight_tlast`` in the
last position of a block. ``weight_tready`` is low in the cycle after the final
beat. A commit written while a pass runs is held for the next pass.

Weight stream
-------------

K is the length of each weight row, a multiple of 16 from 16 to 4,096, given by
KCHUNKS. The outputs of a pass are grouped in blocks of eight. A block is K / 2
beats, in chunks of 16 elements. Beat ``8c + o`` of a block holds elements
``16c`` to ``16c + 15`` of output ``o`` of the block, with element ``16c + e``
in ``weight_tdata[8e+7:8e]`` as a signed INT8.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - meaning
   * - ``weight_tuser[19:0]``
     - key index of output ``o``, read from its beat in the last chunk of the
       block and ignored in every other beat
   * - ``weight_tuser[21:20]``
     - mode of the pass, read from the first beat of the pass and ignored in
       the others: 0 projection, 1 tree attention, 2 LM head, 3 reserved
   * - ``weight_tlast``
     - 1 on the final beat of the pass, which must be the last beat of a block

``weight_tlast`` on a beat that is not the last of a block sets ERROR.FRAMING
and is otherwise ignored. A pass whose first beat has mode 3 is rejected: its
beats are taken at the full rate and dropped up to its final beat, ERROR.BAD_MODE
is set, and it gives no results and no record. It uses up its commit.

An output whose key index is at or above KEY_LIMIT is a pad. The sender pads a
short last block with such outputs. A pad never enters the argmax, is not
emitted in projection, and scores INT32 minimum in tree attention.

In steady state, with ``res_tready`` held high, the weight stream runs at one
beat per cycle in every mode when K is at least 128. In projection and tree
attention with K below 128, the 64-bit result stream limits it to K / 128 beats
per cycle, because each block gives 64 result beats whatever K is. LM head mode
keeps one beat per cycle for every K, whatever ``res_tready`` does.
Back-pressure on the result stream reaches the weight stream only through
``weight_tready``, and a beat that has been taken reaches the last tile seven
cycles later in every case.

Activation load
---------------

The eight banks hold the hidden vectors, one bank for each tile. Word ``c`` of
bank ``t`` holds chunk ``c`` of the tile's two nodes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - ``act_tdata[8e+7:8e]``
     - element ``16c + e`` of node ``2t``
   * - ``act_tdata[128+8e+7:128+8e]``
     - element ``16c + e`` of node ``2t + 1``
   * - ``act_tuser[7:0]``
     - word address ``c``, 0 to 255
   * - ``act_tuser[10:8]``
     - bank ``t``, 0 to 7
   * - ``act_tlast``
     - last beat of the load

A load is any number of beats that ends with ``act_tlast``. The first beat makes
the banks invalid, and the beat with ``act_tlast`` makes them valid again. A
word that the load does not write keeps its old contents, and a word written
twice keeps the later value. Only the words below K / 16 are read by a pass.
Bank contents are unknown after power-up and survive a core reset.

In idle, ``act_tready`` is high whether or not a load is offered. While a load
is in progress, no pass can start.

Result stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - mode
     - beats
   * - projection
     - For each block, for each output ``o`` that is not a pad, eight beats,
       one for each tile ``t`` from 0 to 7: ``res_tdata[31:0]`` is the result
       of node ``2t`` and ``res_tdata[63:32]`` that of node ``2t + 1``.
   * - tree attention
     - As projection, but every output is emitted, pads included.
   * - LM head
     - Nothing during the pass. After its final beat, 16 beats, one for each
       node ``n`` in order: ``res_tdata[31:0]`` is the best value,
       ``res_tdata[51:32]`` its key index and ``res_tdata[63:52]`` zero.

The result of node ``n`` for output ``o`` is the exact INT32 sum over ``k`` below
K of weight ``k`` of the output times element ``k`` of the node. In tree
attention the key index names a node of the tree. The result is replaced by
INT32 minimum (``0x80000000``) unless the key index is below 16, below KEY_LIMIT,
and names node ``n`` or an ancestor of ``n``. COMMIT checks the parents of
nodes below NODE_COUNT only. A node at or above NODE_COUNT whose PARENT is not
below its own index is taken to have no ancestor.

In LM head, each node keeps the best of its outputs that are not pads. A value
replaces the best when it is larger, or when it is equal and its key index is
lower. The best starts as value INT32 minimum with key index ``0xFFFFF``, which
is what a node with no output below KEY_LIMIT reports.

``res_tuser[1:0]`` is the mode of the pass. ``res_tlast`` marks the last beat
of each pass. In projection, a last block whose outputs are all pads would leave
no beat to carry ``res_tlast``, so the eight beats of its output 0 are emitted
with ``res_tuser[2]`` set, and their data is the computed sum. ``res_tuser[2]``
is 0 on every other beat.

Accepted-path record
--------------------

After each LM head pass, and only then, one record is offered once the last
result beat of the pass has been transferred. ``accept_valid`` stays high, with
``accept_data`` unchanged, until ``accept_ready`` is seen high.

Node 0 is the root and is always accepted, at depth 0. Node ``n`` from 1 to
NODE_COUNT − 1 is accepted when its parent is accepted, the parent had at
least one output below KEY_LIMIT (its argmax key index is not ``0xFFFFF``),
and its DRAFT_TOKEN equals the argmax key index of its parent, all 20 bits
compared. Its depth is its parent's plus one. Nodes at or above NODE_COUNT are
never accepted. The deepest accepted node is the accepted node of greatest
depth, the lower node index on a tie. A deepest node that had no output below
KEY_LIMIT still gives the bonus token ``0xFFFFF``.

Release 1.0 left out the second condition, so a DRAFT_TOKEN of ``0xFFFFF``
was accepted against a parent that had no output below KEY_LIMIT.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [19:0]
     - bonus token, the argmax key index of the deepest accepted node
   * - [24:20]
     - depth of the deepest accepted node
   * - [29:25]
     - index of the deepest accepted node
   * - [31:30]
     - zero
   * - [63:32]
     - path: bit ``32 + n`` is set for every node from the root to the deepest
       accepted node. Since a parent has a lower index than its child, the set
       bits in index order give the path from the root.
   * - [95:64]
     - accepted: bit ``64 + n`` is set for every accepted node

Bits [63:48] and [95:80] are zero.

The record uses the parent and draft-token tables of the commit that its pass
took, whatever has been written or committed since.

APB registers
-------------

The APB port follows APB3. ``apb_pready`` is high in every access phase except
while the APB domain is in reset, so an access started during reset completes
in the first cycle after the reset ends. ``apb_pslverr`` is set for an address
that is not in the table, a write to a read-only register, and a COMMIT that is
refused. A write with ``apb_pslverr`` set changes nothing except the ERROR bit
named below. Reads of unused bits return 0. ``apb_prdata`` and ``apb_pslverr``
come from registers loaded in the cycle before the access completes, so a read
returns the state of one ``apb_clk`` cycle earlier.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x53561002
     - [31:16] 0x5356, [15:8] NODES, [7:0] TILE_ROWS
   * - 0x004
     - KCHUNKS
     - RW
     - 0xFF
     - [7:0] K / 16 − 1
   * - 0x008
     - KEY_LIMIT
     - RW
     - 0xFFFFF
     - [19:0] first key index that is a pad
   * - 0x00C
     - NODE_COUNT
     - RW
     - 16
     - [4:0] number of nodes in the tree, 1 to 16
   * - 0x010
     - COMMIT
     - WO
     - 
     - [0] LOAD, reads as 0
   * - 0x014
     - STATUS
     - RO
     - 
     - [0] COMMIT_PENDING, [1] BANKS_VALID, [2] BUSY
   * - 0x018
     - ERROR
     - RW1C
     - 0
     - [0] BAD_MODE, [1] FRAMING, [2] BAD_PARENT, [3] BAD_COUNT, [4] COMMIT_BUSY
   * - 0x01C
     - PASS_COUNT
     - RO
     - 0, core reset only
     - [7:0] passes ended since the core reset, modulo 256
   * - 0x100 + 4n
     - NODE n, n = 0 to 15
     - RW
     - 0
     - [19:0] DRAFT_TOKEN, [28:24] PARENT

KCHUNKS, KEY_LIMIT, NODE_COUNT and the NODE registers are the staging copy.
Writing them never affects a pass or a pending commit. Reads return what was
written. The fields of node 0 are stored but not used.

A write to COMMIT copies the staging registers and the LOAD bit into the
published configuration and sets STATUS.COMMIT_PENDING. It is refused with
``apb_pslverr`` when:

* a commit is still pending (sets ERROR.COMMIT_BUSY),
* NODE_COUNT is 0 or above 16 (sets ERROR.BAD_COUNT), or
* PARENT of some node ``n`` from 1 to NODE_COUNT − 1 (1 to 15 when
  NODE_COUNT is above 16) is not below ``n`` (sets ERROR.BAD_PARENT).

Where several apply, every one of their bits is set. STATUS.COMMIT_PENDING
returns to 0 within six apb_clk cycles after a pass has taken the commit, and
from then on the next COMMIT is accepted, while that pass runs.

STATUS.BANKS_VALID and STATUS.BUSY (a pass is being prepared or running) come
from the core domain through synchronisers and lag it by up to three apb_clk
cycles. ERROR.BAD_MODE and ERROR.FRAMING are set from the core domain within
three apb_clk cycles of their event, or within ten when another event of the
same kind came in the ten apb_clk cycles before. PASS_COUNT counts passes whose
final beat has been taken, rejected ones included, crosses in Gray code and
lags the core by up to three apb_clk cycles, like STATUS. A core reset clears
it in one step, so a read that completes in the first five apb_clk cycles after
``core_rst_n`` falls can return any value.

Resets
------

Each reset is asserted asynchronously at its port and acts through a
synchroniser, so a domain needs its clock running to enter reset. Each must
be held low for at least two cycles of its own clock.

A core reset alone:

* clears the feeder, the tiles, the collector, the accept unit and the link
  state, and drops any result or record that has not been transferred,
* keeps the bank contents but marks the banks invalid, so a load is needed
  before the next pass,
* discards a commit that no pass has taken (STATUS.COMMIT_PENDING falls
  within ten apb_clk cycles after the core reset acts, even while
  ``core_rst_n`` is still low),
* discards a COMMIT written while the core domain is still in reset, which
  lasts until ``act_tready`` rises,
* clears PASS_COUNT, and
* holds ``weight_tready``, ``act_tready``, ``res_tvalid`` and
  ``accept_valid`` low.

A COMMIT that completes in the last four ``core_clk`` cycles before
``act_tready`` rises can be kept or discarded.

The four handshakes are low at these ``core_clk`` edges:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - low at
   * - ``weight_tready``, ``act_tready``
     - every ``core_clk`` edge from the one at which the core reset acts,
       which is the third after ``core_rst_n`` falls, or the fourth if its
       synchroniser takes the fall one edge late
   * - ``res_tvalid``, ``accept_valid``
     - every ``core_clk`` edge from the first at which ``core_rst_n`` is low

All four stay low until at least 24 ``core_clk`` cycles after ``core_rst_n``
rises, and ``act_tready`` rises within 32. A beat transferred before the
reset acts is taken. A load word transferred there is written to its bank,
and a weight beat belongs to the pass that the reset then drops.

The two valids are gated by ``core_rst_n`` itself, at the edge after it
rises by a register that samples it, and from then on by the synchronised
reset. The paths from ``core_rst_n`` to these two ports and to that register
are bounded at one ``core_clk`` period, the sink's port budget included
(330 ps for the result stream, 420 ps for the accept record), so a fall that
reaches the port just after a ``core_clk`` edge has both valids low at the
next edge, and they stay low until the reset acts, whichever edge its
synchroniser takes the fall at.

The collector and the accept unit count a transfer by ``res_tready`` and
``accept_ready`` alone, so a result beat or record that they count while the
gate holds its valid low is lost, as the reset that follows drops it anyway.
No later beat or record is offered before the reset acts.

An APB reset alone returns every register to its reset value and does not touch
the core domain. It acts two or three ``apb_clk`` edges after ``apb_rst_n``
falls and ends two or three edges after it rises. An access that completes
before the reset acts still sees the old values.

A pass that has taken its commit runs on unchanged. A commit that is pending
when ``apb_rst_n`` falls is either taken by one pass or withdrawn, and either
way the pass sees one whole configuration. STATUS.BUSY shows which as soon as
no earlier pass is running (1 while the pass that took the commit waits for its
weights), and PASS_COUNT once that pass has ended. STATUS.COMMIT_PENDING reads
0 after the reset in both cases. If a pass took the commit less than six
``apb_clk`` cycles before an access that completes in the first ``apb_clk``
cycle after the reset ends, that access can still read COMMIT_PENDING as 1,
and a COMMIT there can be refused with ERROR.COMMIT_BUSY. The handshakes between
the domains come back into step without any action.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - load and weights offered in the same idle cycle
     - the load goes first, and the pass waits for it to end
   * - weights offered before or during a load
     - they wait until the load has ended and chunk 0 is preloaded
   * - load offered while a pass is prepared or running
     - it waits until the pass has ended
   * - weights offered with no pending commit
     - they wait for COMMIT
   * - COMMIT written while a pass runs
     - accepted if no commit is pending, and held for the next pass
   * - COMMIT written while one is pending
     - refused with ``apb_pslverr`` and ERROR.COMMIT_BUSY
   * - configuration written while a pass runs
     - no effect on the pass or its record
   * - any pass offered while a record waits
     - it waits until the record has been taken
   * - results of the previous pass not yet collected
     - the next pass waits
   * - ERROR bit set by the core in the cycle it is cleared by APB
     - the bit stays set
