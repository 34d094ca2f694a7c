make-signoff-8: release 1.1's ``make signoff`` at 7b7c710 (not released)
========================================================================

``make signoff`` was run as one command in a clean checkout of 7b7c710,
from 02:23:43 UTC to 04:39:54 UTC (8,171 s), ending ``signoff: 8 passed,
2 failed`` (top-signoff and handoff), in the build folder of make-signoff-7. The stamps of
every stage up to the top's detailed route matched, so it began at the
top's routed repair, whose script 7b7c710 had changed. The tile was built
in that folder from empty at fc552a2 (same tile inputs), so this is not a
run from an empty build folder. Threads as in every release run: top 14 on
cores 0 to 13, tile 8 on cores 7 to 14. A CI run of 7b7c710 (``.ci/run``,
15 min, ``ci: 7 passed, 0 failed``) ran beside the routed repair's first
round.

Routed repair
-------------

The repair took 5,243 s. Its first round repeated make-signoff-7 exactly
(estimated +7.7 ps at SS and +8.0 ps at FF, 149 nets routed again, 0
markers, extracted +3.1 and +1.3 ps). The fixed slew step then resized the
driver of the 13 pins, ``_22732_``, from ``NAND2x1_ASAP7_75t_L`` to
``NAND2x2_ASAP7_75t_L``, which brought them to 251 to 276 ps against 320::

    eco: _40301_/B2 driven by _22732_, made NAND2x2_ASAP7_75t_L from NAND2x1_ASAP7_75t_L, slew 276.2 ps against its limit of 320.0 ps

The step prints a limit scaled by the first pin's slew for the later pins
of the same net (183 ps and less), which is wrong but changed no cell,
since no larger NAND2 is allowed. The second round's sizing and hold
repair (hold at FF was +1.3 ps, under the 2 ps guard) and the driver took
19 nets to route again. That route began with 14,494 markers after its
first pass and took about 35 minutes to reach 0. Extracted after it: setup
+4.3 ps at SS, hold +6.9 ps at FF, and one new pin over the slew limit,
``hold10807/A`` at 367.1 ps, the input of a hold buffer of the second
round that lies 177 um from its driver, the port buffer ``input788`` of
``scan_in[3]``, which the flow keeps from repair. Final database 84 s, GDS
11 s.

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - detailed route (make-signoff-7)
     - -18.8
     - -134.9
     - -10.0
   * - routed repair, first round extracted
     - +3.1
     - 0.0
     - +1.3
   * - routed repair, second round and slew fix extracted (19 nets, 0 markers)
     - +4.3
     - 0.0
     - +6.9

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - tile-signoff
     - SIGNOFF PASS svb_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
     - 367
   * - top-signoff
     - SIGNOFF FAIL svb (not signed off): 26 passed; failed: crossings,
       clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
       faults
     - 941

The top's figures: setup at SS +4.3 ps, TT +132.0 ps, FF +200.4 ps; hold
at FF +7.8 ps, SS +16.0 ps, TT +13.0 ps, the same in shift (setup in shift
+518.0 ps at SS); clock skew 89.5 ps; port skew 49.7 ps at SS; clock slew
81.1 ps at TT; power 149.3 mW at TT; static drop 0.47%; 25,071 cells after
synthesis. Equivalence, the RTL comparison, gate simulation (24 of 24),
bench (16 of 16), coverage, mutants, routing, DRC (217 of 1,083 windows),
LVS, grid, power, drop, slack, SDC, constraints and exceptions pass.
``record`` fails on the endpoints under exceptions, 2,970 against the
2,000 recorded for release 1.0: the bound on ``core_rst_n`` now also
covers its paths through the stream gates (and, at 7b7c710, through the
inner readies' gate into the collector and the accept unit).

What fails, and why
-------------------

* ``crossings``: ``u_feeder.pass_total[7]`` crosses into
  ``u_apb.u_pass_count_sync``. The Gray code's top bit equals the binary
  count's, and synthesis keeps one register for both under the binary
  name, so the waiver that named the Gray register alone missed it. The
  waiver now names that bit too, with the reason. The reset rule also
  failed: ``core_rst_n`` reached ``u_accept.accept_valid``, the argmax
  registers and more than 480 others through the inner readies' gate.
  The raw reset may reach no register but its synchroniser, so the inner
  gate was taken out of the RTL after this run (interface guide, Resets,
  gives the case that it covered).
* ``electrical``: ``hold10807/A`` at 367.1 ps at SS and 327.0 ps at TT
  against 320 ps (above). The slew step runs once, before the last route,
  and the last route moved this net.
* ``clocks``: port skew 49.7 ps against 47.2 ps at SS
  (``u_loader.word_last`` at 774.1 ps against a mean of 724.4 ps), and
  clock slew 81.1 ps against 60 ps at TT on
  ``u_loader.bank_data[215]``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - result
     - time (s)
   * - flat-timing
     - pass: setup +4.3 ps at SS, hold +7.8 ps at FF in func and shift;
       skew across the block 98.5 ps at SS and 77.9 ps at FF, each tile
       59.6 ps at SS and 36.3 ps at FF, every limit judged at both corners
     - 318
   * - top-check, tile-check
     - pass
     - 8, 43
   * - tile-scan-final, top-scan-final
     - PASS 4 chains, 3,283 flops; PASS 40 chains, 32,922 flops
     - 51, 156
   * - reset-x, latency
     - pass; 7 cycles to ``u_tile_s4`` and 5 to ``u_tile_n2``
     - 5, 4
   * - handoff
     - FAILED: the top's stand-alone SDC gave setup at FF in func 2.018 ps
       below the project's (198.395 against 200.413 ps), over the 1.699 ps
       allowed; every other comparison of both levels was within
     - 932

The changed skew verdict of flat timing was seen to fail once on a bad
input: a copy of this run's sessions with the fast corner's skew across the
block set to 105.0 ps, judged again with ``scripts/flat_timing.sh
--judge-only``, printed ``flat_timing: FAIL fast func skew block 105.0 ps``
and exited 1, where the unchanged copy printed ``flat_timing: PASS``.
Before this change the same input gave a WARN line and a pass.

Release
-------

The top does not pass its sign-off, so release 1.1 is not cut and no
``--release`` run was made of the top. The tile's ``--release`` run on its
databases (built from empty at fc552a2, ``-j 1`` on core 14, 00:14 to
01:10 UTC) gave SIGNOFF PASS svb_tile: 28 passed, with the figures of
release 1.0 (setup +12.0 ps at SS, hold +10.0 ps at FF, 25,829 cells).
