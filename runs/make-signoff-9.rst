make-signoff-9: release 1.1's ``make signoff`` at ac3720d
=======================================================

The build folder of a clean checkout was empty at 04:53 UTC. Its stages
were made there by ``make`` at the commits named below, each a stage whose
inputs are the same at ac3720d (the content stamps matched, so
``make signoff`` at ac3720d rebuilt none of them). ``make signoff`` at
ac3720d then ran from 09:52 UTC: it found every stage up to date and ran
the sign-off steps. A first ``make signoff`` at e54e10e was stopped in its
tile step, since a ``--release`` run beside it failed on three rows of
``signoff/pending`` that no longer fail (the top's slew, port skew and clock
slew); ac3720d takes them out. Threads as in every release run: top 14 on cores 0 to
13, tile 8 on cores 7 to 14.

.. list-table::
   :header-rows: 1

   * - stages
     - commit
     - time
   * - tile, synthesis to timing views (its GDS at 548d9ea)
     - f56e348
     - 04:53 to 05:59 UTC (detailed route 3,271 s); the final database has
       the SHA-256 of release 1.0's tile built at fc552a2
   * - top, synthesis to detailed route
     - 548d9ea
     - synthesis 31 s (25,101 cells), placement 170 s, tree 1,046 s,
       global route 719 s, detailed route 2,031 s
   * - top, routed repair
     - 39aa29c
     - 4,488 s
   * - top, touch-up, final database, GDS and views
     - 19e2619
     - 2,351 s, 89 s, 12 s

Two earlier tries of the routed repair stopped at once on this layout:
at 548d9ea on RSZ-3006 (``repair_design`` tried to put a buffer before an
output port's buffer, which is kept from repair; nets into such cells are
now held out of that repair), and at 32ef590 on ODB-0362 (a useful-skew
stage to be taken out was still marked dont_touch). The final stage at
39aa29c stopped on its placement check (four cells over registers), which
the touch-up stage of 19e2619 mends.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - setup SS (ps)
     - hold FF (ps)
     - skew across the block, flow's count, SS (ps)
   * - placement (ideal clocks)
     - -26.7
     - +7.4 (SS)
     -
   * - tree
     - -42.6
     - +3.7
     -
   * - global route
     - +2.6
     - +1.3
     -
   * - detailed route
     - +5.0
     - -12.8
     - 104.6
   * - routed repair, first round extracted (336 nets, 0 markers)
     - +13.7
     - 0.0
     -
   * - routed repair, second round extracted (34 nets, 1 marker)
     - +12.6
     - +2.0
     - 89.4
   * - touch-up (10 nets, 0 markers), final
     - +12.9
     - +2.5
     - 90.2

The routed repair began from the detailed route's extracted wires with
the top's registers from 34.8 ps before to 62.0 ps after their mean at SS.
The four latest were registers of the feeder's mask rows behind useful-skew
stages of the global route stage, 50.0 to 62.0 ps after the mean, and the
skew across the block came to 104.6 ps by the flow's count (top registers
against the tiles' clock pins plus their views' shortest and longest clock
paths). The repair took those four stages out::

    eco: useful_skew_21 taken out, its registers 62.0 ps after the mean at SS

which brought the latest register to 41.7 ps after the mean and the skew
to 91.4 ps. Of the five port-path registers more than 37 ps from the mean
(``u_loader.bank_data``, 37.7 to 38.4 ps at SS, under the limit of
47.15 ps), one was clocked from a leaf 38.7 um away whose registers were
9.8 ps after the mean; the other four had no such leaf within 40 um. The
first round's repair held 199 nets into port buffers out of
``repair_design``, estimated +12.4 ps of setup at SS and +8.0 ps of hold at
FF, and its skew step put four new BUFx2 stages before
``u_accept.argmax[3]`` registers. Those four took the names of the stages
taken out, so the legalisation held them where they were made, over four
registers; the route did not object. The second round's hold repair and
one driver resized for slew (``place5448``, BUFx3 to BUFx6f, for
``output1153/A``) routed with one marker and left ``_41019_/Y`` at
321.6 ps. The touch-up placed the four stages (0.9 um at most), made
``_41019_`` INVx2 from INVx1 (176.8 ps) and routed 10 nets to 0 markers,
with no pin over its slew limit after extraction.

