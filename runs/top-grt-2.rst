top-grt-2: long top nets in the tile's core margins
===================================================

The global route of the top of top-cts-2 (leaf trims, old rule) ended at
-38.1 ps at SS and -5.0 ps at FF after repair, and that of the next tree
(leaf trims that are taken out again, registers 843.0 to 924.9 ps) at
-79.0 ps and -2.3 ps. Both were read in ``reports/grt_setup.rpt`` and
``grt_hold.rpt``.

Setup
-----

The worst paths were the scan outputs of ``u_tile_s4``, which run to their
ports on the strip's south edge:

.. code-block:: text

   u_tile_s4/core_clk (svb_tile)             672.0
   v u_tile_s4/scan_out[3] (svb_tile)        1038.1
   v wire2074/Y (BUFx24_ASAP7_75t_SL)        1232.8
   1540.6  510.4 1743.3 v scan_out[19] (out)
   -79.0   slack (VIOLATED)

The buffer stands east of ``u_tile_s4`` and its wire has 1.5 ns of slew at
the port. The route guides of the net were read from the database:

.. code-block:: text

   scan_out[19] guides M2 377 M3 3 M4 0 M5 0
   scan_out[18] guides M2 377 M3 2 M4 0 M5 0
   scan_out[15] guides M4 7 M3 93 M2 225

The tile's abstract blocked M1 to M5 only from 0.517 to 90.203 um, the
bloated extent of its own shapes, so the global router found a half-micron
strip of M2 tracks along the south edge under the whole south row and routed
the long scan nets there, at 46 ohm/um. Repair could not buffer them, since
no row lies under a tile. The output slew limit set in the SDC since
top-grt-1 did not help for the same reason.

The abstract now blocks M1 to M5 over the whole outline, so such nets take
the row channel or M6 and M7 over the tiles.

Hold
----

The hold misses at FF were the SRAM inputs (50 ps of hold in the SRAM's
view). In the first of the two runs their clock pins had moved with their
leaf onto the leaf trims. In the second they stayed ahead of the trims, and
the loader's gated registers still arrived 73 ps before them at FF:

.. code-block:: text

   u_loader.bank_data[35]$_DFF_P_/CLK      504.5
   g_bank[6].u_bank.g_macro[0].u_ram/clk   577.9
   -5.0   slack (VIOLATED)

.. code-block:: text

   u_loader.bank_data[88]$_DFF_P_/CLK      483.6
   g_bank[6].u_bank.g_macro[0].u_ram/clk   556.8
   -2.3   slack (VIOLATED), after four hold buffers

Each SRAM now takes the input net of its nearest leaf buffer, one buffer
ahead of that leaf's registers.
