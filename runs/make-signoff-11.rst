make-signoff-11: release 1.1's layout with the reset order mend
================================================================

A clean checkout with an empty build folder (``/var/cache`` link made by
hand) at 17:24 UTC. Threads as in every release run: top 14 on cores 0 to
13, tile 8 on cores 7 to 14. The RTL differs from make-signoff-10's in the
core reset's valid gate (``u_reset.core_rst_low``), so the top was laid
out anew; the tile's inputs did not change.

.. list-table::
   :header-rows: 1

   * - stages
     - commit
     - time
   * - tile, synthesis to GDS (``make tile-final``)
     - c727195 (tile inputs as at every later commit of this run)
     - 17:24 to 18:29 UTC; the final database has the SHA-256 of release
       1.0's tile built at fc552a2 (a3738e58...)
   * - ``make signoff`` from 18:32 UTC: tile views, the top's synthesis
       to detailed route
     - ca3c8e1
     - synthesis 30 s, placement 242 s, tree 1,107 s, global route about
       12 minutes, detailed route 2,197 s
   * - the same ``make signoff``, stopped at 20:03 UTC in the routed
       repair's first route, and started again at 20:04 UTC: routed
       repair, touch-up, final database, GDS and views
     - e761ffb
     - routed repair 4,822 s, touch-up 87 s, final 80 s, GDS 11 s
   * - the same ``make signoff``: the sign-off steps
     - efeecf8 (stage inputs of e761ffb)
     - 21:28 to 22:13 UTC: tile sign-off 383 s, top sign-off 922 s, flat timing 303 s, hand-off
       876 s

The routed repair was stopped in its first route because the first
start showed the tiles running late. On the detailed route the tiles'
registers came 21.3 ps after the top's mean at SS by their views; flat
timing of that database (this run's own script on the detailed route's
parasitics, not a sign-off step) put the whole block's mean 10.6 ps after
the top's and found +0.9 ps of setup from ``weight_tuser[21]`` into
``u_feeder.in_flight[1]``, and the repair's tile step then delayed two
tiles, which took the tiles to 26.1 ps after the top's mean. 262e5ff and
e761ffb give the stream inputs 12 ps of setup margin in the repair and
skip the tile step while the tiles come more than 10 ps after the top's
mean. A first restart at 262e5ff put the margin in a file that the global
route also reads, so its global route started again; it was stopped at
once, the margin moved to the repair's own script (e761ffb), and the
global route's stamp was put back to the unchanged inputs' sums, so the
global and detailed routes of ca3c8e1 stand.

Placement
---------

The first placement of this RTL, in a scratch build, stopped in
legalisation (``DPL-0036``) on one scan-enable buffer of the loader that
``repair_design`` had put inside the pair of banks 6 and 0, 28.8 um from
the nearest free row and beyond the default reach of 27 um. ca3c8e1 gives
the placement's and the tree's legalisation a reach of 100 um; with it the
placement had no failure (largest move 90.3 um).

Routed repair
-------------

The first round took out two useful-skew stages whose registers came 59.5
and 48.0 ps after the mean at SS, and 9 of the 14 leaf trim stages before
the weight inputs' capture registers (five were kept, since their
registers would have had 23.5 to 39.5 ps of setup at SS). It moved no
tile::

    eco: the tiles' registers come 21.7 ps after the top's mean at SS by their views; no tile is delayed

Its repair sent 263 nets to the router, whose markers after each pass
were 14,469, 2,724, 2,216, 323, 95, 8, 5, 5 and 0. The second round
resized cells and routed 62 nets (14,410, 2,722, 1,973, 179, 11, 0). The
touch-up found no overlapping cell and no pin over its slew limit, so it
only extracted the wires. The flow's own figures (the flow's margins in
place, so these are lower bounds):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - skew across the block at SS (ps)
   * - detailed route
     - -8.7
     - -6.0
     - 88.2
   * - repair, first round
     - +10.4
     - +2.0
     - 88.2
   * - repair, second round
     - +14.6
     - +5.5
     - 89.4
   * - touch-up
     - +16.7
     - +5.5
     - 89.4

Flat timing of the first round's database (the same script as the
sign-off step, on that database's parasitics) gave +10.4 ps of setup at SS
(``u_feeder.arm_step[1]`` into a mask row), +5.0 ps of hold at FF, and a
spread of 80.3 ps across the block at SS, with the block's mean 11.1 ps
after the top's at SS and 4.4 ps before it at FF. The count of endpoints
under exceptions was recorded from the same database (2,006, efeecf8).

Sign-off
--------

From the run's log::

    SIGNOFF PASS svb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS svb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-9 (not released)
     - make-signoff-11
   * - top setup at SS, sign-off
     - +13.8 ps
     - +16.7 ps
   * - top hold at FF, sign-off
     - +2.5 ps
     - +5.5 ps
   * - port skew at SS
     - 39.1 ps
     - 26.5 ps
   * - clock slew
     - 49.8 ps
     - 49.9 ps
   * - endpoints under exceptions (recorded)
     - 2,004 (2,000 recorded, failed)
     - 2,006 (2,006 recorded)
   * - flat timing, setup at SS
     - +13.8 ps
     - +16.7 ps
   * - flat timing, hold at FF (func)
     - -5.1 ps (failed)
     - +2.6 ps
   * - skew across the block, SS / FF
     - 99.7 / 88.0 ps
     - 80.1 / 61.7 ps
   * - block's mean less the top's, SS / FF
     - not in its record / -18.4 ps
     - +10.3 / -4.9 ps

Flat timing judged both skew limits at both corners (80 ps in a tile,
100 ps across the block) and failed on none. The worst hold at FF in flat
timing is ``weight_tdata[117]`` into ``u_feeder.in_data[117]`` (+2.6 ps),
and the least neighbour group hold at FF is ``result_n0`` (+2.9 ps). The
crossing check passed 10 of 10 items, with ``u_reset.core_rst_low`` taken
under its ``other`` entry on the written reason alone, and the PASS_COUNT
waiver naming ``u_feeder.pass_count`` and the merged bit
``u_feeder.pass_total[7]``.

The other steps of ``make signoff``: the top's and the tile's layout
checks, the scan shift through the tile's 4 routed chains and the top's
40 (32,923 scan flops), the four-state reset simulation and the latency
check passed. The hand-off step wrote the 19
views with their ``MANIFEST`` in 876 s, and both levels' stand-alone SDCs
passed their comparison::

    signoff: 10 passed, 0 failed
    make signoff took 7740.74 s

(the time is that of the last start, from 20:04 UTC).

Notes
-----

- The flat timing figures of the detailed route and of the routed
  repair's first round above come from this run's own script run by hand
  on those databases, not from a sign-off step.
- The count of endpoints under exceptions was recorded from the routed
  repair's first-round database, not from the final one; the final sign-off
  compared it and passed.
- The weight inputs' own setup margin at SS was not read out.
- ``signoff run --release`` on the run's databases ran after ``make signoff``
  at efeecf8's stage inputs (own out folders): SIGNOFF PASS svb (30 passed)
  and SIGNOFF PASS svb_tile (28 passed). The tile's first such run, on one
  core, was stopped after 23 items and run again on 14 threads.
