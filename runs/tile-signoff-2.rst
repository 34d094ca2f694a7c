tile-signoff-2: whole sign-off run of the tile of tile-route-2
==============================================================

``signoff run signoff/svb_tile.toml`` on the layout of tile-route-2 passed
every check that applies, in both modes at SS, TT and FF:

.. code-block:: text

   SIGNOFF PASS svb_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func and shift
     - +11.7 ps
     - +29.4 ps
     - +39.2 ps
   * - hold slack, func and shift
     - +30.6 ps
     - +18.2 ps
     - +9.5 ps

The registers' clock latency spreads by 59.9 ps at SS (80 ps allowed), the
port register skew is 11.3 ps, the clock pin slew is at most 24.3 ps and the
static drop is 0.149% (1.04 mV) against 0.6%. The DRC deck finds no marker
outside the rules that stock blocks break too (16,807 such markers). The
placed cells fill 64.2% of the core. The power of ``u_tile_s0`` in the top's
workload is 9.62 mW.

The run before it failed only ``record``, whose figures still came from
tile-route-1 (cell area 3,868 um2 against 3,962 um2).

Sign-off does not trace the scan chains. ``make tile-scan-final`` traces all
3,283 flops of this ``6_final.odb`` on the four chains and shifts a pattern
through each of them (821, 821, 821 and 820 flops) in 48 s.
