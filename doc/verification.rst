Verification
============

The block is verified at its ports by a self-checking testbench that was
written from the interface guide alone, against a Python reference model that
generates every stimulus and expected result. The installed ``signoff``
command runs the bench on the RTL (and later on the netlists), measures
coverage and mutants, and judges everything after synthesis. A few checks that
``signoff`` does not make are the project's own scripts, listed at the end.

Reference model and cases
-------------------------

``model/svb_model.py`` computes what the ports must show: the exact INT32
dot products, pads, tree attention masking, the LM head argmax with its tie
rule, the result stream order and packing, the accept walk and the record, and
the APB register map with the COMMIT checks. ``model/gen_cases.py`` writes the
cases of every run into ``tests/cases/`` from fixed seeds. Run
``python3 model/gen_cases.py`` again after any change to the model, and commit
the cases with it.

Testbench runs
--------------

Each run is selected by ``+test=NAME``. Every run checks each result beat
(data, ``res_tuser``, ``res_tlast``), each record, each APB read and
``apb_pslverr`` against the model, and that a source holds valid and data until
ready. It also checks the pass start rules at the ports, ``weight_tready`` low
in the cycle after a final beat, and ``act_tready`` low during a pass.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it exercises
   * - ``workload``
     - one pass in each mode at K = 4,096 with every sink ready and the weights
       always valid, with nodes at the INT8 extremes; prints
       ``FIGURE weight_beat_rate_pct``
   * - ``edges``
     - short last blocks and pads in every mode, keys at KEY_LIMIT − 1 and at
       KEY_LIMIT, an all-pad last block and KEY_LIMIT = 0 in projection, LM head
       with only negative logits and with only pads, K = 16
   * - ``rate``
     - K = 128 in projection and tree attention, projection at K = 64 over 40
       blocks, tree attention at K = 32, LM head at K = 16
   * - ``backpressure``
     - random and long held-low stretches on ``res_tready`` and
       ``accept_ready``, with gaps in both input streams
   * - ``arbitration``
     - weights before the first load and during a slow load, a load that
       pauses, a load offered during a pass, a load that changes chunk 0, load
       and weights offered in the same cycle
   * - ``commit``
     - the register map, every refused COMMIT with its ERROR bits, RW1C, LOAD =
       1 with the load 20 cycles later, configuration written during a pass, a
       mode 3 pass, FRAMING, 259 passes so PASS_COUNT wraps
   * - ``small_k``
     - K = 16 and K = 48 over many blocks with a stalling result sink
   * - ``lm_queue``
     - passes offered while an earlier record or earlier results are held
   * - ``core_reset``
     - core resets of 2 to 6 cycles while results drain, with a record held
       and mid-pass, then 16 two-cycle resets at every offset into a block
   * - ``apb_reset``
     - APB reset during a pass and while a pass is about to take its commit,
       and accesses during and right after the reset
   * - ``tree``
     - deep, broken, bushy and binary trees, node counts below 16, accepted
       siblings tied on depth, argmax ties
   * - ``random``
     - sixteen random passes with partial reloads and stalls on every stream

Results
-------

These figures come from the sign-off of both levels in run make-signoff-6
(``make signoff`` from a clean checkout of commit 549dd4a). The bench
figures and coverage are the top's. The mutants are drawn and run by each
level's sign-off on its own RTL.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - measured
     - bound
   * - weight beats per cycle, workload at K = 4,096
     - 100%
     - 100%
   * - at K = 128
     - 100%
     - 100%
   * - projection at K = 64
     - 51.73%
     - 47.62 to 52.63% (K / 128 in steady state)
   * - tree attention at K = 32
     - 26.77%
     - 23.07 to 27.28%
   * - LM head at K = 16
     - 100%
     - 100%
   * - line coverage, branch coverage
     - 100%, 98.9%
     - 90%, 90%
   * - mutants caught in the top, all modules and control logic
     - 30 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - mutants caught in the tile, all modules and control logic
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20

The bands below K = 128 allow for the two blocks that can run ahead of the
result stream at the start of a pass and the drain at its end. The branches
that coverage does not reach are the scan-mode reset bypass, which only
``scan_mode`` selects.

