top-route-5: the flow of d39fc18 from the placement of make-signoff-5, to detailed route
=========================================================================================

``make top-route`` at 14 threads in the project's own build folder, after
make-signoff-5's tile and top databases up to placement were copied into it
(their input stamps matched, so make reran nothing before the tree stage).
The flow is that of commit d39fc18: trim-stage sizing (top-cts-3), wire
buffers moved with the tree (top-cts-4), slew repaired 10% inside the
limit at global route (top-grt-12) and a second setup and hold pass there
(top-grt-13). Figures are the flow's own.

The tree stage and global route gave the same figures to the tenth of a
picosecond as trial B of top-cts-4 at 1 thread, so those two stages do not
depend on the thread count:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup total SS (ps)
     - hold FF (ps)
   * - tree (tiles -0.9 ps from the top's registers at SS, 4.9 ps at FF)
     - -39.0
     - 
     - +3.5
   * - global route (663 s)
     - -9.6
     - -49.6
     - +1.6
   * - detailed route (2,531 s, 0 router markers)
     - -14.9
     - -355.7
     - -5.5

After detailed route the top's registers ran 687.6 to 776.7 ps at SS (mean
711.8 ps; make-signoff-5 after its detailed route: 694.3 to 802.6 ps, mean
729.2 ps), the tiles' registers by their views sat 12.0 ps after the top's
mean at SS and 5.0 ps at FF (make-signoff-5: 14.2 and 11.4 ps before), and
the flow's estimate of the skew across the block was 98.2 ps at SS and
78.0 ps at FF (make-signoff-5: 128.4 and 95.2 ps). The worst setup paths
end in the feeder's ancestor-mask rows (``u_feeder.g_mask[3].row[2]``,
-14.9 ps), the decode from ``u_feeder.arm_step`` that make-signoff-4 ended
on. On global-route estimates the latest register groups were still the
bank links' slots and ``u_loader.bank_data`` (up to 881.9 ps against a mean
of 817.1 ps). The routed repair, fill, sign-off and the project's checks
were not run on this database.
