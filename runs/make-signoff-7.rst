make-signoff-7: release 1.1's first ``make signoff`` (stopped in the routed repair)
====================================================================================

``make signoff`` was started at 00:14 UTC in a clean checkout of 665aa62,
whose build folder held only the tile, built there from empty by ``make
tile-final tile-views`` at fc552a2 (23:08 to 00:14 UTC). The tile's RTL,
constraints, flow and settings are the same at both commits, so the stamps
matched and ``make signoff`` started at the top's synthesis. It was stopped
at 02:25 UTC inside the top's routed repair, because that stage's slew fix
had resized the wrong cells (below).

Stages of the top
-----------------

Synthesis 29 s (25,071 cells), placement 171 s, tree 709 s, global route
776 s, detailed route 2,826 s (0 router markers).

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - placement (ideal clocks)
     - -26.1
     - -51.3
     - +18.8 (slow)
   * - tree
     - -50.5
     - -2,001.5
     - +3.0
   * - global route
     - +1.0
     - 0.0
     - +4.2
   * - detailed route
     - -18.8
     - -134.9
     - -10.0
   * - routed repair, first round estimated
     - +7.7
     - 0.0
     - +8.0
   * - routed repair, first round extracted (149 nets routed again, 0 markers)
     - +3.1
     - 0.0
     - +1.3

After placement the worst path ran from ``u_tile_s4``'s scan output to
``scan_out[19]`` with ideal clocks, and the new paths from ``core_rst_n``
through the stream gates had 316.5 ps (``accept_valid``) and 396.1 ps
(``res_tvalid``) to spare. After detailed routing the worst setup paths at
SS ran from ``u_feeder.arm_step[1]`` into the feeder's mask rows
(``u_feeder.g_mask[14].row[5]``, -18.8 ps), which the routed repair clocks
later, and the new paths kept 242.4 ps and 322.2 ps. The tree's hold repair
did not meet RSZ-3009 in this run.

Why it was stopped
------------------

After its first round the routed repair found 13 pins over their slew
limit on the extracted wires, all loads of one net (``_09415_``, 14 pins,
driven by a ``NAND2x1_ASAP7_75t_L``). Its slew fix resized the cell that
owns each listed pin, so it made the thirteen loads larger and left each
at 482 to 501 ps against limits of 320 to 333 ps::

    eco: 13 pins over their slew limit after the second round
    eco: _40301_/B2 made AO32x2_ASAP7_75t_SL from AO32x1_ASAP7_75t_SL, slew 482.3 ps against its limit of 320.0 ps
    eco: _28716_/A made AND2x6_ASAP7_75t_SL from AND2x2_ASAP7_75t_SL, slew 490.1 ps against its limit of 320.0 ps

Sign-off's electrical check would have failed on them, so the run was
stopped and the fix (resize the driver of the net when the listed pin is
a load) went into ``flow/svb/eco.tcl`` at 7b7c710. Release 1.0's routed
repair had listed only driver pins, which is why the fault did not show
before. The next run, make-signoff-8, restarts from this build folder at
the routed repair.