The tile's one surviving mutant (number 23 of its draw) inverts the select
test of row 0's argmax clear, so that row clears its argmax on the second
configuration word of a pass (select 1) instead of the first (select 0).
No stimulus at the block's ports tells it apart, and a bench of the tile
alone cannot either while it keeps the chain's rules: before the first beat
of a pass the feeder sends both configuration words, and both clears land
after the last argmax update and record of the previous pass and before the
first update of the next. ``make tile-argmax-proof``
(``scripts/tile_argmax_equiv.sh``) proves this. SymbiYosys drives the tile
and a copy with the mutant, which the script writes from ``rtl/svb_tile.sv``,
from the same free inputs and compares every output bit in every cycle.
The sender keeps the chain's rules as assumptions: scan off, configuration
words 0 and 1 only, both between passes and before a pass's first beat in
any order and spacing, one mode for all beats of a pass, the final beat
last in its block, the drain buffer never overfilled, and a pass started
only when the tile owes no result of an earlier one. Three proven lemmas
make the comparison inductive, and k-induction at depth 12 proves the
outputs equal without bound, once from the all-zero state and once from any
state that both copies share in the first cycle of the tile's reset. A
cover reaches a whole LM head pass and a cycle in which the two argmax
registers differ. With the count rule dropped, or with word 0 sent and word
1 not, the check finds a differing valid result word within 10 cycles. The
clock gates are modelled as the enables of their flops. The proof says
nothing of copies that start in different states. The check took 21.5
minutes on one core and passed (all five tasks as expected); it is not
part of CI or ``make signoff``.

An earlier draw of mutants at commit bee0d15 left
one survivor in the top, which held the reset of the feeder's block record
write at 0, a change that no port shows.

A bad expectation was seen to fail the bench: one bit flipped in each of ten
expectations (result data, the pad bit, ``res_tlast``, record fields, an APB
read, a ``apb_pslverr``, a figure bound) made its run print ``BENCH FAIL``.

The latency from the weight port to ``u_tile_s4`` cannot be seen at the ports,
so an own check measures it inside the RTL (below).

Release 1.1
-----------

Release 1.1 changes the accept rule (interface guide, Accepted-path record)
and the stream handshakes at a core reset (interface guide, Resets). The
twelve bench entries of ``design.json`` are as many as the sign-off tool
allows, so the entry of ``core_reset`` names four runs (``+test=core_reset,
load_reset,reset_outputs,reset_order``), which the bench plays in order with a
core and an APB reset between them. Each can also be played alone.

The ``tree`` run gains five LM head passes for the accept rule:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - pass
     - case
     - record (hex)
   * - 10
     - NODE_COUNT = 3, PARENT 0, 0, 1, DRAFT_TOKEN ``0xFFFFF`` for nodes 1
       and 2, KEY_LIMIT = 0
     - ``0000000100000001000fffff``, the root alone
   * - 11
     - the same tree, every key of the pass a pad at KEY_LIMIT ``0x40000``
     - the root alone
   * - 12
     - a chain of 16 nodes with DRAFT_TOKEN ``0xFFFFF``, KEY_LIMIT = 1, every
       key a pad
     - the root alone
   * - 13
     - pads and keys mixed at KEY_LIMIT ``0x80000``, draft tokens equal to
       the argmax, to a pad's key, one bit off and under a rejected parent
     - ``000091ab0000112b1857ffff``, node 12 at depth 5
   * - 14
     - the same at KEY_LIMIT ``0xFFFFF``, with an argmax of ``0xFFFFE``
     - ``000006ab000006ab146ffffe``, node 10 at depth 6

A node cannot keep ``0xFFFFF`` in a pass that has any output below KEY_LIMIT,
since every node sees every output and no sum reaches INT32 minimum, so the
mixed passes 13 and 14 exercise the ordinary rule and behave alike in both
releases. Under the 1.1 rule four earlier records change: ``edges`` pass 5
(LM head with only pads), ``random`` passes 0 and 1, and the record that
``apb_reset`` expects if its pass takes the new configuration. With these
cases, release 1.0's ``rtl/svb_accept.sv`` fails ``tree`` at pass 10
(expected ``0000000100000001000fffff``, seen ``0000000700000007042fffff``,
nodes 1 and 2 accepted), and ``edges``, ``random`` and ``apb_reset`` fail
for the same reason.

