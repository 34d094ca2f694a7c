top-cts-5: late leaves moved up the tree, trims on registers only, useful skew on inner registers
==================================================================================================

Trials of the tree stage and global route of commit f3d6033 from
make-signoff-5's placement, at 1 thread, in a scratch build folder, with the
flow's own figures (placement estimates for the tree, global-route estimates
after it). The tree and global route repeat across thread counts (top-route-5).

Causes read from top-route-5's databases before the change: on placement
estimates the bank links' leaves (``clknet_leaf_25`` to ``_39`` of
``core_clk_regs``) already came 39 to 58 ps after the mean of the top's
registers, behind a branch (``clkbuf_2_2_0_core_clk_regs``) 37 ps later than
its sibling after two levels, and the loader's data registers 50 to 57 ps
after it, behind up to five stacked leaf trim stages, three of them on the
nets above their leaves (a trim stage moved every load of its net, clock
buffers too). The late leaves kept that place through detailed route
(correlation 0.89 between the tree's and the routed arrivals).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5 (d39fc18)
     - trial A
     - trial B
   * - late leaves moved up one level
     - 
     - 42
     - 42
   * - registers after the tree (ps, SS, placement)
     - 766.2 to 839.1
     - 765.5 to 828.2
     - 765.5 to 828.2
   * - latest loader data register after the tree (ps; mean)
     - 838.8 (781.9)
     - 795.4 (780.5)
     - 795.4 (780.5)
   * - useful-skew buffers at global route
     - 0
     - 0
     - 25
   * - setup at SS after global route (ps)
     - -9.6
     - +3.8
     - +9.3
   * - hold at FF after global route (ps)
     - +1.6
     - +3.6
     - +3.6

Trial A ran the useful-skew step with the 10 ps threshold: the setup repair
before it had left every endpoint at 10 ps or more, and the paths into the
feeder's mask rows fell to +3.8 ps again after the hold repair. Trial B
clocked the rows later where paths had less than 30 ps (25 buffers on the
rows' leaves; the rows were clocked at 797 to 818 ps before them, against
a limit of the mean plus 40 ps, 860 ps);
its script was edited while it ran and stopped with a Tcl error after its
final report, so its database was not used. A first form of the step put
the buffer with insert_buffer, which stopped with a floating-point
exception in the detailed placer where none had run in the session; the
step now makes the buffer in the database. It also took a clock gate's
enable as a capture and would have delayed the loader's whole gated tree;
clock gates are now left out.

The committed flow (f3d6033) adds a slew margin of 25% at global route and a
second slew pass after the hold repair; it was first run at 14 threads in
top-route-6.
