top-eco-4: the routed repair's second round on top-route-7's database
======================================================================

A trial, not a ``make`` run: the second round of 7840309 (setup by sizing
alone and hold with its 8 ps margin, on the extracted wires, then one
route of the changed nets), run at 14 threads in a trial folder on a copy
of top-route-7's repaired database (``5_3_eco``), with the flow's own
reports. No sign-off was run on its result.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold FF (ps)
   * - top-route-7's repaired database, extracted
     - -3.8
     - -1.2
   * - second round, as estimated
     - +1.8
     - +8.0
   * - second round, extracted (18 nets routed again, 0 router markers)
     - -4.5
     - +1.1

The round closed the hold miss (the loader register into the SRAM's write
data) and made the setup miss worse: the same endpoint,
``weight_tuser[21]`` into ``u_feeder.in_first``, with two of its buffers
sized up (``place3637`` to BUFx12f, ``place3613`` to BUFx10) whose nets,
routed again, came out 6.3 ps slower than their global-route estimates.
0 pins over the slew limit after the round. The top's registers ran 700.0
to 760.8 ps at SS and the flow's estimate of the skew across the block was
82.0 ps, as before the round.

So sizing on the extracted wires does not close this weight-input path
either: its nets are long (the path runs from the weight pins through the
input buffer to the feeder's input-stage logic and back), and every change
to them is timed on estimates that the route then misses by 5 to 6 ps.
