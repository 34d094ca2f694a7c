make-signoff-10: release 1.1's layout with the weight-input and tile mends, stopped in its routed repair
========================================================================================================

A clean checkout with an empty build folder (``/var/cache`` link made by
hand) at 11:23 UTC. Threads as in every release run: top 14 on cores 0 to
13, tile 8 on cores 7 to 14. The run did not reach sign-off: it was stopped
after the routed repair's first route, which left 22 markers.

.. list-table::
   :header-rows: 1

   * - stages
     - commit
     - time
   * - tile, synthesis to timing views (``make tile-final tile-views``)
     - e78ecdf
     - 11:23 to 12:34 UTC (detailed route 3,370 s); the final database has
       the SHA-256 of release 1.0's tile built at fc552a2
   * - top, synthesis to the tree (``make top-route``, stopped in its
       detailed route after the global route below)
     - ea712ab
     - synthesis 33 s, placement 233 s, tree 1,194 s; the placed and tree
       databases have the SHA-256 of make-signoff-9's
   * - top, global route and detailed route (``make top-route``)
     - 98b7ea5
     - 790 s and 2,126 s; global route's figures equal make-signoff-9's
       (setup +2.6 ps at SS, hold +1.3 ps at FF)
   * - ``make signoff`` from 15:37 UTC: tile up to date, the top's routed
       repair
     - 533ddd6 (flow of 98b7ea5)
     - stopped at 16:55 UTC after the first round's route (22 markers)

The global route of ea712ab, with the 20 ps hold margin on the weight
inputs in that stage, ended at -19.7 ps of setup at SS and was stopped
(``runs/top-eco-5.rst``); e51e2f6 and 98b7ea5 give that margin to the
routed repair alone, 12 ps of it in 98b7ea5.

Routed repair
-------------

The first round began from the detailed route's extracted wires with
setup +12.4 ps at SS and hold -12.8 ps at FF (the flow's margins on the
inputs in place), took out the four late useful-skew stages, clocked one
loader register from another leaf and delayed three tiles::

    eco: 3 tiles delayed, tile clock pins 545.7 to 556.0 ps at SS

The flow's count of the skew across the block came from 104.6 ps to
85.2 ps at SS. The four useful-skew stages that its skew step made took
four freed names again, and were legalised with the rest, since the cells
are now recorded after the stages are taken out. Its repair, with 12 ps
of hold margin on the weight inputs, found 218 endpoints to repair for
hold, put in 144 hold buffers, estimated +12.2 ps of setup at SS and
+8.0 ps of hold at FF, and sent 472 nets to the router. The route's
markers after each pass:

    15,696, 3,032, 2,336, 354, 265, 253, 250, 250, 250, 250, 194, 183, 113,
    102, 102, 99, 86, 688, 96, 22

make-signoff-9's first round (no margin on the weight inputs, 94 hold
buffers, 336 nets) reached 0 in its sixth pass. This route ended its
twenty passes with 22 markers (9 end-of-line keep-out, 8 metal spacing,
3 shorts, 2 end-of-line spacing on M2 to M5), every one within 4 um of the
west edge between y = 72.96 and 79.36 um, among 21 ``weight_tdata`` pins,
``weight_tlast`` and ``weight_tready``. The run was stopped there, at
16:55 UTC, since a second route and the touch-up would have taken it past
the session. The same round without its repair routed clean
(``runs/top-eco-5.rst``), so the hold buffers that the weight inputs'
margin adds, among the weight pins, are the cause.

The mend that follows (f3e812d)
-------------------------------

On this run's detailed route, 78 of the 84 weight-input endpoints with
less than 22 ps of hold at FF were the feeder's input data and key
registers (``u_feeder.in_data``, ``u_feeder.in_key``), clocked 14.0 to
24.3 ps after the top's mean at SS and 7.8 to 14.3 ps at FF behind 19 of
the tree's leaf trim stages, with at least 103.9 ps of setup at SS; the
other six (``in_mode``, ``pass_end``, ``word_link``, ``in_final``,
``state``, ``in_last``) had 16.2 to 21.6 ps of hold. f3e812d takes the
margin off the weight inputs and has the routed repair take out a leaf
trim stage before such registers when they keep 40 ps of setup at SS and
stay within 37 ps of the mean. Tried on this run's detailed route without
the repair (a cut of the routed repair's script, 2 threads):

    eco: 16 of 19 leaf trim stages before weight-input captures taken out
    probe: weight-input hold at FF now 17.7 ps
    probe: weight-input setup at SS now 12.3 ps

Three stages were kept (two would have left -9.5 and -15.0 ps of setup,
one 38.6 ps). The least hold from a weight input at FF went from 9.4 to
17.7 ps, and the port registers stayed within 39.0 ps of the mean at SS.
Flat timing put its reference 18.4 ps before the top's mean at FF in
make-signoff-9 and the tile delay step brings it about 3 ps nearer, so
17.7 ps leaves about 2 ps in flat timing: the next layout has to show it.
No route and no sign-off has been run with this mend.
