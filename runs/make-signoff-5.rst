make-signoff-5: `make signoff` from a clean checkout of 5417e6c
=================================================================

``make signoff`` was run as one command in a fresh clone of commit 5417e6c
(the flow of make-signoff-4 with the tree stage's delay cells and the
activation handshake's own pin span of top-grt-11) with an empty build
folder, an empty HOME and a PATH of /usr/local/bin:/usr/bin:/bin, from
02:01:16 UTC. It is the first routed run of the top-grt-11 changes, and
the first at 14 threads. The trials of top-grt-12, top-grt-13, top-cts-3
and top-cts-4 ran beside it on one core (two for a few minutes).

Tile
----

Stage times: synthesis 62 s, floorplan 5 s, power grid 6 s, placement
79 s, tree 83 s, global route 171 s, detailed route 3,224 s, routed repair
39 s, fill and final database 59 s, GDS 5 s, three timing views 14 to 15 s
each. The tile's figures repeat make-signoff-4 (setup +12.0 ps at SS, hold
+10.0 ps at FF after routing), and its sign-off gives SIGNOFF PASS with 27
checks passed.

Top
---

Synthesis 30 s, floorplan 5 s, power grid 5 s, placement 198 s, tree 191 s,
global route 522 s, detailed route 2,483 s, routed repair 2,894 s, fill and
final database 91 s, GDS 13 s.

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - tree
     - -27.1
     - -130.6
     - +3.5
   * - global route
     - -28.2
     - -28.2
     - -1.0
   * - detailed route (0 router markers)
     - -45.0
     - -147.6
     - -5.9
   * - routed repair, estimate
     - +7.5
     - 0.0
     - +8.2
   * - routed repair, extracted (0 router markers, 293 nets routed again)
     - -8.4
     - -8.4
     - -1.5
   * - final database
     - -9.2
     - -9.2
     - -1.5

The tree stage's hold repair took 3,110 delay cells (208 and 2 of them made
BUFx2 on long wires in its two rounds, 80 more at the start of global
route). The tiles were left 11.2 ps ahead of the top's registers at SS and
8.1 ps at FF after four whole trim stages (make-signoff-4: -0.5 and 1.3 ps),
and the top's registers spread from 766.2 to 862.5 ps at SS on placement
estimates after the leaf trims (make-signoff-4: 756.2 to 823.8 ps). After
the routed repair the top's registers ran 693.0 to 800.8 ps at SS (mean
728.0 ps), the tiles' registers by their views sat 14.8 ps before that
mean, and the flow's estimate of the skew across the block was 128.8 ps at
SS and 95.4 ps at FF (make-signoff-4: 92.4 and 59.8 ps). The latest
registers, about 190 of them at 780 to 803 ps after routing
(``u_loader.bank_data[150]`` to ``[231]`` and the link registers of
``g_bank[5]``, ``g_bank[0]`` and ``g_bank[6]``), hang on leaves behind a
wire buffer of the tree builder (``wire6347``) that stood beside its
driver at (60.2, 78.6) um and drove nine leaves up to 96 um north; the
leaf ``clkbuf_leaf_31_core_clk_regs`` saw 119.8 ps of input slew and the
registers behind it arrived 73 ps after the mean (top-cts-4).

Sign-off and the project's checks
---------------------------------

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - tile-signoff
     - SIGNOFF PASS svb_tile: 27 passed
     - 512
   * - top-signoff
     - SIGNOFF FAIL svb (not signed off): 25 passed; failed: slack,
       clocks, electrical, record; not applicable: lock, frozen, antenna,
       rebuilt, faults
     - 1,239
   * - flat-timing
     - FAIL: skew across the block 140.6 ps at SS (limit 100 ps) and
       109.2 ps at FF (a warning there); hold -8.8 ps at FF in func and
       -14.1 ps in shift (``weight_tdata[18]`` into
       ``u_feeder.in_data[18]``); setup +12.6 ps at SS; every neighbour
       group met (least hold ``result_n0`` +9.3 ps at FF); the tiles'
       registers 20.5 to 27.0 ps before the block's mean in 13 of 16
       tile-corner pairs (a warning over 20 ps); the block's mean 16.6 ps
       before the top's at SS and 19.4 ps at FF
     - 430
   * - top-check, tile-check, tile-scan-final
     - pass; 4 chains, 3,283 flops shifted
     - 8, 59, 54
   * - top-scan-final
     - PASS 40 chains, 32,906 flops
     - 179
   * - reset-x, latency
     - pass; 7 cycles to ``u_tile_s4`` and 5 to ``u_tile_n2``
     - 8, 3
   * - handoff
     - pass: every view of both levels in build/handoff with a MANIFEST of
       19 SHA-256 sums; the stand-alone SDCs within their allowance (the
       top's at most 0.436 ps apart, the tile's 0.328 ps)
     - 1,133

