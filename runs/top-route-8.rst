top-route-8: the feeder's input-stage control packed by its sequencer, from the top's placement to sign-off
=========================================================================================================

``make signoff`` at 14 threads in a fresh clone of 695f967 whose build
folder was a copy of the project's build folder (top-route-7's tile and
top): make found the tile up to date and reran the top from its placement
stage, then every sign-off step (19:52 to 22:59 UTC; ``signoff: 9 passed, 1
failed``, the top's sign-off). Not a run from a
clean checkout. The top's sign-off was then run again on the same
databases at ae6501f, which only drops the two pending rows that this run
closed (see below).

Cause that it removes
---------------------

In top-route-7 the one setup miss at SS ran from ``weight_tuser[20]``
through the port buffer at x = 0.5 um into the feeder's sequencer logic in
the channel after the first bank column (x = 51 um), on to x = 134 um in
the channel after the second column, back to an AND4 at x = 59 um and out
again to ``u_feeder.in_first`` at x = 136 um: 331 ps from the pin, three
crossings of the bank columns, -3.3 ps. The feeder's eleven input-stage
control registers (``in_first``, ``in_last``, ``in_final``, ``in_config``,
``in_mode``, ``word_valid``, ``word_link``, ``word_select``) take their
data and enables from the weight ports and the sequencer, which sit west
of the banks, but the placer put them beside the middle stage that they
feed.

Change
------

Commit 695f967 (``flow/svb/place.tcl``): the eleven registers are packed
in a 6 x 8 um box in the middle of the channel after the first bank column
(51.25 to 57.25 um by 69.968 to 77.968 um), level with the foot of the
weight pins, and held through global placement like the gated groups. The
long wire now lies between two registers (the input stage and the middle
stage), which have a whole cycle.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - placement (231 s; ideal clocks)
     - -25.9
     - -50.4
     - +19.3
   * - tree (1,002 s)
     - -53.7
     - -145.2
     - +3.3
   * - global route (956 s; 16 useful-skew buffers)
     - +11.6
     - 0.0
     - -3.1
   * - detailed route (2,402 s, 0 router markers)
     - +18.6
     - 0.0
     - +0.1
   * - routed repair, as estimated (151 hold buffers, no useful-skew buffer)
     - +8.9
     - 0.0
     - +8.0
   * - routed repair, extracted (363 nets routed again, 0 markers)
     - +7.2
     - 0.0
     - +4.3
   * - final
     - +5.7
     - 0.0
     - +4.3

The placement's and the tree's worst setup paths are the tile's scan
outputs, as in earlier runs, which the global-route repair mends. The
routed repair took 2,847 s; its extracted slack was above the 2 ps guard
on both sides and no pin was over its slew limit, so its second round did
not run. After it the top's registers ran 727.1 to 786.9 ps at SS (mean
751.3 ps), the tiles' clock pins 549.7 to 556.7 ps, and the flow's
estimate of the skew across the block was 77.1 ps at SS and 51.6 ps at FF.

Sign-off (``signoff`` 1.6d)
---------------------------

In the run (695f967): svb_tile SIGNOFF PASS, 27 passed. svb SIGNOFF FAIL,
28 passed; failed: slack, on one item only: ``nothing fails under the
pending row svb:slack:setup/func/SS: remove the row``. Every timing item
passed:

* setup: SS +6.9 ps (``weight_tuser[21]`` into ``u_feeder.in_first``),
  TT +132.8 ps, FF +202.2 ps; shift +457.5 ps at SS;
* hold: FF +4.3 ps (``u_loader.bank_data[59]`` into
  ``u_loader.bank_data[79]``), SS +18.1 ps, TT +13.7 ps, the same in shift;
* clocks: port skew 24.2 ps at SS, 21.1 ps at TT and 19.5 ps at FF
  against 47.2 ps (0 of 993 port registers over); clock slew 36.8 ps at TT
  against 60 ps;
* electrical: 0 pins over; worst slew 316.1 ps at SS against 320 ps
  (``wire6183/A``);
* routing (0 markers), DRC, LVS, IR drop (0.468%), power (149.7 mW at
  TT on ``test=workload``), gate-level simulation, equivalence, rtl,
  structure, crossings, parasitics and record (21 of 21).

The pending rows ``svb:slack:setup/func/SS`` and ``top_routed_repair``
were removed at ae6501f, and the top's sign-off was run again on the same
databases (``signoff run signoff/svb.toml -j 14``, the recipe of
``make top-signoff``, 23:04 to 23:22 UTC): **SIGNOFF PASS svb: 29 passed**;
not applicable: lock, frozen, antenna, rebuilt, faults. Its figures are
those above, the same databases read again. Power at TT 149.7 mW: tiles
77.0, SRAM banks 56.0 (estimate), strip logic 9.9, clock tree 6.8, of it
1.8 mW leakage (``scripts/power_split.py``).

Own checks
----------

On the same databases, in the run:

* flat timing (``scripts/flat_timing.sh``, both corners, both modes, 0
  unannotated nets): PASS. Setup at SS +6.7 ps, hold at FF +4.3 ps (func
  and shift); skew across the block 75.9 ps at SS and 59.1 ps at FF
  against 100 ps; each tile's skew 59.6 ps at SS against 80 ps and its
  offset from the top's mean -10.6 to +7.8 ps against 20 ps; every
  neighbour group met, least hold at FF 14.5 ps (``result_n0``) and 10.0 ps
  inside each tile.
* top-check (channels 4.32 and 6.48 um, 2,160 link pin pairs one net each
  with 0 nm offset, the notch, pin edges, SLVT 19.2% of logic and clock
  cells, signal layers M2 to M7), tile-check, the scan shift through the
  tile's 4 chains and through all 40 routed chains of the top (32,906
  flops), the four-state reset simulation and the latency check (7 cycles
  to ``u_tile_s4``): all pass.
* hand-off: passed, both levels' views with a ``MANIFEST`` of 19 SHA-256
  sums (written before the second sign-off run; not a release).

What it decided
---------------

The weight-input path meets setup at SS with 6.9 ps to spare, 10.2 ps
better than top-route-7, but not by a shorter path: its data path is about
as long as before (334.8 ps from the pin against 330.8 ps). The long wires
are gone, but the cells are now the smallest of their kind, and a hold
buffer (``hold10452``) on the port's branch into the sequencer adds 51 ps:
it also drives two other gates of that branch (``_35435_``, ``_35440_``);
which of the three loads needed the delay was not traced. The gain is in
the capture clock: ``u_feeder.in_first`` is clocked 79 ps before the port
budget's reference at SS, behind a leaf trim stage of the tree, against 93
ps in top-route-7. The margin is small; the next run from a clean checkout
shows whether it holds. Hold delay placed after the split, on the load that
needs it, would take up to 51 ps off this path; that is not built.

Layout: ``top-route-8.png``.
