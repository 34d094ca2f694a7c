eco1-route-1: the ECO of release 1.1 on release 1.0's routed top
=================================================================

A run of the ECO's stages with ``make`` at 14 threads in the working
tree's build folder, whose release 1.0 databases are those of
make-signoff-6 (commit 549dd4a), from commit 9393373 for the patch and
f0a7ba1 and 9ec8d7b for the place-and-route and repair stages, 11:59 to
13:56 UTC. It is not a ``make signoff`` from a clean checkout, and it is
not a release.

Patch
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - synthesis of the patched top (release 1.0's settings)
     - 25,196 cells against 25,114; 70 of the feeder's ``parent_copy``
       registers named apart from release 1.0 and paired by their input
       cones
     - 33 s
   * - RTL check (``flow/svb_eco1/changed.sh``)
     - 365 points proved, 1 not: ``step_accepted``, which feeds 27
       registers (``accepted_walk``, ``best``, ``best_depth``, ``node``)
     - 1 s
   * - patch by function (``flow/svb_eco1/patch.py``, 131,072 random cycles)
     - 286 cells copied from the patched synthesis, 29 inverters, 327
       layout nets reused, 257 cells swept
     - 20 s
   * - sign-off's equivalence check of the patched release database
       against the patched synthesis
     - PASS, 6 of 6 items
     - 26 s
   * - patch, placement, repair and route (``eco.tcl``)
     - see below
     - 3,168 s
   * - repair on the routed patch (``repair.tcl``)
     - see below
     - 2,723 s
   * - GDS, views, picture
     -
     - 12 s, about 60 s

The patch is small against release 1.0's top (33,932 placed cells): 315
cells in, 257 out, before repair. Release 1.0's own routed repair routed
363 nets again in 2,693 s.

Place and route
---------------

.. list-table::
   :header-rows: 1

   * - step (flow's figures, both corners in one session)
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - release 1.0's final database
     - +5.7
     - 0.0
     - +4.3
   * - patch placed, placement estimates for the new nets
     - +5.6
     - 0.0
     - +4.3
   * - slew and load repaired (13 buffers)
     - -107.2
     - -1,223.5
     - +4.3
   * - setup repaired, 15 widened start cells put back to their own size
     - +5.7
     - 0.0
     - +4.3
   * - routed (913 nets, 0 router markers), extracted
     - -130.4
     - -2,728.1
     - +4.9
   * - repair on the extracted wires, estimated (17 widened start cells
       put back)
     - +6.3
     - 0.0
     - +4.9
   * - routed again (1,161 nets, 0 router markers), extracted, final
     - -65.0
     - -1,121.9
     - +5.0

The patch stage added 341 cells (315 of the patch, 26 from its repair),
removed 257, changed 110 start cells by resizing, swapping pins or cloning
on the new paths, and moved none. The route began with 16,083 markers and
ended clean after eight passes. The repair stage added 18 more cells and
changed 150. Hold is met at every corner in the flow's figures, and the
skew across the block is 76.4 ps at SS (release 1.0: 75.9 ps in flat
timing).

Setup at SS misses by 65.0 ps on 27 endpoints, all in the new cones. The
worst path runs from ``u_accept.node[0]`` through release 1.0's select
decode and mux of the parent's argmax (``place3681``, 15 loads) into the
new comparison of the draft token with that argmax, a tree of OR4 cells,
and then ``eco1_cell28725`` (AOI211x1) to ``u_accept.best[1]``, whose input
slew is 128 ps on a long wire. The capture clock arrives 90 ps before the
launch clock. Both repairs timed the nets they changed on placement
estimates, and the route then made them slower by about 70 ps each time
(+5.7 to -130.4 ps, then +6.3 to -65.0 ps), so the estimate, not the logic,
is what failed. Next: time the changed nets on global-route estimates
after an incremental global route, repair by sizing on the extracted wires
as release 1.0's routed repair does, and clock the cones' capture
registers later where their own paths allow.

Process fault
-------------

At 13:56 ``make eco-top-check`` started the patch stage again, because
``eco.tcl`` had been edited after this run (to keep the repair from
removing buffers) and its stamp changed; the stage deleted
``5_patch.odb`` and ``5_patch.spef`` and overwrote its log before it was
stopped a minute later. The final database (``6_final``), its SPEF, GDS and
views were not touched. The figures of the patch stage above are from its
log as printed by ``make`` during the run. The own checks below were run
by their scripts directly on the final database.

Sign-off and own checks
-----------------------

``signoff run signoff/svb_eco1.toml -j 14 --record`` on the final
database, 13:56 to 14:18 UTC (1,294 s), ended::

    SIGNOFF FAIL svb_eco1 (not signed off): 26 passed; failed: frozen, slack, electrical, goals; not applicable: antenna, rebuilt, faults, record
    FAIL  slack        setup/func/SS: -0.065039 ns, u_accept.node[0]$_SDFFE_PP0P_/QN to u_accept.best[1]$_SDFF_PP0_/D; 27 of 16997 endpoints miss, by 1.122 ns in all
    FAIL  electrical   slew/func/SS and slew/shift/SS: 1 pins over; worst wire6183/A 0.3213 ns (at most 0.32)
    FAIL  frozen       placement: 1 changes: place5241 (removed)
    FAIL  goals        cells_removed: 258 (at most 257); nets_rerouted: 20718 (at most 1200); setup_slack_func_SS_ns: -0.065039 (at least 0.0039)

Passed: lock, design, bench (16 items), coverage (100% lines, 98.9%
branches), mutants (30 of 30, 20 of 20), gatesim (24 of 24 items: every
run on the patched synthesis and on the ECO's netlist), size, equiv
(against the patched synthesis with the release's register names), rtl
(against the patched RTL), structure, crossings, placement, macros, grid,
routing (0 markers), power (149.7 mW), ir (0.47%), drc (sampled windows),
lvs, corners, parasitics, clocks (port skew 24.6 ps, clock slew 35.4 ps),
sdc, constrained, exceptions, levels. The record wrote 19 figures of
``svb_eco1`` to ``runs/signoff.csv``. The frozen figures: 359 cells added,
258 removed, 46 resized, 0 moved, 20,718 nets rerouted. Hold: +5.0 ps at
FF, +18.4 ps at SS, +14.2 ps at TT. Setup at TT +134.4 ps and FF
+204.2 ps; shift at SS +459.9 ps.

The set targets held for the cells added (359, at most 380) and for hold
and slack at every corner but SS setup. The target for rerouted nets
counted only the nets that the ECO itself took up (913 and 1,161): the
detailed router changes the wiring of neighbours too, and the frozen check
counts every net whose wires changed.

Own checks on the final database, run by their scripts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/flat_timing.sh`` (4 threads)
     - FAIL on one finding: setup at SS -65.0 ps in func, total -1,121.9 ps
       (the same paths); hold +5.0 ps at FF and +18.4 ps at SS; shift
       setup +459.9 ps at SS; skew 76.3 ps across the block at SS and
       60.0 ps at FF, 59.6 ps in each tile
   * - ``scripts/check_top.py --routed``
     - pass (SLVT 19.2%, no wire in the notch)
   * - ``scripts/scan_shift.py``, 40 chains
     - PASS, 32,906 flops, 360 s
   * - ``scripts/reset_x.sh``, ``scripts/latency.sh`` on the patched RTL
     - pass; 7 cycles to ``u_tile_s4``

The hand-off step (``make views``) and ``signoff run --release`` were not
run on this ECO, since it does not pass sign-off.
