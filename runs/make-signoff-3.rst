make-signoff-3: `make signoff` from a clean checkout, the run of release 1.0
=============================================================================

``make signoff`` was run as one command in a fresh clone of commit fd25a91
with an empty build folder, an empty HOME and a PATH of
/usr/local/bin:/usr/bin:/bin, started at 13:38:41 UTC. It stopped after
9,574 s in the top's routed repair. The fix (commit 768648c, which changes
only ``flow/svb/eco.tcl`` and a row of ``signoff/pending``) was checked out
in the same clone and ``make signoff`` was started again at 16:22:03 UTC;
by the content stamps every stage before the routed repair was current and
was kept. Release 1.0 is commit 768648c: its flow is the flow of this run.

Tile
----

The tile was built from synthesis to its GDS and views at 8 threads. Its
final DEF, its LEF abstract and its slow timing view are byte for byte
those of tile-signoff-4 (the same SHA-256), as in make-signoff-1. Stage
times: synthesis 57 s, floorplan 6 s, power grid 6 s, placement 63 s, tree
86 s, global route 167 s, detailed route 3,009 s, routed repair 40 s, fill
61 s, GDS 4 s, abstract and three timing views 45 s.

Top to detailed route
---------------------

The top took the routed tile's views and was built at 14 threads:
synthesis 28 s, floorplan 4 s, power grid 4 s, placement 194 s, tree
175 s, global route 422 s, detailed route 5,139 s. Its outline and pins are
those of top-route-4 (the PINS section of the placed DEF has the same
SHA-256).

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
     - -38.0
     - -273.3
     - -0.5
   * - detailed route (0 router markers)
     - -44.5
     - -149.4
     - +0.1

After detailed route the top's registers ran 678.1 to 742.9 ps at SS (mean
702.8 ps), the tiles' registers by their views sat 1.3 ps before the top's
mean, and the flow's estimate of the skew across the block was 91.1 ps at SS
and 57.1 ps at FF.

The stop
--------

The routed repair of commit fd25a91 repaired slew and load 10% inside
their limits. Its first ``repair_design`` stopped with RSZ-3006 (``Failed
to insert buffer before loads for net net5462``) after ODB-1211: the net's
load was the buffer of an output port, which the flow keeps from repair.
Commit 768648c repairs slew and load at their limits again, as top-eco-2
did.

Routed repair and sign-off (commit 768648c)
-------------------------------------------

The repair found the routed database at -50.8 ps of setup at SS and
+0.1 ps of hold at FF on the extracted wires, estimated +0.4 ps and
+8.0 ps after its repair, and routed 336 nets again in 5,840 s. The router
stopped after its 20 passes with 6 markers. On the extracted wires the
result was -26.5 ps of setup at SS (total -181.8 ps) and +5.7 ps of hold at
FF; the flow's estimate of the skew across the block was 91.4 ps at SS and
56.8 ps at FF. Fill and the final database took 113 s, the GDS 17 s.

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - tile-signoff
     - SIGNOFF PASS svb_tile: 27 passed; not applicable: lock, frozen,
       macros, antenna, rebuilt, levels, faults
     - 522
   * - top-signoff
     - SIGNOFF FAIL svb (not signed off): 26 passed; failed: routing,
       electrical; open: slack; not applicable: lock, frozen, antenna,
       rebuilt, faults
     - 1,246
   * - flat-timing
     - FAIL: setup -14.9 ps at SS (``u_feeder.arm_step[1]`` into
       ``u_feeder.g_mask[7].row[3]``), hold -4.8 ps at FF in func and
       -2.3 ps in shift (``weight_tvalid`` into ``u_feeder.bad_mode``);
       skew across the block 95.0 ps at SS and 71.4 ps at FF; every
       neighbour group met (least hold ``result_n0`` +0.7 ps at FF); a
       warning that the registers of ``u_tile_s2`` sit 20.5 ps before the
       block's mean at FF (limit 20 ps, reported as a warning)
     - 400
   * - top-check
     - pass: channels 4.32 and 6.48 um, 2,160 link pins each on one net at
       0 nm, notch clear, 758 signal pins on their edges, SLVT 19.0% of
       logic and clock cells, signals on M2 to M7
     - 8
   * - tile-check, tile-scan-final
     - pass; 4 chains, 3,283 flops shifted
     - 50, 51
   * - top-scan-final
     - PASS 40 chains, 32,906 flops
     - 206
   * - reset-x, latency
     - pass; 7 cycles to ``u_tile_s4`` and 5 to ``u_tile_n2``
     - 6, 3
   * - handoff
     - FAIL: every view of both levels written to build/handoff and the tile's
       stand-alone SDCs within their allowance (0.33 ps at most); the top's
       stand-alone ``func`` SDC gave -26.396 ps of setup at SS against
       -24.264 ps with the project's SDC, 2.132 ps apart against 1.100 ps
       allowed, so the top's SDCs were not copied and no MANIFEST was
       written
     - 1,044

Sign-off items that failed or are open:

- ``slack`` ``setup/func/SS``: -24.3 ps from ``weight_tuser[21]`` into
  ``u_feeder.in_final``, 15 of 16,997 endpoints, -170.7 ps in all (open in
  ``signoff/pending``); TT +80.3 ps, FF +136.5 ps; hold +23.1 ps at SS,
  +6.4 ps at TT, +0.5 ps at FF, the same in shift.
- ``routing`` ``rules/Metal_Spacing/M3``: 6 markers between signal nets and
  VDD or VSS at x = 3.7 to 8.0 um, y = 73 to 84 um.
- ``electrical`` ``slew``: 3 pins over 320 ps at SS (worst 361.6 ps at
  ``u_feeder.mid_data[122]``), 1 at TT (328.6 ps), in both modes.

Passed with their figures: DRC (217 of 1,083 windows), LVS (metal traced to
the pins), static drop 0.47% on VDD and 0.54% on VSS, port skew 24.5 ps
against 47.2 ps at SS, clock slew 52.1 ps at TT, power 149.81 mW at TT
(``scripts/power_split.py``: tiles 76.98, SRAM banks 55.98 as an estimate,
clock tree 6.62, strip logic 10.22, leakage 1.80).

The comparison of the tiles' models with flat timing
(``scripts/model_vs_flat.sh`` on this run, run by hand after it): largest
difference 74.2 ps (``result_n1`` setup at SS, models pessimistic); models
optimistic by up to 52.9 ps of setup (``credit_n0`` at SS) and 31.8 ps of
hold (``chain_n0_n1`` at SS).

``signoff run --release`` was not run, because the top does not pass.

Time
----

The first part (commit fd25a91) ran 9,574 s, from 13:38:41 to 16:18:15
UTC; the second (commit 768648c) 9,516 s, from 16:22:03 to 19:00:39 UTC:
19,090 s in all. ``make signoff`` ended with exit status 2 after
``signoff: 7 passed, 3 failed`` (top-signoff, flat-timing, handoff).

What it decided
---------------

Release 1.0 is cut from this run, not signed off: the tile passes, the top
fails on routing and slew by the weight pins and has setup at SS open.
The step that straightens failing paths (top-grt-10) came after the
release and is the next routed run's change.
