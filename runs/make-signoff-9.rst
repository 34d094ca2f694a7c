make-signoff-9: release 1.1's ``make signoff`` at e54e10e
=======================================================

The build folder of a clean checkout was empty at 04:53 UTC. Its stages
were made there by ``make`` at the commits named below, each a stage whose
inputs are the same at e54e10e (the content stamps matched, so
``make signoff`` at e54e10e rebuilt none of them). ``make signoff`` at
e54e10e then ran from 09:43 UTC: it found every stage up to date and ran
the sign-off steps. Threads as in every release run: top 14 on cores 0 to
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
--only slack``, before e54e10e) gave setup +13.8 ps and hold +2.5 ps,
every item met; those figures replace release 1.0's in
``runs/signoff.csv``.
