top-route-6: the flow of f3d6033 from the tree stage to sign-off
=================================================================

``make signoff`` at 14 threads in the project's build folder, which held
make-signoff-5's tile and top databases up to placement: make reran the
top from the tree stage (the flow of f3d6033: late leaves moved up the
tree, trim stages on registers only, useful skew on inner captures below
30 ps at global route, slew 25% inside the limit at global route, the
routed repair timed on global-route estimates), then the tile's and the
top's sign-off, the project's checks and the hand-off step. Not a run from
a clean checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - tree (397 s)
     - 
     - -188.9
     - +2.2
   * - global route (977 s; 21 useful-skew buffers)
     - +10.7
     - 0.0
     - -3.0
   * - detailed route (2,339 s, 0 router markers)
     - +1.6
     - 0.0
     - -6.1
   * - routed repair, as estimated
     - +8.2
     - 0.0
     - +8.1
   * - routed repair, extracted (150 nets routed again, 0 markers)
     - -1.7
     - -2.8
     - +4.2

After the routed repair the top's registers ran 693.9 to 777.2 ps at SS
(mean 717.4 ps), the tiles' clock pins 504.9 to 533.1 ps, and the tiles'
registers by their views sat 9.1 ps after the top's mean at SS and 2.1 ps
at FF. The routed repair's estimate was 9.9 ps optimistic (top-eco-3:
47 ps, by the wire-load model).

Sign-off (``signoff`` 1.6d): svb_tile SIGNOFF PASS. svb SIGNOFF FAIL, 19
passed. Passed, among others: clocks (port skew 38.3 ps at SS, 39.3 ps at
TT, 39.4 ps at FF against 47.2 ps, 0 of 992 port registers over; clock
slew 47.3 ps), hold at every corner and mode (least +4.2 ps at FF),
routing (0 markers), DRC and LVS. Open: setup at SS -1.7 ps on 2
endpoints (-2.8 ps in all), ``u_feeder.arm_step[1]`` into
``u_feeder.g_mask[12].row[2]``; TT +129.1 ps, FF +192.7 ps. Failed:
electrical (2 pins over the 320 ps slew limit at SS: 330.5 ps at
``_23231_/Y`` and 325.0 ps at ``_41059_/Y``; make-signoff-5 had 15),
record, and the netlist checks gatesim, equiv, rtl, structure, crossings,
power, ir and parasitics. Those stopped on the flow's own fault: each
useful-skew buffer and its net had the same name (``useful_skew_0``), so
the written netlist declared a wire and a cell of one name, Yosys refused
it, and 21 nets were left without parasitics. The power, drop and
equivalence figures of this run were therefore not measured. The naming is
mended in 028a638, not yet run.

The project's checks: top-check, tile-check, the tile's scan shift,
reset-X and latency pass; the top's scan shift (Verilator refused the
same netlist) and the hand-off step failed on the same naming. Flat timing
failed, with 4,898 SPEF name mismatches and 69 unannotated nets from that
naming, so its figures are not sign-off grade: skew across the block
115.2 ps at SS (662.0 to 777.2 ps) and 93.0 ps at FF, setup at SS -1.7 ps,
hold at FF -3.5 ps.

The skew across the block fails on the tiles' early registers (about 43 ps
before a tile's mean, with tile means spread by the branches) against the
top's latest leaf (``clknet_leaf_76_core_clk_regs``, the collector's
record pointer, 60 ps after the mean after routing, behind a tree buffer
with one load that the late-leaf step may not empty). A trial of the tree
stage that empties such buffers and sizes each tile's last trim stage on
its own (1 thread, not committed) brought the tiles' leads from -7.4 to
2.3 ps down to 0.1 to 5.3 ps on placement estimates, and met setup at SS
by 3.1 ps after global route.

Layout: ``top-route-6.png``.