Two runs cover the core reset:

* ``load_reset`` cuts six reloads of 256 to 320 words with core resets of 2
  to 6 cycles, 20 to 200 cycles in, from a load source that keeps its beat
  through the reset. After each reload a one-block pass at K = 4,096 reads
  every word against the model.
* ``reset_outputs`` samples the four handshakes at every edge of fifteen
  core resets, three at each length from 2 to 6 cycles, with a projection's
  results, an LM head record or LM head results waiting, and fails unless
  what it expects is waiting when ``core_rst_n`` falls.

The reset monitor of every run now applies the 1.1 window: the valids low
at every edge at which ``core_rst_n`` is low, and all four handshakes low
from the third edge after the fall to the 24th after the rise. On release
1.0's RTL (commit fc552a2) the new runs fail, each played alone:

* ``load_reset``: ``core reset: weight_tready 0 act_tready 1 at edge 3 after
  core_rst_n fell``. With the monitor switched off in a scratch copy, the
  lost load word shows in the results (``pass 0 result beat 2: expected
  ... 000653c3ffff6a77, seen ... 0005fcb4ffff466d``).
* ``reset_outputs``: ``core reset: res_tvalid 1 accept_valid 0 at edge 1
  after core_rst_n fell, core_rst_n low``.

Hand mutants of the new gates in scratch copies: valids not gated by
``core_rst_n``, either ready not gated, and a loader that gated its bank
write with the reset were each caught.

At commit 7b7c710 the collector's and the accept unit's inner readies were
gated by ``core_rst_n`` as well, so that they counted a transfer exactly
when the sink saw one. Sign-off's crossing check of run make-signoff-8
failed that (``core_rst_n to u_accept.accept_valid: stage 1 of 2 ... must
feed one flip-flop of its own clock``), since the raw reset may reach no
register but its synchroniser, and the gate is gone. The units count a
transfer by the sink's ready alone, so when the synchroniser takes the fall
one edge after the valid gates, the valids must stay low until the
synchronised reset acts (interface guide, Resets).

The ``reset_order`` run checks this at the ports with a late capture.
``core_rst_n`` falls 20 ps after an edge, and the bench treats both valids
as low at that edge, as if the fall had reached the valid gates before it
and the synchroniser after it. The design can still count a transfer there.
The reset rises 20 ps before the second or third edge after that one, and
both sinks stay ready throughout. At each length, eight resets fall while a
projection pass at K = 32 sends its 384 result beats one a cycle (at beats
0, 1, 2, 63, 64, 150, 381 and 382) and two as an LM head record is first
offered. The run checks:

* both valids low at every edge from the first to the 24th after the rise,
* both readies low from the edge at which the synchronised reset acts, the
  fourth,
* every beat and record that the sinks take against the next one due, and
* that nothing more is offered until the next pass starts.

The readies follow the synchronised reset, so with a late capture they
fall at the fourth edge, as the interface guide's table gives. A scratch
copy of the bench that held them to the third edge failed on the RTL of
commit 71f26ef (``weight_tready 1 act_tready 0 at edge 3 after core_rst_n
fell``).

On that RTL ``reset_order`` passed in the bench entry at seed 11 and played alone at each seed from 1 to 16, in about
0.15 s a seed. Both sinks are always ready in this run, so the seed moves
only the weight source's stalls. On commit c727195's ``rtl/svb.sv`` and
``rtl/svb_reset.sv``, which gated the valids with ``core_rst_n`` and the
synchronised reset alone, it fails at the first two-cycle reset at every
seed tried (1, 2, 3, 4, 5, 11 and 13). At seed 11 it prints::

    BENCH FAIL reset_order: core reset: res_tvalid 1 accept_valid 0 at edge 3 after core_rst_n fell, 1 after it rose, late capture, both must be low (time 35952.3 ns, cycle 38126)

