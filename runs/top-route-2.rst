top-route-2: the top's detailed route with the whole tile outline blocked
=========================================================================

This run took the top from synthesis to detailed routing with the routed
tile of tile-route-2, the tile abstract that blocks M1 to M5 over its whole
outline, the output slew limit, the leaf trims of the register trees and a
clock buffer of its own for each SRAM. It ran in a build folder of its own
on 8 threads (``make top-final TOP_BUILD=... TOP_CPUS=8-14``). Synthesis,
floorplan, placement and the tree repeated the figures of the run before
exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - placement (ideal clocks)
     - +13.5 ps
     - -8.3 ps
     - 26,764 cells, 34.0% of the rows
   * - clock tree, after repair
     - +1.6 ps
     - +5.8 ps
     - registers 843.0 to 924.9 ps, tiles 1.7 ps ahead of the top's mean
   * - global route, before repair
     - -22.0 ps
     - -49.1 ps
     - no overflow on any layer (15.4% of the resources)
   * - global route, after repair and antennas
     - +8.2 ps
     - 0.0 ps
     - 38,375 placed instances

Blocking the tile's core margins took the global route's setup before
repair from -108.3 ps (top-grt-2) to -22.0 ps.

The detailed route is the first of the top to get past the clock port (the
pin on its M6 track, top-route-1). Its first pass left 15,126 markers, and
the third 345, but the passes from the tenth on stay between 50 and 100:

.. code-block:: text

   [INFO DRT-0195] Start 41st optimization iteration.
   [INFO DRT-0199]   Number of violations = 51.

   violation type: Rect Only            69 of 99 at the 25th pass
   bbox = (42.7680, 0.2270) - (42.7920, 0.2470) on Layer M5
   bbox = (45.2260, 103.9200) - (45.2500, 103.9680) on Layer M4

Most markers stand just above the M5 pins of the south edge (0.024 x
0.2 um), where the router's stub into each pin breaks a rule for M5 shapes,
and the rest on M4 at y 103.92 um in the strip. The pins are placed on an
even step along the edge without regard to the M5 tracks, as the clock port
was before its fix, which is the likely cause. The run had not ended when
this record was written, so no GDS, extraction or sign-off of this layout
exists. The next step is to put the south-edge pins on M5 tracks, as was done
for the clock port, and route again.
