top-grt-13: a second setup pass after the hold repair at global route, and a hold margin on the weight inputs (trials to global route)
=======================================================================================================================================

Two trials of the global-route stage at 1 thread on one core beside
make-signoff-5, both from that run's tree-stage database (``4_cts.odb``
of commit 5417e6c, built at 14 threads) and its tile views, with the slew
margin of top-grt-12, and one probe on make-signoff-5's own global-route
database. Figures are the flow's own, with global-route parasitics.

Cause
-----

make-signoff-5 met setup at SS by -28.2 ps after global route (14
threads), on ``weight_tuser[20]`` into ``u_feeder.in_final``. On that path
a BUFx2 hold buffer (``hold10426``) drove 20.3 fF at 133.9 ps of slew and
took 69.1 ps, with 44.0 ps more in the gate after it, while the endpoint
had 25.3 ps of hold at FF. The stage repairs setup, then hold, and does
not come back to setup. On the stage's database read again, sizing that
buffer alone gave -18.7 ps (BUFx3), -23.2 ps (BUFx4) and -1.2 ps (BUFx6f)
from -39.8 ps, with hold unchanged; one more ``repair_timing -setup``
took the design from -39.8 to +11.5 ps at SS in 23 s, and a hold pass after
it left +3.5 ps at SS and +8.1 ps of hold at FF (estimates only, without
legalisation).

The same probe at the start of the routed repair of make-signoff-4 changed
nothing: its repair reached +5.2 ps on its estimates, and a second pass
with a margin of 5, 15 or 25 ps stayed between +4.3 and +7.3 ps. The
second pass therefore goes into the global-route stage only.

Trials
------

.. list-table::
   :header-rows: 1

   * - after global route
     - setup SS (ps)
     - total SS (ps)
     - hold FF (ps)
     - weight inputs, worst setup SS / hold FF with the SDC alone (ps)
   * - make-signoff-5 (14 threads)
     - -28.2
     - (see its record)
     - -1.0
     - -39.8 / +16.3
   * - A: weight inputs repaired for hold against a 15 ps earlier arrival
     - -21.9
     - -115.3
     - -13.9 (with that margin)
     - -33.5 / +9.1
   * - B: a second setup pass and a second hold pass after the hold repair
     - +0.8
     - 0.0
     - +5.3
     -

Trial A does not help: with the margin, 126 weight-input endpoints had
less than 60 ps of setup at SS (39 in make-signoff-5), and their worst hold
at FF was lower, not higher. make-signoff-5 already had at least 16.3 ps
of hold on every weight-input endpoint at FF after global route (28 of
them under 20 ps), against 2.0 ps from the tree of make-signoff-4
(top-grt-12), so the flat hold miss of make-signoff-4 may not recur; the
margin is not taken. Trial B is the flow from this commit: 8 and 2 hold
buffers in the two hold passes, 11 cells resized in the second setup pass,
one pin over the slew limit (322.9 ps at ``place5781/Y``), design area
78,732 um2. The thread count differs from make-signoff-5's, so its
placement-independent part is what the probe above shows. Not routed.
