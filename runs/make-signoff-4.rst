make-signoff-4: `make signoff` from a clean checkout of d1687f8
=================================================================

``make signoff`` was run as one command in a fresh clone of commit d1687f8
(the flow of release 1.0 with the global-route step that straightens
failing paths, top-grt-10) on a new machine, with an empty build folder,
an empty HOME and a PATH of /usr/local/bin:/usr/bin:/bin, started at
19:59 UTC. It is the first routed run of the straightening step. Four
trials of top-grt-11 ran beside it on one core; the tile's detailed route
took 3,443 s against 3,009 s in make-signoff-3.

Tile
----

Stage times: synthesis 66 s, floorplan 7 s, power grid 6 s, placement
69 s, tree 89 s, global route 174 s, detailed route 3,443 s, routed repair
54 s, fill and final database 72 s, GDS 5 s, abstract and three timing
views 53 s. After global route the tile met setup by 13.3 ps at SS and
hold by 14.0 ps at FF, as in make-signoff-3.

Top to detailed route
---------------------

Synthesis 32 s, floorplan 4 s, power grid 4 s, placement 208 s, tree
222 s, global route 625 s, detailed route 4,857 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - tree
     - -38.7
     - -260.0
     - -4.3
   * - global route (hold with the flow's 20 ps input margin)
     - -30.0
     - -148.7
     - +0.2
   * - detailed route (0 router markers)
     - -31.0
     - -61.8
     - -1.0

The tree and global route repeat top-grt-10 to the tenth of a picosecond
(the straightening step moved the same three AND3x4 gates). After detailed
route the worst path was ``weight_tdata[60]`` into
``u_feeder.in_data[60]`` (-31.0 ps), through the eight BUFx2 hold buffers
of the tree stage that legalisation had spread over y = 71.7 to 101.9 um in
the input band (see top-grt-11). The top's registers ran 673.2 to 739.5 ps
at SS (mean 701.1 ps), the tiles' registers by their views sat 0.1 ps
before the top's mean, and the flow's estimate of the skew across the
block was 90.2 ps at SS.

Routed repair and sign-off
--------------------------

The routed repair found -37.5 ps of setup at SS and -1.0 ps of hold at FF
on the extracted wires, estimated +5.2 ps and +8.0 ps after its repair
(203 hold buffers, 12 cells resized), and routed 458 nets again in
4,946 s in all, with 0 router markers. On the extracted wires the result
was -6.2 ps of setup at SS (total -14.9 ps) and +5.2 ps of hold at FF; the
flow's estimate of the skew across the block was 92.4 ps at SS and 59.8 ps
at FF. Fill and the final database took 82 s, the GDS 12 s.

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - tile-signoff
     - SIGNOFF PASS svb_tile: 27 passed; not applicable: lock, frozen,
       macros, antenna, rebuilt, levels, faults
     - 418
   * - top-signoff
     - SIGNOFF FAIL svb (not signed off): 26 passed; failed: electrical,
       record; open: slack; not applicable: lock, frozen, antenna,
       rebuilt, faults
     - 1,137
   * - flat-timing
     - FAIL: setup -6.2 ps at SS (``u_feeder.arm_step[1]`` into
       ``u_feeder.g_mask[7].row[1]``), hold -3.6 ps at FF in func
       (``weight_tuser[20]`` into ``u_feeder.bad_mode``) and -6.6 ps in
       shift; skew across the block 95.7 ps at SS and 74.6 ps at FF; every
       neighbour group met (least hold ``result_n0`` +1.0 ps at FF); the
       warning that ``u_tile_s2``'s registers sit 20.5 ps before the
       block's mean at FF (limit 20 ps, a warning)
     - 331
   * - top-check, tile-check, tile-scan-final
     - pass; 4 chains, 3,283 flops shifted
     - 8, 48, 53
   * - top-scan-final
     - PASS 40 chains, 32,906 flops
     - 176
   * - reset-x, latency
     - pass; 7 cycles to ``u_tile_s4`` and 5 to ``u_tile_n2``
     - 6, 3
   * - handoff
     - pass: every view of both levels in build/handoff with a MANIFEST of
       19 SHA-256 sums; the stand-alone SDCs within their allowance (the
       top's at SS 0.000 ps apart, at TT 0.829 ps of setup and 2.157 ps of
       hold against 13.8 ps allowed; the tile's 0.328 ps at most)
     - 998

Sign-off items that failed or are open:

- ``slack`` ``setup/func/SS``: -6.2 ps from ``u_feeder.arm_step[1]`` into
  ``u_feeder.g_mask[7].row[1]``, 4 of 16,997 endpoints, -14.1 ps in all
  (open in ``signoff/pending``): the arming step's decode through buffers
  of 42 and 40 loads into the mask rows. TT +107.2 ps, FF +164.9 ps; hold
  +19.1 ps at SS, +12.9 ps at TT, +6.3 ps at FF, the same in shift. The
  weight inputs meet setup at every corner.
- ``electrical`` ``slew``: 21 pins over 320 ps at SS (worst 334.2 ps at
  ``u_loader.bank_data[28]$_DFF_P_/SE``, 19 of them scan-enable pins of
  ``u_loader.bank_data``), in both modes.
- ``record`` ``setup_slack_ns``: -0.006218 ns against the -0.04286 ns that
  ``runs/signoff.csv`` held from top-eco-2. After this run
  ``signoff run signoff/svb.toml --only slack --record`` on its build wrote
  the run's setup and hold slack to ``runs/signoff.csv``.

Passed with their figures: routing (0 violations, 0 opens), DRC (0
markers of the deck), LVS (metal traced to the pins), static drop 0.47% on
VDD and 0.54% on VSS, port skew 38.7 ps against 47.2 ps at SS, clock slew
51.6 ps, power 149.81 mW at TT (``scripts/power_split.py``: tiles 76.98,
SRAM banks 55.98 as an estimate, clock tree 6.62, strip logic 10.23,
leakage 1.80). The layout check found channels of 4.32 and 6.48 um, 2,160
link pins each on one net at 0 nm, the notch clear, 758 signal pins on
their edges and SLVT at 19.0% of logic and clock cells.
``scripts/model_vs_flat.sh`` was not run on this run.

Time
----

``make signoff`` ran from 20:07:55 to 01:11:35 UTC, 18,219 s, and ended
with exit status 2 after ``signoff: 8 passed, 2 failed`` (top-signoff,
flat-timing).

What it decided
---------------

The straightening step took the weight-input miss from -24.3 ps to a met
path and removed the router markers by the weight pins; the miss left is
inside the feeder (-6.2 ps), with 21 slew pins. The flow after it
(commit 2a53b40, top-grt-11) is the next ``make signoff``.
