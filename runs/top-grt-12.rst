top-grt-12: slew repair 10% inside the limit at global route (trial to global route)
======================================================================================

One trial of the global-route stage of the flow after commit 5417e6c, with
the change below, started from the tree of make-signoff-4
(``4_cts.odb`` of commit d1687f8, so without the tree-stage changes of
top-grt-11) and its tile views, at 6 threads on cores 0 to 5 beside
make-signoff-5. Figures are the flow's own, with global-route parasitics,
and slews are at SS.

Cause
-----

make-signoff-4 left 21 pins over the 320 ps slew limit at SS, 19 of them
scan-enable pins of ``u_loader.bank_data`` on one 48-load net driven by a
BUFx5 placement buffer. That net came to 282 to 290 ps at global route,
302 ps after detailed route and 334 ps after the routed repair, which did
not change any of its pins or loads but laid some of its wires again
(149 resistor segments against 148, its driver's output slew unchanged at
190 ps). Over all pins of the top above 200 ps at global route, the pin
slew after the routed repair was 15 ps lower at the median and at most
48 ps higher for 99% of them. The global-route stage repaired slew at the
limit, so such a net reached detailed route with no room.

Change
------

``repair_design_with_margin 10`` in the global-route stage: repair at
the limit, then again with slew and load 10% inside their limits. In the
second pass the nets that load a cell kept from repair (the port buffers;
199 nets here) are marked kept for its duration, because the resizer
cannot put a buffer before such a load and stops with RSZ-3006, as the
routed repair of make-signoff-3 did with a 10% margin.

Result
------

.. list-table::
   :header-rows: 1

   * - global route
     - make-signoff-4 (14 threads)
     - top-grt-12 (6 threads)
   * - pins over 320 / 300 / 288 / 272 ps
     - 1 / 44 / 126 / 229
     - 3 / 3 / 3 / 40
   * - worst pin slew
     - 349.1 ps
     - 480.6 ps
   * - ``u_loader.bank_data[28]`` scan enable
     - 281.9 ps
     - 102.2 ps
   * - setup SS / total
     - -30.0 / -148.7 ps
     - -49.4 / -255.1 ps
   * - hold FF
     - +0.2 ps
     - +1.1 ps
   * - design area
     - 78,867 um2
     - 78,881 um2

The margin pass found 39 pins over 288 ps and put 46 buffers on 39 nets;
there was no RSZ-3006. The three pins left over the limit (worst 480.6 ps
at ``_22857_/A``) are single loads of BUFx3 placement buffers in the
input band 176 um away; the repair that follows timing repair (not part of
the stage) left them unchanged when run again on the stage's database, and
the routed repair repairs them on extracted wires. The setup figure differs
from make-signoff-4 on the path from ``act_tvalid`` into the accept and
feeder clock gates, which the tree of make-signoff-4 holds at its old pin
place (top-grt-11) and which has no buffer of the margin pass; the stage
before timing repair was at -56.0 ps against -55.6 ps in make-signoff-4.
The thread count differs too. Not routed.