Sign-off's slack check on the final database (``signoff run --record
--only slack``, committed as e54e10e) gave setup +13.8 ps and hold +2.5 ps,
every item met; those figures replace release 1.0's in
``runs/signoff.csv``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - tile-signoff
     - SIGNOFF PASS svb_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
     - 416
   * - top-signoff
     - SIGNOFF FAIL svb (not signed off): 29 passed; failed: record; not
       applicable: frozen, antenna, rebuilt, faults
     - 1,424

``record`` failed on one figure: ``excepted_endpoints: 2004, recorded as
2000 (within 0.02)``. A count must equal its record. A ``--record --only
exceptions`` run on this layout's detailed-route database had given 2,004
before the run, but its change to ``runs/signoff.csv`` was undone on the
reading that 2% of 2,000 would allow it; the tolerance of a count is 0.02,
not 2%. The count is recorded after the run from the final database.

Every other check passed. The top's figures: setup +13.8 ps at SS,
+128.0 ps at TT, +191.4 ps at FF; hold +22.5 ps at SS, +14.8 ps at TT,
+2.5 ps at FF; in shift setup +477.7 ps at SS and the same hold; clock
skew 77.7 ps; port skew 39.1 ps at SS (``u_loader.bank_data[106]``), 31.8
at TT, 27.2 at FF, against 47.15 ps, 0 of 1,009 port registers over; clock
slew 49.8 ps at TT against 60; no pin over its slew limit (worst 315 ps at
SS); power 150.1 mW at TT; static drop 0.47%; 25,101 cells after
synthesis, 34,058 placed, 216,698 in all levels; 0 router markers and 0
deck markers in the sampled windows; endpoints timed 34,498.

A ``signoff run --release`` of the top at ac3720d, beside ``make signoff``
on cores 0 to 6, was stopped in its DRC at 10:30 UTC to free the cores for
flat timing, since it reads the same record file and cannot pass it
either; every check that it had finished passed (among them slack,
electrical, clocks, crossings, equivalence, RTL, LVS, gate simulation,
bench, coverage and mutants). The tile's ``--release`` run at 548d9ea on
core 14 gave SIGNOFF PASS svb_tile: 28 passed in 3,022 s.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - flat-timing
     - FAILED: ``flat_timing: FAIL fast func hold design -5.1 ps``, total
       -54.3 ps, worst from ``weight_tdata[110]`` into
       ``u_feeder.in_data[110]``; setup +13.8 ps at SS and +211.9 ps at FF,
       hold +22.5 ps at SS; skew across the block 99.7 ps at SS and 88.0 ps
       at FF (limit 100), each tile 59.6 and 36.3 ps (limit 80)
     - 401
   * - top-check, tile-check
     - pass
     - 8, 51
   * - tile-scan-final, top-scan-final
     - PASS 4 chains, 3,283 flops; PASS 40 chains, 32,922 flops
     - 60, 238
   * - reset-x, latency
     - pass
     - 7, 3

Flat timing counts the input budgets from the mean clock arrival of the
whole block. At FF that mean was 447.4 ps, 18.4 ps before the top's own
(465.8 ps), because the tiles' registers ran from 439.4 to 448.9 ps on
their means. The flow repairs hold on the scan, activation and ready
inputs against an arrival 20 ps earlier than the SDC's for this reason,
but leaves the weight inputs out (their setup at SS was the open miss of
earlier layouts); this layout's weight inputs met hold by +2.5 ps in
sign-off and missed by 5.1 ps flat. The hand-off step was stopped
unfinished at 10:41 UTC, so the run wrote no hand-off views.

What follows
------------

* The endpoint count (2,004) is recorded in ``runs/signoff.csv`` from this
  layout's final database (``signoff run --record --only exceptions``,
  after the run).
* Repair the weight inputs' hold with the same margin as the other inputs,
  now that setup at SS has +13.8 ps, and keep the block's skew at SS
  further from 100 ps.
* In the routed repair, record the cells after the late useful-skew stages
  are taken out, so that new stages under reused names are legalised.
