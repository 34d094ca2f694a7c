make-signoff-6: `make signoff` from a clean checkout of 549dd4a (release 1.0)
===============================================================================

``make signoff`` was run as one command in a fresh clone of commit 549dd4a
with an empty build folder, from 00:07:05 to 04:29:49 UTC (15,764 s, 4 h 23 min), at the
flow's fixed thread counts (tile 8 threads on cores 7 to 14, top 14 threads
on cores 0 to 13). It ended ``signoff: 10 passed``. Release 1.0 is cut from
this run. During the tile's detailed route, trial runs on the databases of
top-route-8 ran beside it on up to seven cores, one of them (the tile's
sign-off with ``--release``) on three of the tile's cores for 20 minutes,
so that stage's time (4,172 s) is longer than it would be alone. The
tile's ``--release`` run of this run went on beside the top's stages, on
core 14, which the top does not use.

The run repeats top-route-8 exactly. The DEFs, routed databases, netlists,
abstracts and timing views of both levels are byte for byte those of
top-route-8, and so are the flat timing summary and the comparison of the
tiles' models. The GDS files and the SPEFs differ in their bytes: each
SPEF's header carries the date of its run, and the GDS files carry time
stamps; the layouts in them were not compared beyond the identical DEFs.
Every figure of both sign-off reports is the same, the RTL simulation time
aside.

Stages
------

Tile: synthesis 84 s, floorplan 7 s, power grid 9 s, placement 143 s, tree
103 s, global route 324 s, detailed route 4,172 s, routed repair 48 s
(nothing to repair), fill and final database 74 s, GDS 6 s, three timing
views 17 to 20 s each. After routing: setup +12.0 ps at SS, hold +10.0 ps
at FF.

Top: placement 213 s, tree 1,073 s, global route 826 s, detailed route
2,240 s, routed repair 2,693 s, fill and final database 90 s, GDS 16 s.

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - tree
     - -53.7
     - -145.2
     - +3.3
   * - global route
     - +11.6
     - 0.0
     - -3.1
   * - detailed route (0 router markers)
     - +18.6
     - 0.0
     - +0.1
   * - routed repair, extracted (151 hold buffers, 363 nets routed again, 0 markers; its second round was not needed)
     - +7.2
     - 0.0
     - +4.3
   * - final database
     - +5.7
     - 0.0
     - +4.3

Sign-off and the project's checks
---------------------------------

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - tile-signoff
     - SIGNOFF PASS svb_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
     - 499
   * - top-signoff
     - SIGNOFF PASS svb: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults
     - 1,181
   * - flat-timing
     - pass (summary byte for byte that of top-route-8)
     - 374
   * - top-check, tile-check, tile-scan-final
     - pass; 4 chains, 3,283 flops shifted
     - 9, 52, 56
   * - top-scan-final
     - PASS 40 chains, 32,906 flops
     - 211
   * - reset-x, latency
     - pass; 7 cycles to ``u_tile_s4`` and 5 to ``u_tile_n2``
     - 8, 5
   * - handoff
     - pass: 19 views with their ``MANIFEST``
     - 1,129

The top's sign-off figures: setup at SS +6.9 ps (``weight_tuser[21]`` into
``u_feeder.in_first``), TT +132.8 ps, FF +202.2 ps; hold at FF +4.3 ps
(``u_loader.bank_data[59]`` into ``u_loader.bank_data[79]``), SS +18.1 ps,
TT +13.7 ps, the same in shift; port skew 24.2 ps at SS, 21.1 ps at TT and
19.5 ps at FF against 47.2 ps; clock slew 36.8 ps at TT against 60 ps; 0
pins over the slew limit (worst 316.1 ps at SS against 320 ps); routing 0
markers; DRC 0 markers on 217 of 1,083 windows; LVS (metal traced to the
pins) clean; static drop 0.47% on VDD and 0.45% on VSS; power 149.7 mW at
TT (``scripts/power_split.py``: tiles 76.98, SRAM banks 55.98 as an
estimate, strip logic 9.88, clock tree 6.83, of it 1.80 leakage); record
21 of 21. The tile's: setup +12.0 ps at SS, hold +10.0 ps at FF, skew
59.6 ps, port skew 11.3 ps, static drop 0.149%, power 9.62 mW, DRC 0
markers on 36 of 80 windows, mutants 29 of 30 (survivor 23, argued
equivalent in ``doc/verification.rst``). Both levels compared the lock
(``../shared/lock``) and passed it.

Flat timing: setup +6.7 ps at SS, hold +4.3 ps at FF in func and shift,
skew across the block 75.9 ps at SS and 59.1 ps at FF, each tile 59.6 ps,
the tiles' means -10.6 to +7.8 ps from the top's, every neighbour group met
(least hold 14.5 ps at FF, ``result_n0``). The hand-off step wrote the 19
views of both levels with their ``MANIFEST``; the largest difference of a
stand-alone SDC from the project's was -1.025 ps (the top's setup at SS in
func, allowance 1.050 ps).

Release bars
------------

``signoff run signoff/svb_tile.toml --release`` and ``signoff run
signoff/svb.toml --release`` were run in the same checkout on its build
folder, each with its own ``--out``, once each level's databases were
final:

* ``svb_tile`` (``-j 1`` on core 14, 03:03 to 03:59 UTC, while the top's
  stages ran): **SIGNOFF PASS svb_tile: 28 passed**; not applicable:
  frozen, macros, antenna, rebuilt, levels, faults. Release bars applied.
* ``svb`` (``-j 8`` on cores 7 to 14, 04:05 to 04:33 UTC, beside the last
  steps of ``make signoff``): **SIGNOFF PASS svb: 30 passed**; not
  applicable: frozen, antenna, rebuilt, faults. Release bars applied.

Both reports carry the same figures as the run's own sign-off. The row
``rate_below_k128`` stood in ``signoff/pending`` during both; it is the
project's own row, with no key of a sign-off check, and neither run
counted it as open. It stays open in the README.

Two more draws of the tile's DRC windows (``signoff run
signoff/svb_tile.toml --only drc --seed 2`` and ``--seed 3``, 36 of 80
windows each) ran on the tile of top-route-8, whose databases are byte for
byte this run's, and found no marker. Which windows the three draws share
was not worked out. The top's deck was run with its default draw only.

``scripts/model_vs_flat.sh`` on this run (by hand, after it): the largest
difference is 58.1 ps (``result_n1`` setup at SS, models pessimistic); the
models are optimistic by up to 55.5 ps of setup (``credit_s0`` at SS) and
34.4 ps of hold (``result_s4`` at SS).

What it decided
---------------

Both levels pass sign-off from a clean checkout, and this run is release
1.0. What stays open is in the README and the integration notes: the
result-stream limit below K = 128 (``signoff/pending``), the small setup
margin of the weight inputs (6.9 ps at SS), the optimism of the tiles'
models across a tile's edge, and the estimates that rest on the SRAM's
abstract.
