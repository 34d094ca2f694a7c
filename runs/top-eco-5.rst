top-eco-5: trials of the weight inputs' hold margin and the tile delay step
===========================================================================

Trials, not ``make`` runs. Each ran the routed repair's script (or a cut
of it) on a copy of make-signoff-9's detailed-route database
(``5_2_route``, the input of that run's routed repair) in a trial folder,
with the flow's own log lines. No sign-off was run on any result. One
global route of the first layout at ea712ab (the flow of ccb07b0)
belongs here too.

Global route with the weight inputs' margin (ea712ab, 14 threads)
-----------------------------------------------------------------

With the 20 ps hold margin on the weight inputs in global route as well as
in the routed repair, the global route stage of the new layout (whose
placement and tree databases had the SHA-256 of make-signoff-9's) ended
at -19.7 ps of setup at SS, against +2.6 ps in make-signoff-9::

    weight_tvalid (in) -> input977 -> hold10776 (BUFx2, 36.2 ps) -> ... -> u_feeder.beat_select[1]

``hold10776`` sits on the port buffer's output net, ahead of every path
from ``weight_tvalid``, the feeder's control registers among them, whose
clocks arrive 115 ps before the reference register's at SS. The run was
stopped in its detailed route; e51e2f6 takes the weight inputs out of
global route's margin again, so that stage repeats make-signoff-9's.

Routed repair with 20 ps on the weight inputs (ccb07b0, 7 threads)
------------------------------------------------------------------

The first round took out the four late useful-skew stages, clocked
``u_loader.bank_data[99]`` from another leaf, and balanced the tiles (the
step of ccb07b0)::

    eco: u_tile_n1's clock pin 15.5 ps before the latest tile's at SS, clock_delay_u_tile_n1 adds 17.0 ps
    eco: u_tile_s1's clock pin 8.3 ps before the latest tile's at SS; a stage of 17.0 ps was tried and taken out
    eco: u_tile_s2's clock pin 8.8 ps before the latest tile's at SS; a stage of 17.1 ps was tried and taken out
    eco: u_tile_s3's clock pin 20.7 ps before the latest tile's at SS, clock_delay_u_tile_s3 adds 17.2 ps
    eco: u_tile_s4's clock pin 21.4 ps before the latest tile's at SS, clock_delay_u_tile_s4 adds 17.0 ps
    eco: 3 tiles delayed, tile clock pins 545.7 to 556.0 ps at SS

The flow's count of the skew across the block went from 91.4 to 85.2 ps
at SS, and the tiles' registers at FF, by their views, from 7.9 to 4.4 ps
before the top's mean. Its repair then found 283 endpoints to repair for
hold (154 in make-signoff-9) and put in 133 hold buffers (94), estimated
+12.6 ps of setup at SS and +8.0 ps of hold at FF, and sent 694 nets to
the router (336). The route's markers after each pass: 16,470, 4,572,
4,052, 2,163, 1,962, 1,929, 1,929, 1,928, 1,928, 1,906 (make-signoff-9's
round: 15,293, 2,409, 1,880, 121, 5, 0). It was stopped in its eleventh
pass. Its marker report is not written until the route ends, so where
the markers stood was not read.

Two tries before it stopped at once: the tree's nets are dont_touch in the
database (ODB-0373, the step now lifts and restores the mark), and the new
nets without a global route stopped the estimate from global routes
(EST-0005) and then ``repair_design`` (EST-0104), so the step now runs after
``skew_late_captures``.

The tile delay step and stage clean-up without the repair (e51e2f6, 14 threads)
-------------------------------------------------------------------------------

The routed repair's script of e51e2f6 with ``repair_design``, ``repair_timing`` and
``skew_late_captures`` left out: the four late stages taken out, one
register clocked from another leaf, the same three tile stages, then the
legalisation and one route of the 12 changed nets. Markers after each
pass: 14,795, 2,617, 1,876, then 2, then 0::

    eco: routed with 0 router markers

So the tile stages and the re-clocked nets route clean, and the markers
of the trial above came with its repair, whose hold buffers for the
weight inputs were the change from make-signoff-9's. 98b7ea5 gives the
weight inputs 12 ps of margin instead of 20.
make-signoff-10 then ran with 12 ps, and its route ended with 22 markers
among the weight pins (``runs/make-signoff-10.rst``); f3e812d takes the
margin off the weight inputs and takes out the leaf trim stages before
their capture registers instead.
