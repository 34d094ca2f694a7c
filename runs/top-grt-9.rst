top-grt-9: a later clock up to 35 ps past the mean on the weight-input capture registers (trial to global route, reverted)
==========================================================================================================================

A trial in a build folder of its own, from the placed and clock-tree
database of make-signoff-2 (flow of commit d4a6764, whose placement and
tree stages are those of commit fd25a91), with the tile views of
tile-signoff-4 and the global-route stage of commit fd25a91 together with
one change to ``skew_late_captures`` (``flow/svb/skew.tcl``) that was then
taken out again. It ran at 1 thread; the same stage without the change gave
the same figures at 6 threads in this folder and at 14 threads in the
release run (make-signoff-3): setup -38.0 ps at SS, hold -0.5 ps at FF
(with the flow's 20 ps input margin), setup total -273.3 ps.

Cause that it tried to remove
-----------------------------

In top-eco-2 the worst path, ``weight_tuser[21]`` into
``u_feeder.in_final``, had its capture clock 8.9 ps before the mean at SS,
and the useful-skew step left it alone: one buffer stage (about 20 ps) would
have taken it past its limit of 10 ps after the mean. Sign-off allows a
port register 47.2 ps either side of the mean at each corner.

Change tried
------------

- The limit raised to 35 ps past the mean at SS.
- A stage is added only while the register's data pin has at least 30 ps of
  hold at FF on paths from elsewhere (its own loop through the enable keeps
  its hold when its clock moves).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - fd25a91 (make-signoff-3)
     - this trial
   * - useful-skew buffers
     - 1 (``in_first``, ``in_last``: 778.7 ps)
     - 3 (``in_first``, ``in_last``: 778.7 to 818.7 ps in two stages;
       ``in_final``, ``in_mode``: 798.2 to 820.3 ps; limit 837.9 ps)
   * - setup at SS after the second setup repair (estimate)
     - -49.5 ps
     - -30.2 ps
   * - hold buffers of the global-route repair
     - 3
     - 367
   * - after global route: setup SS / total / hold FF
     - -38.0 / -273.3 / -0.5 ps
     - -41.0 / -421.9 / +0.8 ps
   * - worst slew after global route
     - 359.9 ps (2 pins over 320 ps)
     - 448.5 ps (5 pins over)

The worst path after global route runs from ``weight_tvalid`` into
``u_feeder.in_final``: 376.8 ps of data path against 335.9 ps left by the
port budget, with four nets of 16.6 to 25.3 fF between the weight pins and
the feeder's control registers. The capture clock was 8 ps before the mean
(nominal), and the 5% derate on about 820 ps of clock latency takes about
80 ps at SS from any port path.

What it decided
---------------

The change was taken out (not committed): the later clock was real, but
the global route's repair and re-route gave the time back, and slew got
worse. The weight-input setup miss is set by the data path's length
between the pins and the feeder's control registers; moving the clock
within the port window gains at most one buffer stage. The next well-founded
attempt is in placement: the control registers and their cone by the
weight pins, with the hold padding of the other loads of the same port nets
kept off the shared net.
