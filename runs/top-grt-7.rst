top-grt-7: feeder groups packed, ports buffered (trial to global route)
=======================================================================

A trial in a build folder of its own, on 7 threads beside the tile's
rebuild, with the tile views of tile-signoff-3. It took the first version
of the placement changes of commit 2e50c67 through the tree and global
routing.

Changes tried
-------------

The feeder's two gated groups (``u_feeder.u_in_gate``, 148 input registers,
and ``u_feeder.u_mid_gate``, 148 middle registers) were packed by script into
boxes, the input registers beside the weight pins at the height of the clock
port and the middle registers in the feeder band between the row heads, and
held FIRM through global placement. Every signal port got a buffer
(``buffer_ports``, and ``insert_buffer`` for ``scan_mode``) and its port net
was kept from repair, as was every net joining two abutting tiles. The
south pins were kept off the tracks within 0.144 um of the M5 straps, and
stacked banks were set 0.96 um apart.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - this trial
   * - strip registers at SS after the tree's trims
     - 854.2 to 945.5 ps
     - 773.5 to 812.3 ps
   * - leaf trim stages
     - 1,089
     - 462
   * - tiles' lead over the top's registers, SS / FF
     - 3.2 / 14.4 ps
     - 17.4 / 14.8 ps
   * - global route, before repair: setup SS / hold FF
     - -18.6 / -47.7 ps
     - -88.5 / -50.2 ps
   * - global route, after repair: setup SS / hold FF
     - -8.9 / +4.0 ps (top-grt-6)
     - -79.2 / +4.3 ps

The register spread of the strip fell from 91 to 39 ps, but setup at global
route was worse. The first try left the port buffers free in timing-driven
placement, which pulled 233 of them more than 10 um from their pins (up to
179 um) and gave -1,133 ps at global route, so it was stopped. Holding the
buffers at their pins fixed that, but the packing filled the rows of each
box from the south, so the 149 input registers sat in the lowest 8 um of
their box, and legalisation after the tree's hold repair pushed the weight
port buffers up to 17 um from their pins. The worst path then ran from
``weight_tdata[45]`` through a 34 fF port net, which repair may not touch,
and ten hold buffers (-79.2 ps).

The next run (commit 137bd16) spreads each group evenly over the rows of a
40 um box and locks the port buffers once they are legal.