Sign-off items that failed or are open:

- ``slack`` ``setup/func/SS``: -8.8 ps from ``weight_tvalid`` into
  ``u_feeder.in_final``, 1 of 16,997 endpoints (open in
  ``signoff/pending``). TT +113.4 ps, FF +179.4 ps.
- ``slack`` ``hold/func/FF`` and ``hold/shift/FF``: -1.5 ps from
  ``u_collector.g_tile[6].u_fifo.word[3]`` into the scan input of
  ``u_feeder.north_data[110]``, 2 of 16,509 endpoints, -2.1 ps in all.
  Hold at SS +18.1 ps and TT +13.7 ps.
- ``clocks`` ``port_skew`` at SS (68.2 ps against 47.2 ps, 135 of 992 port
  registers over, latest ``u_loader.bank_data[184]`` at 796.2 ps against
  a mean of 728.0 ps) and at TT (50.1 ps, 31 over); FF 39.5 ps passes.
  Clock slew 47.0 ps at TT passes.
- ``electrical`` ``slew``: 15 pins over 320 ps at SS in both modes, worst
  345.4 ps at ``_35330_/A`` and 336.7 ps at ``_36120_/A``; none at TT or
  FF.
- ``record``: cell area (5,085.2 against 5,195.7 um2) and wire length
  (430,949 against 442,597 um) moved beyond their tolerance. After the run,
  ``signoff run signoff/svb.toml --only slack,placement,routing,power
  --record`` on its build wrote 8 figures of this run to
  ``runs/signoff.csv`` (setup -0.008756 ns, hold -0.001525 ns, power
  149.24 mW, cell area, wire length, die and core area, period).

Passed with their figures: routing (0 violations, 0 of 39,276 nets open),
DRC (0 markers of the deck), LVS (metal traced to the pins, 0 opens and
shorts), static drop 0.47% on VDD and 0.44% on VSS, power 149.24 mW at TT
(``scripts/power_split.py``: tiles 76.98, SRAM banks 55.98 as an estimate,
clock tree 6.59, strip logic 9.69, leakage 1.80). The layout check found
channels of 4.32 and 6.48 um, 2,160 link pins each on one net at 0 nm, the
notch clear, 758 signal pins on their edges and SLVT at 19.2% of logic and
clock cells. ``scripts/model_vs_flat.sh`` was not run on this run.

Time
----

``make signoff`` ran from 02:01:16 to 05:52:01 UTC, 13,845 s, and ended
with exit status 2 after ``signoff: 8 passed, 2 failed`` (top-signoff,
flat-timing). The detailed routes were shorter than in make-signoff-4 (the
tile's 3,224 s against 3,443 s, the top's 2,483 s against 4,857 s, the
routed repair 2,894 s against 4,946 s).

What it decided
---------------

The tree stage's delay cells and the activation pins of top-grt-11 did not
carry over from 1 to 14 threads: global route missed setup by 28.2 ps
(trial D: +10.9 ps). The run moved the failures from setup and slew to the
clock: the tiles were left 11.2 ps ahead of the top's registers by the
whole trim stages, and a wire buffer of the tree builder left about 190
registers 52 to 75 ps late, so port skew and flat skew failed, and flat
hold failed on the weight inputs, whose budgets count from a block mean
that the early tiles pull forward. The flow after this run sizes the trim
stages (top-cts-3), moves the wire buffers with the tree (top-cts-4),
repairs slew 10% inside the limit at global route (top-grt-12) and
repairs setup again after hold there (top-grt-13); it is the next
``make signoff``.
