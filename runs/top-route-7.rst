top-route-7: the flow of d9a4fe8 from the tree stage to sign-off
=================================================================

``make signoff`` at 14 threads in the project's build folder, which held
make-signoff-5's tile and top-route-6's top (make-signoff-5's placement):
make reran the top from the tree stage with the flow of d9a4fe8 (single-load
tree buffers emptied in the late-leaf step, each tile's last trim stage
sized on its own, the tiles aimed 10 ps after the top's registers, and the
routed repair's slew step), then the tile's and the top's sign-off
(13:41 to 16:51 UTC). Not a run from a clean checkout.

After the top's sign-off, make started the routed repair again, because
the repair's script in the working tree had been changed after that stage
had run (the second round of commit 7840309). It was stopped within two
minutes; it had deleted the repair's database and rewritten its log. The
database was put back from a copy taken after the stage had finished, the
stage's content stamp was put back to the script that ran, and the
remaining steps of ``make signoff`` (flat timing to the hand-off) were run
one by one with ``make`` on the same final database that the top's
sign-off had read. The repair's figures below are from its log as read
during the run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - tree (991 s)
     - -51.1
     - -233.9
     - +2.2
   * - global route (778 s; 26 useful-skew buffers)
     - +1.7
     - 0.0
     - +4.3
   * - detailed route (2,282 s, 0 router markers)
     - -23.6
     - -35.8
     - -7.1
   * - routed repair, as estimated (5 useful-skew and 38 hold buffers)
     - +2.1
     - 0.0
     - +8.1
   * - routed repair, extracted (208 nets routed again, 0 markers)
     - -3.5
     - -3.5
     - -1.4
   * - slew step, extracted (1 driver resized, 2 nets routed again)
     - -3.6
     - -3.6
     - -1.2

The tree stage emptied one single-load tree buffer and moved 43 late leaves
up the tree; sizing each tile's last trim stage took the tiles' leads on
placement estimates from -3.7..5.0 ps to -2.2..2.2 ps around their aim.
After the routed repair the top's registers ran 700.3 to 762.3 ps at SS
(mean 722.7 ps; top-route-6: 693.9 to 777.2 ps), the tiles' clock pins
520.3 to 532.3 ps (top-route-6: 504.9 to 533.1 ps), and the flow's
estimate of the skew across the block was 82.0 ps at SS and 66.1 ps at FF.
The routed repair's slew step found one pin over the limit on the
extracted wires (``_41059_/Y``, an INVx1, made INVx2: 193.6 ps on the
extracted wires); routing its two nets again began with 10,344 router
markers in the first pass and took 44 minutes, and left 0 pins over. The
routed repair took 5,740 s in all.

Sign-off (``signoff`` 1.6d): svb_tile SIGNOFF PASS, 28 passed. svb SIGNOFF
FAIL, 29 passed; failed: slack only.

* Setup at SS misses by 3.3 ps on 1 endpoint, ``weight_tuser[20]`` into
  ``u_feeder.in_first`` (the weight inputs' 470 ps budget); TT +115.1 ps,
  FF +178.5 ps. Open in ``signoff/pending``.
* Hold at FF misses by 1.2 ps on 1 endpoint in both modes,
  ``u_loader.bank_data[138]`` into ``g_bank[6]``'s SRAM write data
  (``wd_in[138]``), behind two hold buffers that the routed repair put in
  on global-route estimates (+8.1 ps estimated). The SRAM's clock arrives
  157 ps after the loader register's at FF. SS +16.9 ps, TT +13.4 ps.
* Passed: clocks (port skew 32.9 ps at SS, 32.5 ps at TT, 32.0 ps at FF
  against 47.2 ps, 0 of 992 port registers over; clock slew 53.6 ps at TT
  against 60 ps), electrical (0 pins over; worst slew 312 ps at SS against
  320 ps), routing (0 markers), DRC, LVS, IR drop (0.468% on VDD), power
  (149.3 mW at TT on ``test=workload``), gate-level simulation,
  equivalence, rtl, structure, crossings, parasitics and the record of
  the figures.

Flat timing (``scripts/flat_timing.sh``, both corners, both modes, 0
unannotated nets): skew across the block 81.0 ps at SS and 80.0 ps at FF
against 100 ps (top-route-6: 115.2 and 93.0 ps); each tile's skew 59.6 ps
at SS, its offset from the block's mean -0.6 to +16.0 ps at SS and -11.0 to
0.0 ps at FF against 20 ps; every neighbour group met (least hold at FF
15.9 ps, ``result_n0``, and 10.0 ps inside each tile). It fails on the
same two endpoints as sign-off: setup at SS -2.1 ps (``weight_tuser[20]``
into ``u_feeder.in_first``) and hold at FF -1.2 ps in func and shift
(``u_loader.bank_data[138]`` into the SRAM). The weight-input hold miss of
top-route-6 (-3.5 ps) is gone.

The project's checks on the same database all pass: top-check (channels
4.32 and 6.48 um, 2,160 link pin pairs one net each with 0 nm offset, the
notch, pin edges, SLVT 19.2% of logic and clock cells, signal layers M2 to
M7), tile-check, the scan shift through the tile's 4 chains and through
all 40 routed chains of the top (32,906 flops), the four-state reset
simulation and the latency check (7 cycles to ``u_tile_s4``). The hand-off
step wrote both levels' views with a ``MANIFEST`` of 19 SHA-256 sums, every
stand-alone SDC within its allowance of the project's SDC; they are not a
release, since the top misses sign-off.

Both misses come from the routed repair timing the nets that it changes on
global-route estimates: 5.6 ps optimistic on setup and 9.5 ps on hold in
this run. A second round on the extracted wires, sizing for setup and
buffers for hold, was tried on this run's repaired database without a
route (1 thread): it estimated setup at SS from -3.8 to +1.8 ps by sizing
alone and hold at FF from -1.2 to +8.0 ps. It is in commit 7840309; with
its route (trial top-eco-4) it gave hold at FF +1.1 ps and setup at SS
-4.5 ps.

Layout: ``top-route-7.png``.
