Design review
=============

The plan was read against the requirements before design work began, in
three independent passes: ordinary operation, limits with errors and mode
changes, and the budgets. A second reading of the plan and the requirements
added cases S1 to S5, and E1 to E3 were found after release 1.0 and are
fixed in release 1.1. Each row is a fault that was shown with a concrete case.
The plan was changed as the fix column says, and the last column names the
testbench run or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first beat of a pass reaches ``u_tile_s0`` three cycles after it is
       taken and needs the whole of chunk 0, but the link brings 32 bits with
       each beat and is busy for the rest of the pass. Outputs 0 to 7 of the
       first block would use an old slice.
     - high
     - The link runs one chunk ahead and wraps to chunk 0 in a block's last
       chunk. In idle with valid banks the feeder sends eight preload words,
       so the spare slice holds chunk 0 before the first beat.
     - bench runs ``test=arbitration`` and ``test=core_reset``: the first pass
       after a load and after a core reset, with chunk 0 unlike the old slice
   * - R2
     - A load and a pass start in the same cycle, or the weights of the next
       pass arrive before or during its load. The single-port banks are
       written and read at once, or the pass runs on old vectors with no flag.
     - high
     - One arbiter in the feeder owns the banks. In idle only ``act_tready``
       can be high, and the load goes first. The banks turn invalid at the
       first load beat and valid at ``act_tlast``, and ``act_tready`` stays low
       while a pass is prepared or runs.
     - bench run ``test=arbitration``: both valids in one cycle, weights before and
       during a load, a load during a pass
   * - R3
     - With K = 64, or ``res_tready`` low for long, the collector would stall
       the feeder. A beat taken as the stall starts would wait in the input
       register and reach ``u_tile_s4`` about 39 cycles after it was taken, or
       never, against the limit of 8.
     - high
     - The feeder takes back-pressure only at the port. ``weight_tready`` is
       computed a cycle ahead from the counters and the in-flight block count,
       so no taken beat ever waits and the latency is always 7 cycles.
     - bench runs ``test=rate`` and ``test=backpressure`` (no beat lost or
       held at the ports), and the latency check ``scripts/latency.sh`` on the
       RTL at K = 64 under back-pressure: 7 cycles to ``u_tile_s4``
   * - R4
     - A clock trunk from west to east costs 33 to 39 ps for each tile pitch at
       SS, so ``u_tile_s4`` trails ``u_tile_s0`` by 130 to 155 ps. That breaks
       the 100 ps skew limit across the block and eats the margin of the result
       link.
     - high
     - A spine from the west port to a root in the middle of the tile field,
       then branches of equal length and buffer count to every tile clock pin
       and to the strip's register tree. Tile pins and top registers arrive
       within 20 ps.
     - the top's clock tree stage (run top-cts-1): tile clock pins within
       3 ps of each other and the tiles' registers within 3.3 ps of the top's
       mean at SS, but 104 ps of skew across the block; flat timing of the
       routed top of make-signoff-6 (release 1.0) with all eight routed
       tiles: 75.9 ps of skew across the block at SS and 59.1 ps at FF, the
       tiles' register means -10.6 to +7.8 ps from the top's, closed
   * - R5
     - In projection or tree attention with K below 128, each block gives 64
       result beats while it lasts K / 2 cycles, so at K = 64 the rate is 50%.
       The plan's formula had hidden this.
     - medium
     - The specification states the limit: one beat per cycle for K of at
       least 128, and K / 128 below it. This misses the requirement of one
       beat per cycle in every mode and is listed as open.
     - bench run ``test=rate``: K = 128 at 100% and K = 64 at 50% in steady
       state, beside the K = 4,096 workload figure
   * - R6
     - An LM head pass over a 50,257-token vocabulary has seven pads in its
       last block. A pad of zero weights scores 0 and beats a node whose real
       logits are all negative, which gives an argmax outside the vocabulary.
     - medium
     - KEY_LIMIT is taken with each commit. An output at or above it is a pad:
       never in the argmax, not emitted in projection, and INT32 minimum in
       tree attention.
     - bench run ``test=edges``: each mode with a short last block, LM head with
       all logits negative, projection with an all-pad last block
   * - R7
     - At three rows a tile needs 98,304 bits in 384-bit chunks, which one
       ``fakeram7_256x256`` does not hold, and one row needs half. The row count
       is set only after trial synthesis, too late to redraw the strip.
     - medium
     - The bank is defined for each row count: ``fakeram_256x128`` at one row,
       ``fakeram7_256x256`` at two, both side by side at three (16 macros and
       a strip about 70 um wider).
     - the trial-synthesis record in runs/, which states the row count chosen
       and the bank and strip that follow
   * - R8
     - With ``u_tile_s4`` flush with the die's east edge and the notch starting
       at ``u_tile_n2``, there is no top area to tie the unused east inputs of
       those two tiles, which would float.
     - low
     - About 5 um of top area east of ``u_tile_s4`` and of ``u_tile_n2``.
     - structure check of the top netlist (no undriven tile input) and the
       floorplan check
   * - S1
     - Pass 1 ends with valid banks while pass 2's weights already wait.
       Pass 2's vectors reach the load port 20 cycles later, after the pass has
       started on pass 1's vectors. The configuration has the same race, since
       16 node entries take about 340 core cycles to write.
     - high
     - COMMIT publishes one complete configuration, and each pass uses up one
       commit. With LOAD = 1 the pass also waits for a load that ends after the
       previous pass started. ``weight_tready`` stays low until both hold.
     - bench run ``test=commit``: weights before the commit, LOAD = 1 with the
       load 20 cycles later, configuration written during a pass
   * - S2
     - In projection with K = 16 each beat completes two sums in every tile,
       four link words, but the link sends one word a cycle. Reserving
       collector space alone lets 16 beats in back to back, and the drain
       buffer of one block overflows.
     - high
     - The drain buffer holds two blocks. The feeder counts blocks whose
       results are still in the tiles and takes the first beat of a last chunk
       only while that count is at most one. At K of 128 or more this holds
       the stream for no cycle.
     - bench run ``test=small_k``: K = 16 and K = 48 over many blocks with the
       result sink stalling
   * - S3
     - Tree A's record waits with ``accept_ready`` low while tree B's LM head
       pass starts. B's argmaxes reach an accept unit that still holds A, and
       a pass that starts during A's walk changes the tables under it.
     - medium
     - The accept unit keeps its own copy of the node count, parents and draft
       tokens, taken at every pass start, and a pass starts only while no
       record waits or is being formed.
     - bench run ``test=lm_queue``: a second LM head pass offered while the
       first record waits
   * - S4
     - The tiles enter and leave reset up to five cycles after the collector,
       since the reset rides the chain. ``u_tile_s4`` keeps sending old words
       to a collector that is already out of reset, and credits sent before
       the tile leaves reset are lost, which hangs the result stream.
     - high
     - The core reset is stretched to 16 cycles in the chain, and the feeder,
       sequencers, collector and accept unit stay in reset until 8 cycles after
       the chain reset is released.
     - bench run ``test=core_reset``: a two-cycle reset during draining, then a
       full pass
   * - S5
     - An APB reset while the core takes the configuration sets the registers
       to their defaults while the core still sees the old request, so it can
       take a mixture of old and default values, such as K = 0.
     - medium
     - The published copy has no reset and changes only while the request and
       the synchronised acknowledge are both low. The acknowledge synchroniser
       has no reset, so it is right as soon as the APB reset ends.
     - bench run ``test=apb_reset``: APB reset while a pass is about to take
       its commit
   * - E1
     - NODE_COUNT = 3, PARENT[1] = 0, PARENT[2] = 1, DRAFT_TOKEN[1] =
       DRAFT_TOKEN[2] = ``0xFFFFF``, and an LM head pass whose outputs are all
       pads. Every argmax is ``0xFFFFF``, which names no key, and release 1.0
       accepts nodes 1 and 2 at depth 2 with tokens that nothing verified.
     - high
     - A child is accepted only when its parent's argmax is not ``0xFFFFF``.
       The accept unit keeps a flag beside each argmax that says whether the
       node had an output below KEY_LIMIT, and the record of this case names
       the root alone, with bonus ``0xFFFFF``.
     - bench run ``test=tree`` of release 1.1, passes 10 to 12 (all pads,
       KEY_LIMIT = 0 and higher) and 13 and 14 (mixed passes, the ordinary
       rule), which fail on release 1.0's RTL
   * - E2
     - ``weight_tready``, ``act_tready``, ``res_tvalid`` and ``accept_valid``
       come straight from registers that the synchronised core reset clears
       only at the third ``core_clk`` edge after ``core_rst_n`` falls. A load
       word taken at that edge is never written, and the valids are high
       while ``core_rst_n`` is low.
     - high
     - The readies are gated by the synchroniser's output, so they are low
       from the edge at which the reset acts, and the valids by
       ``core_rst_n`` itself as well.
     - bench runs ``load_reset`` and ``reset_outputs``, and the reset monitor
       of every run, which fail on release 1.0's RTL
   * - E3
     - ``core_rst_n`` is held low for two cycles and its synchroniser takes
       the fall one edge after the valid gate does. The collector and the
       accept unit count transfers by the sinks' readies while the gate
       holds the valids low, the gate opens again one edge before the reset
       acts, and the sink takes a result beat two places after the last one
       it took.
     - high
     - ``u_reset.core_rst_low`` holds the valids low at the edge after
       ``core_rst_n`` rises, so they stay low from the fall until the
       synchronised reset acts, at whatever edge the synchroniser takes the
       fall.
     - bench run ``reset_order``, which fails on the RTL of c727195
