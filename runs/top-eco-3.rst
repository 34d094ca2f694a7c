top-eco-3: routed repair and sign-off of top-route-5's database
================================================================

``make signoff`` at 14 threads in the build folder that held top-route-5
(flow of d39fc18, committed as 0cae260): make reran the routed repair, fill,
the views, the tile's and the top's sign-off and the project's checks; it
was stopped during the hand-off step, which was not needed for what follows.
This is not a run from a clean checkout.

Flow figures (routed repair):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - detailed route (top-route-5)
     - -14.9
     - -355.7
     - -5.5
   * - routed repair, as its repair estimated
     - +7.0
     - 0.0
     - +8.1
   * - routed repair, extracted
     - -40.2
     - -744.5
     - +5.3

The repair's setup figure was wrong by 47 ps. Its log shows EST-0027 (no
estimated parasitics, wire-load model) before each repair: the nets that it
changed were timed by the wire-load model, not by global-route estimates, as
the stage's comments had assumed. Its four resizes and three pin swaps on the
feeder's mask decode (``u_feeder.arm_step`` through ``place5504``, a BUFx10
with 42 loads and 60.7 fF, whose far loads see 164 ps of wire) made the path
worse once extracted. A hand test on the same database with
``estimate_parasitics -global_routing`` and the extracted wires read again
before the repair showed no EST-0027.

After the repair the top's registers ran 688.8 to 775.6 ps at SS (mean
711.6 ps), and the tiles' registers by their views sat 10.0 ps after the
top's mean at SS and 3.4 ps at FF.

Sign-off (``signoff`` 1.6d):

- svb_tile: SIGNOFF PASS (the tile's database of make-signoff-5).
- svb: SIGNOFF FAIL, 26 passed; failed: clocks (port skew 53.1 ps at SS
  against 47.2 ps, ``u_loader.bank_data[199]`` at 764.7 ps against a mean of
  711.6 ps, 41 of 992 port registers over; TT 37.9 ps and FF 35.3 ps pass),
  electrical (13 pins over the 320 ps slew limit at SS, worst 354.2 ps at
  ``_23440_/C``; 14 at FF, worst 332.2 ps at ``_23865_/A``), record (setup
  moved); open: slack (setup at SS -40.2 ps, 25 endpoints, from
  ``u_feeder.arm_step[1]`` into ``u_feeder.g_mask[4].row[2]``). Hold passes
  at every corner and mode (least +6.6 ps at FF). Routing 0 markers, DRC and
  LVS pass, IR 0.47%, power 149.2 mW at TT, clock slew 46.2 ps.
- Flat timing (``scripts/flat_timing.sh``): FAIL; skew across the block
  115.5 ps at SS (660.2 to 775.6 ps; make-signoff-5: 140.6 ps), 93.2 ps at
  FF; setup at SS -40.2 ps; hold at FF -2.4 ps in func (group result_n0) and
  -5.1 ps in shift.
- top-check, tile-check, both scan shifts, reset-X and latency pass.

The 13 slew pins are the ends of long nets from single-strength gates to
SRAM and tile pins (``g_bank[0].u_bank.write`` from an INVx1 75 um away
from its loads, ``g_bank[7].u_bank.address[3]`` and ``[4]`` from OAI21x1
cells 90 um from the SRAM pins, ``g_bank[0].u_link.slot[17]`` into
``u_tile_s0``): global route estimated 275 to 295 ps there, inside the
10% margin's 288 ps or just over it, and the extraction gave 19 to 27% more.

Layout: ``top-eco-3.png``.
