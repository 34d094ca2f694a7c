tile-route-2: the tile routed with 10 ps of hold margin
=======================================================

The routed tile of tile-route-1 held by +4.5 ps at FF, less than the 4 to
6 ps that hold inside a block can lose in flat timing at the top, and a
repair on its routed database stopped on DRT-1231 (tile-eco-1). This run
raised the hold margin of the repairs before routing instead: 16 ps after
the tree (was 10) and 14 ps after global route (was 8). It was made by
``make tile-views tile-final`` from the tile's placement of tile-place-5, on
8 threads, and took about 40 minutes.

.. code-block:: text

   cts: fast hold 14.1 ps
   grt: fast hold 14.0 ps
   route: slow setup 11.7 ps
   route: fast hold 9.5 ps
   eco: nothing to repair

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-route-2
   * - hold buffers after the tree
     - 2,375
     - 3,680
   * - cell area
     - 3,868 um2
     - 3,962 um2 (64.2% of the core)
   * - worst setup at SS, extracted
     - +7.2 ps
     - +11.7 ps
   * - worst hold at FF, extracted
     - +4.5 ps
     - +9.5 ps
   * - skew inside the tile (sign-off)
     - 60.4 ps
     - 59.9 ps
   * - static IR drop (sign-off)
     - 0.15%
     - 0.149%
   * - router markers
     - 0
     - 0

The abstract is unchanged, and the timing views moved by less than 2 ps on
the clock paths (173.5 to 243.8 ps at SS, against 174.1 to 245.7 ps). The
hold repair after the tree stopped 2 ps short of its 16 ps margin at FF,
without a warning of its own.

The first whole ``signoff run signoff/svb_tile.toml`` of this layout passed
every check but ``record``, because runs/signoff.csv still held the area of
tile-route-1 (3,868 um2 against 3,962 um2, 2% allowed). The record was
updated and the run repeated (tile-signoff-2).
