top-grt-10: the failing paths straightened before the global-route repair (trial to global route, kept)
=======================================================================================================

A trial in a build folder of its own, at 1 thread, from the placed and
clock-tree database of make-signoff-2 (the placement and tree stages of
commit fd25a91), with the tile views of tile-signoff-4 and the global-route
stage of commit fd25a91 together with one new step. The same stage without
the step gave -38.0 ps of setup at SS at 6 threads in this folder and at
14 threads in the release run (make-signoff-3), so the figures compare.

Cause that it removes
---------------------

On the routed databases of top-route-4 and top-eco-2, and again after the
global route of make-signoff-3, the weight-input path into the feeder's
input-stage control registers ran from the weight pins at x = 0.5 um into
the feeder's logic, on to x = 134 um, back to an AND3x4 at x = 59 um and out
again to ``u_feeder.in_final`` at x = 138 um, with nets of 17.6 and
25.3 fF on either side of the AND3x4. The placer had put the gate by its
other inputs, which come from registers with time to spare.

Change
------

``straighten_critical_paths`` (``flow/svb/skew.tcl``), called in the
global-route stage after the first slew repair and before setup repair:
each gate on the 50 worst failing setup paths at SS that lies more than
5 um outside the box between the pin that drives it on the path and the pin
that it drives on the path is moved to the nearest point of that box, and
legalisation then gives it a site. Registers, clock gates, locked port
buffers, cells kept from repair and macros stay. The nets that moved are
routed again and the repair that follows times the gates' other nets.

Result
------

The step moved three AND3x4 gates of the feeder (``_40816_``, ``_40818_``
and ``_35330_``) from x = 59 um to x = 134.4 to 134.9 um.

.. list-table::
   :header-rows: 1

   * - figure
     - fd25a91 (make-signoff-3)
     - this trial
   * - setup at SS before repair
     - -101.4 ps
     - -55.6 ps after the step (-101.4 ps before it)
   * - after global route and repair: setup SS / total
     - -38.0 / -273.3 ps
     - -30.0 / -148.7 ps
   * - hold at FF (with the flow's 20 ps input margin)
     - -0.5 ps
     - +0.2 ps
   * - hold buffers of the global-route repair
     - 3
     - 370
   * - worst slew
     - 359.9 ps
     - 349.1 ps

The weight-input path into the control registers is no longer the worst.
The worst two paths after global route are now ``act_tvalid`` into the
enable of the accept unit's clock gate ``u_accept.u_copy_gate.u_gate``
(-30.0 ps; -29.0 ps in make-signoff-3, where the gate is clocked about
260 ps before the mean), and ``weight_tdata[60]`` into
``u_feeder.in_data[60]`` (-28.0 ps), which carries eight hold buffers
inserted before global route.

What it decided
---------------

The step stays in the flow (commit after the release run of make-signoff-3;
no routed run has used it yet). The next causes are the hold padding on
the gated input registers and the clock gate's enable from the activation
port.
