top-cts-4: the tree builder's wire buffers moved with the tree's own buffers (trials to global route)
=====================================================================================================

Two trials of the tree and global-route stages at 1 thread on one core
beside make-signoff-5, both from that run's placement (``3_place.odb`` of
commit 5417e6c, placed at 14 threads) and tile views: trial A with the flow
of commit 67d07cc (the trim sizing of top-cts-3, the slew margin of
top-grt-12 and the second setup pass of top-grt-13), trial B the same with
the change below. Figures are the flow's own; the arrivals are from
``flow/svb/arrivals.tcl`` on the global-route databases, on global-route
estimates, and those of make-signoff-5 are from its own database the same
way.

Cause
-----

make-signoff-5 failed sign-off's port skew (68.2 ps at SS against
47.2 ps, 135 of 992 port registers over, latest
``u_loader.bank_data[184]`` at 796.2 ps against a mean of 728.0 ps) and
flat timing's skew across the block (140.6 ps at SS against 100 ps). The
latest registers hang on leaves behind ``wire6347``, a wire buffer that the
tree builder's net repair put on a clock net: it stood beside its driver
``clkbuf_5_21__f_core_clk_regs`` at (60.2, 78.6) um and drove nine leaves
up to 96 um north (``clkbuf_leaf_31_core_clk_regs`` at (50.3, 174.4) um,
119.8 ps of input slew at SS). The stage moves each tree buffer to the
median of the pins that it joins, but took only the names ``clkbuf_*``
and ``delaybuf_*``, so the wire buffers stayed where the tree builder had
put them. make-signoff-4 had one such buffer too (``wire6345``, four
loads).

Change
------

The median sweep also takes every ``wire*`` instance whose output net is a
clock net.

Result
------

.. list-table::
   :header-rows: 1

   * - after global route
     - make-signoff-5 (14 threads)
     - A (1 thread)
     - B (1 thread)
   * - top's registers before the leaf trims, at the tree stage
     - 694.2 to 862.5 ps
     - 694.2 to 862.5 ps
     - 694.2 to 839.1 ps
   * - top's registers at SS
     - 804.0 to 920.1 ps, mean 830.7
     - 794.5 to 908.0 ps, mean 816.8
     - 792.5 to 881.9 ps, mean 817.1
   * - tiles' registers by their views, from the top's mean, SS / FF
     - -33.2 / -24.3 ps
     - -13.2 / -14.1 ps
     - -3.4 / -5.3 ps
   * - skew across the block, SS / FF
     - 161.6 / 122.0 ps
     - 143.7 / 113.8 ps
     - 107.5 / 82.7 ps
   * - setup SS / total, hold FF
     - -28.2 / -28.2 / -1.0 ps
     - +5.0 / 0.0 / +4.6 ps
     - -9.6 / -49.6 / +1.6 ps

On global-route estimates the skew reads higher than after extraction
(make-signoff-5: 161.6 ps here, 128.8 ps after the routed repair, 140.6 ps
in flat timing). Trial B narrows the top's registers by 26 ps at SS and
brings the tiles to within 5.3 ps of them; it misses setup at SS by 9.6 ps
after global route on ``u_feeder.arm_step[1]`` into
``u_feeder.g_mask[4].row[1]``, whose launch register is among the latest
(880.2 ps at SS) and whose capture is early, the path that make-signoff-4
ended on. The tree stage gave the same setup (-39.0 ps) in both trials. The
change is in the flow from this commit; neither trial is routed.
