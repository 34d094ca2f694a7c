top-grt-8: the feeder's input-stage registers packed by the weight pins (trial to global route, reverted)
=======================================================================================================

A trial in a build folder of its own, on 8 threads, from the floorplan of
top-route-4 with the tile views of tile-signoff-4 and the global-route
changes of commit f3058f6 (a later clock on capture registers that miss
setup, and a 20 ps hold margin on the scan inputs), together with two
changes that were then taken out again.

Cause that it tried to remove
-----------------------------

On top-route-4 the worst setup path at SS runs from ``weight_tuser[20]``
through the port buffer at x = 0.5 um into logic at x = 134 um, back to an
AND3x4 at x = 59 um and out again to ``u_feeder.in_final`` at x = 138 um:
the four input-stage control registers of the feeder (``in_first``,
``in_last``, ``in_final``, ``in_mode``) sat 135 um from the weight pins. It
missed setup by 42.3 ps at SS in sign-off.

Changes tried
-------------

- Placement: the five input-stage control registers packed with the 148
  gated input registers in the input box beside the weight pins (154 cells
  in 2.5 to 11.0 um by 73.968 to 113.968 um).
- Global route: slew and load repair with a margin of 20%, and hold repair
  with a margin of 15 ps instead of 8.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - this trial
   * - leaf trim stages; strip registers at SS after them
     - 478; 756.2 to 823.8 ps
     - 649; 806.4 to 879.2 ps
   * - after the tree: setup SS / hold FF
     - -38.7 / -4.3 ps
     - -36.2 / -7.1 ps
   * - after global route and repair: setup SS / hold FF
     - -43.6 / +5.9 ps
     - -136.3 / +6.3 ps

The control-register path became local (its long wires were gone) and
missed setup by 28.7 ps after the tree, 4.1 ps better, because two hold
buffers on the shared port net took 85 ps. The worst path after global
route was then ``weight_tdata[100]`` into ``u_feeder.in_data[100]``, with
eight hold buffers and a 24.6 fF net at 316.6 ps of slew: the hold repair of
the tree and of global route padded the input registers heavily. The hold
repair at 15 ps found 2,479 endpoints and inserted 2 buffers in about
seven minutes.

What it decided
---------------

Both changes were taken out (not committed). The input registers' setup
and hold window is set by their clock against the port budget's reference
register, not by their place, so the closure goes on through the routed
repair and the later clock of commit f3058f6.
