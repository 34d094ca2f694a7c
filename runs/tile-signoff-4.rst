tile-signoff-4: the tile with a hold budget on its own result slot
==================================================================

Flat timing of the routed top of top-route-3 missed hold by 13.0 ps at FF on
the result words of ``u_tile_s0`` and ``u_tile_n0``, which reach the
collector with no feedthrough between. The tile's SDC had a minimum output
delay of 0 on its own result slot, so its repair left those outputs as fast
as they came. The slot now keeps at least 30 ps from the tile's clock to its
west edge (``set_output_delay -min -30``): up to 20 ps of clock window
between tile and strip registers, about 10 ps of collector hold time at FF,
and the 4 to 6 ps that flat timing loses inside a tile, less the wire from
the tile's edge to the collector.

``make tile-views tile-final`` rebuilt the tile from synthesis at commit
2e50c67 (8 threads, cores 7 to 14) in about 66 minutes, 57 of them in
detailed routing, which cleared its last 14 markers in the sixth stubborn
round. The routed repair found nothing to repair.
``signoff run signoff/svb_tile.toml -j 8`` on it:

.. code-block:: text

   finish: slow setup 12.0 ps      finish: fast setup 39.6 ps
   finish: slow hold 30.6 ps       finish: fast hold 10.0 ps
   SIGNOFF PASS svb_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-3
     - tile-signoff-4
   * - setup at SS
     - +11.7 ps
     - +12.0 ps
   * - hold at FF
     - +9.5 ps
     - +10.0 ps
   * - clock skew
     - 59.9 ps
     - 59.6 ps
   * - static drop
     - 0.149%
     - 0.149%
   * - die area (goal 6,390 um2)
     - 6,388.1 um2
     - 6,388.1 um2

The new goal on ``die_area_um2`` passes. Whether the budget closes the
result links is judged by flat timing of the next routed top, not here.
