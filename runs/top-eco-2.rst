top-eco-2: routed repair in rounds on top-route-4 (flow of commit f3058f6)
=========================================================================

The routed repair of commit f3058f6 (``flow/svb/eco.tcl``, in the form it
had while running, with up to three rounds) was run by hand in a build
folder of its own on the routed database of top-route-4 (``5_2_route``,
0 router markers), with the tile views of tile-signoff-4, at 14 threads
(on 7 cores from its first detailed route on).

Round by round
--------------

Figures are the flow's own (OpenROAD on its extracted wires, both corners
in one session; from round 1 on, the scan inputs' hold is taken against an
arrival 20 ps early).

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold FF
     - what changed
   * - routed database (start)
     - -42.2 ps
     - -6.5 ps
     -
   * - round 1, repaired
     - -4.5 ps
     - +8.0 ps
     - one clock buffer before ``in_first`` and ``in_last`` (clock 673.7 ps
       against a limit of 711.4 ps), 19 slew buffers, 7 cells resized,
       143 hold buffers (126 endpoints under 8 ps)
   * - round 1, routed
     - -19.6 ps
     - +7.1 ps
     - 354 nets routed again: 15,581 markers after the first pass,
       3,530, 2,848, 671, 249 and 56 after the next, 0 after 16 passes
   * - round 2, repaired
     - -2.3 ps
     - +7.1 ps
     - 3 buffers, 4 cells resized
   * - round 2, routed
     - -42.7 ps
     - +6.9 ps
     - 14 nets routed again, 329 markers after the first pass, 0 at the
       end, about 95 minutes
   * - round 3, repaired
     - -7.8 ps
     - +6.9 ps
     - 1 buffer, 8 cells resized; its route of 10 nets was stopped

The database of round 2 was taken on to the final stage, GDS and views
(built by hand with the commands of ``flow/top.mk``); see the README for
its sign-off run.

What it shows
-------------

- The smaller hold margin works: 143 hold buffers instead of 1,984, and the
  detailed route of round 1 ended at 0 markers where the 15 ps margin of
  top-route-4 had 948 after 7 passes. Hold at FF and slew are repaired.
- The router's passes take about as long for 14 nets as for 354: the
  first pass of every route walks the whole die, and each marker near a
  new or resized cell rips up its neighbours.
- Setup on the port path does not hold through routing. Each round's
  repair brings it to -2.3 to -7.8 ps, and its route takes it back to
  -19.6 and -42.7 ps. The worst path of the final database
  (``weight_tuser[21]`` into ``u_feeder.in_final``) has the same eleven
  cells, masters and places as on top-route-4 (compared by script on both
  databases), so the repair never changed it. The likely cause, inferred
  from these figures and not checked in the tool: once
  ``global_route -start_incremental`` has run, the repair times on the
  global route's estimates, where this path is about 40 ps better than
  extracted (-2.3 ps against -42.7 ps), so it saw nothing to repair.
  A first idea, not tried: repair before the incremental global route
  starts, on the extracted wires, or give the weight inputs the 40 ps of
  estimate error as a flow-only setup margin.
- The later clock of one leaf gave the feeder's control registers about
  25 ps; their window stays limited by the 10 ps past the mean that the
  port budgets allow.

Sign-off and checks of the repaired database (round 2)
------------------------------------------------------

``signoff run signoff/svb.toml`` on the final database, GDS and views of
round 2, with the tile views of tile-signoff-4 (14 jobs, recorded):
**SIGNOFF FAIL**, 27 passed; failed: slack, electrical.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-4
     - this run
   * - setup, func, SS
     - -42.3 ps (7 endpoints)
     - -42.9 ps (6 endpoints, -142.2 ps in all), ``weight_tuser[21]`` into
       ``u_feeder.in_final``
   * - hold, func and shift, FF
     - -1.4 ps and -6.6 ps
     - +1.0 ps (met)
   * - slew at SS
     - 64 pins over 320 ps, worst 465 ps
     - 10 pins over, worst 334 ps (``u_accept.u_copy_gate.u_gate/SE``)
   * - routing, DRC (217 of 1,083 windows), LVS, clocks, IR, equiv, gatesim
     - pass
     - pass (port skew 36.7 ps against 47.2 ps, clock slew 52.0 ps, drop 0.54%)
   * - power at TT, sustained workload
     - 149.8 mW
     - 149.8 mW: tiles 77.0, banks 56.0 (estimate), strip logic 10.2,
       clock tree 6.6, leakage 1.8 (``scripts/power_split.py``)

The project's own checks on the same database:

- ``scripts/check_top.py --routed``: all checks pass.
- ``scripts/scan_shift.py``, all 40 chains with the routed tiles: PASS
  (32,906 flops, 172 s).
- ``scripts/flat_timing.sh`` with all eight routed tiles: FAIL on two
  findings, setup -30.0 ps at SS in func (``weight_tuser[21]`` into
  ``u_feeder.in_final``) and hold -9.4 ps at FF in shift (``act_tdata[25]``
  into ``u_loader.bank_data[25]``). The scan inputs' -24.5 ps of
  top-route-4 is gone. Block skew 92.3 ps at SS and 70.7 ps at FF (limit
  100), tiles at most 59.6 ps (limit 80), every neighbour group met (least
  hold at FF: ``result_n0`` +1.4 ps, ``result_s0`` +12.6 ps).

What it decided
---------------

Hold and most of the slew are closed by the routed repair with its smaller
margin; the port path's setup is not, and stays open with its figure.