The time and cycle are those of the bench entry, and the other eleven
entries and the three other reset runs pass on that RTL. With the valid
check switched off in a scratch copy, the sink takes the beat two places
ahead (``pass 0 result beat 0: expected tlast 0 tuser 0 tdata
ffffd55f00001941, seen tlast 0 tuser 0 tdata 0000ec0f00001d11``, which is
beat 2). Played one reset at a time in scratch runs, every two-cycle reset
failed on that RTL except the one at beat 382, which leaves no beat to
offer at the third edge. Every three-cycle reset and each reset at a record
passed, since the synchronised reset acts before ``core_rst_n`` rises in the
first case and no second record waits behind the lost one in the second. A
hand mutant of 71f26ef's RTL that drops ``core_rst_low`` from the valid gate fails
``reset_order`` in the same way and passes every other run.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - what it holds
     - seen to fail on
   * - ``scripts/reset_x.sh``
     - four-state Icarus simulation of the whole top from X: no control
       output is unknown after reset, for both reset orders and each reset
       alone
     - the feeder's state reset removed (``act_tready`` unknown), the ERROR
       register's reset removed; it first found ``res_tlast`` and
       ``res_tuser`` without reset in the collector, since fixed
   * - ``scripts/latency.sh``
     - Icarus simulation of a projection pass at K = 64 with the result sink
       random and then held low: every taken beat reaches the chain register
       of ``u_tile_s4`` and ``u_tile_n2`` in order, with its data, within 8
       cycles (7 and 5 measured), and the sink did hold the weight stream
     - a limit of 6 cycles (``+limit=6``)
   * - ``scripts/scan_shift.py``
     - traces every chain of a placed database and shifts a pattern of chain
       length plus 16 bits through each chain in Verilator
     - a flop's SI pin opened (trace fails), a flop's SE pin tied to a
       functional signal (shift fails)
   * - ``scripts/check_placed.tcl``
     - unconstrained endpoints, constraints that match nothing, illegal
       macros, supply pins off their nets, SLVT share
     - an open supply pin, a macro across the die corner, a ``set_load`` on a
       port that does not exist, missing output delays, a lowered SLVT bound
   * - ``scripts/check_floorplan.py``
     - utilization, pin sides and equal slot offsets, routing layers, scan
       chains of the placed tile
     - a pin moved by one track, an opened scan input
   * - ``scripts/check_top.py``
     - the top against the routed tile's database: channels of at most
       10 um between neighbouring tiles and between the rows, east and west
       tile pins at zero offset on one net, tiles R0 on the row, site and
       0.432 x 2.16 um grid, banks in face-to-face pairs, the notch found
       from the die outline and kept clear of instances, rows, pins and
       power shapes (and of signal wires with ``--routed``), port edges and
       layers, pin and power shapes inside the die, SLVT at most 32% of the
       logic and clock cells of the top and eight tiles, signals on M7 and
       below. It reports the tile's utilization.
     - ``u_tile_s3`` moved one site east, ``u_tile_n1`` moved one row north
       (720 pin pairs 270 nm apart), bank 6 turned MY, a rectangular die
       (no notch found), a signal wire on M8 and one in the notch, a buffer
       moved into the notch. It first found the M9 supply pins 9 nm and the
       north edge's rails and vias up to 23 nm beyond the die.
   * - ``scripts/flat_timing.sh``
     - OpenSTA on the top's and the tile's netlists, with the top's SPEF and
       the tile's SPEF read into each of the eight copies, in one session for
       each corner and mode: no negative setup or hold slack in func and
       shift at SS and FF, every loaded net annotated, every register
       clocked, and every neighbour group found and met (the chain hop into
       each tile, slot 0 of each tile's activation, result and credit links,
       and the paths inside each tile). At SS the core_clk arrivals spread
       over at most 80 ps in each tile and 100 ps across the block. A tile
       whose mean arrival lies more than 20 ps from the mean of the top's
       registers is a warning.
     - the top's SPEF given as the tile's (1,468,592 SPEF lines whose net or
       pin is missing, 256,391 loaded drivers without parasitics), a tile
       netlist without its credit register (all eight credit groups empty),
       a time limit of 60 s. On the globally routed top it first found the
       tiles' registers 50 to 55 ps before the top's, the block's arrivals
       spread over 170 ps, and the result links of the first two tiles of
       each row short of hold by up to 34 ps at FF.
