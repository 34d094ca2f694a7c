Integration notes
=================

rhubarb-svb is placed once for each serving cluster, 16 times in the
accelerator. Each copy takes the cluster's weight stream and activation loads
at its west edge and gives results, accepted-path records and the APB port at
its south edge. This page tells you how to place, connect, power, clock and
time it. The port and register behaviour is in the interface guide
(Interface of rhubarb-svb).

Every figure here names the run that made it. The top's layout, netlist,
parasitics and sign-off figures come from run top-route-3, whose stages are
the flow of commit 409c7cd, and from its whole sign-off run. The tile's come
from run tile-signoff-3 (commit e8f343d). A later run will change them, so
check the run named beside a figure before you rely on it. Figures that rest
on the SRAM's abstract or on its typical-only timing are marked as estimates.

Outline
-------

The block's outline is a rectangle with a notch cut from its north-east
corner, where the KV-cache controller's SRAM column stands. Coordinates are in um from the
block's south-west corner, as read from the routed database of run
top-route-3.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - bounding box
     - (0, 0) to (569.376, 187.920), 569.376 x 187.920 um, 106,997 um2
   * - notch
     - (419.720, 97.200) to (569.376, 187.920), 149.656 x 90.720 um,
       13,577 um2
   * - area of the block
     - 93,420 um2
   * - tiles under the notch
     - ``u_tile_s3`` and ``u_tile_s4``, in the south row

Nothing of the block lies in the notch on any layer. The routed database has
placement and routing blockages over it, and no pin, strap or row reaches
it. The abstract (``svb.lef``) obstructs M1 to M9 and Pad over the rest of
the outline and leaves the notch open. Its SIZE is the bounding box, so your
placer must take the notch from the obstructions or from the ``notch``
property, which reads ``419.72 97.2 569.376 187.92``.

Pins
----

All signal pins lie on the west and south edges. There are none on the north
or east edge and none along the notch. The table is read from the routed
database of run top-route-3.

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 22 42

   * - edge
     - layer
     - pin shape (um)
     - span (um)
     - ports
   * - west
     - M4
     - 0.200 x 0.024
     - y 1.200 to 186.696
     - ``weight_*`` (153), ``act_*`` (270), ``core_rst_n``
   * - west
     - M6
     - 0.128 x 0.032
     - y 93.952
     - ``core_clk``, at the height of the channel between the tile rows
   * - south
     - M5
     - 0.024 x 0.200
     - x 1.296 to 192.552
     - ``res_*`` (70), ``accept_*`` (98), ``apb_*`` (83, with ``apb_clk`` at
       x 47.952 and ``apb_rst_n`` at x 65.232), ``scan_*`` (82)

The pins of each edge are spread over its span in the order of the mean
position of the cells that each one reaches, and every pin is on a track of
its layer. The south pins all lie under the strip (x below 194.832), so the
tiles' south edges carry no pin. The block's signals use M2 to M7, and M8
and M9 carry only the supply mesh.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own
registers, and every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a
4 fF load. Keep the drivers and loads outside within these, or the budgets
no longer hold. Each budget below is the time left outside the block, taken
from the top's constraints (rhubarb-svb top constraints, sections Port
budgets, Scan chains and Resets). The earliest time is 0 on every port: your
inputs must not change before the block's mean clock arrival, and the
block's outputs change no earlier than that.

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - ports
     - clock
     - functional mode (``func``)
     - shift mode (``shift``)
   * - ``weight_*``
     - ``core_clk``
     - 470 ps each way
     - 470 ps each way
   * - ``act_*``
     - ``core_clk``
     - 380 ps each way
     - 380 ps each way
   * - ``res_*``
     - ``core_clk``
     - 330 ps each way
     - 330 ps each way
   * - ``accept_*``
     - ``core_clk``
     - 420 ps each way
     - 420 ps each way
   * - ``apb_*``
     - ``apb_clk``
     - 5 ns each way
     - 5 ns each way
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - ``core_clk``
     - inputs held at 0, outputs 188.6 ps
     - 2,000 ps each way
   * - ``scan_in[39:38]``, ``scan_out[39:38]``
     - ``apb_clk``
     - inputs held at 0, outputs 188.6 ps
     - 2,000 ps each way
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - at most 943 ps from the port to the synchronisers, no hold check
     - 2,000 ps on ``core_clk`` and ``apb_clk``

The scan budgets are a fifth of the ``core_clk`` period of the mode (943 ps
in ``func``, 10 ns in ``shift``). The outputs are held to a transition of
320 ps. The clocks carry 28 ps of setup and 8 ps of hold uncertainty, and
every cell and net is derated by 5% each way, the SRAMs by 10% because
their view has no corners.

Supply and static drop
----------------------

The supply pins are the M9 straps of VDD and VSS, read from the routed
database of run top-route-3:

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 36

   * - net
     - straps (west edge of each, um)
     - width
     - length
   * - VDD
     - x = 5.4 + 10.8 n, n = 0 to 52
     - 1.6 um
     - full height (y 0 to 187.92) for the 39 straps west of the notch,
       y 0 to 96.2 for the 14 below it
   * - VSS
     - x = 2.2 + 10.8 n, n = 0 to 52
     - 1.6 um
     - as VDD

Below the pins the block's own grid (rhubarb-svb top floorplan, section
Power grid) carries the M9 straps down to M8 straps of the same width and
pitch, running east and west (VDD at y = 5.4 + 10.8 n, VSS at
y = 2.2 + 10.8 n, stopping short of the notch), and on through M7 to the
tiles and the strip. The vias between M8 and M9 are spaced 114 nm. M8 and M9
carry no signal.

Run your M9 mesh on the same pitch where it meets the block, 1.6 um
straps at x = 5.4 + 10.8 n (VDD) and 2.2 + 10.8 n (VSS) from the block's
origin, so that your straps meet the block's end to end at its south and
north edges. The 14 straps of each net below the notch end 1 um short of it
(y 96.2), so they can be joined only at the south edge. Feed every strap, and
feed it along its length where you can, because the block's figures below
assume a source along the whole of every strap.

The static drop budgets are 0.6% of 0.7 V for the tile and 2.4% for the top.
Both sign-off runs held every supply pin shape as an ideal source along its
whole length:

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - level
     - budget
     - worst static drop
     - run and sources
   * - tile
     - 0.6% (4.2 mV)
     - 0.149% (1.04 mV) on VDD, 0.148% on VSS
     - tile-signoff-3, over its 17 M6 straps of each net
   * - top
     - 2.4% (16.8 mV)
     - 0.53% (3.70 mV) on VDD, 0.49% (3.46 mV) on VSS, an estimate
     - sign-off run of top-route-3, over its 53 M9 straps of each net, each
       tile at 9.623 mW and each SRAM at 7.0 mW

The top's figure is an estimate, because each SRAM was counted at the
3.0 mW of its Liberty view at TT plus the 4 mW that the top's limits give
for its array. A cell inside a tile sees the top's drop at the tile's straps
plus the tile's own, at most 0.68% on these figures. Of the block's 2.4%,
1.87% (13.1 mV) is unused in run top-route-3. Everything above the M9
straps is left to the chip, and so is the drop along each strap between
your feed points, because the block's figures held every strap ideal from
end to end.

Clocks
------

``core_clk`` enters on M6 at the west edge (y 93.952 um), at the height of
the channel between the tile rows, and ``apb_clk`` on M5 at the south edge
(x 47.952 um). Each is timed with the same ``BUFx4_ASAP7_75t_L`` driver as
the other inputs. The clock tree is described in the top floorplan
(rhubarb-svb top floorplan, section Clock tree).

The arrivals at the top's own registers below are from the sign-off run of
top-route-3 (func mode, each register at the midpoint of its early and late
arrival). The mean is the reference of every port budget.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - spread (ps)
   * - ``core_clk``
     - SS
     - 741.1
     - 781.7
     - 908.3
     - 167.2
   * - ``core_clk``
     - TT
     - 571.9
     - 594.7
     - 719.9
     - 148.0
   * - ``core_clk``
     - FF
     - 465.9
     - 487.1
     - 609.7
     - 143.8
   * - ``apb_clk``
     - SS
     - 200.6
     - 219.6
     - 233.8
     - 33.2
   * - ``apb_clk``
     - TT
     - 146.4
     - 161.5
     - 174.1
     - 27.8
   * - ``apb_clk``
     - FF
     - 116.0
     - 128.9
     - 141.1
     - 25.1

The spread of ``core_clk`` is set by the gated feeder tree, whose far leaves
are latest. Flat timing of run top-route-3
(``scripts/flat_timing.sh``, SS and FF only) puts the tiles' clock pins at
561.8 to 568.6 ps at SS and 337.4 to 341.4 ps at FF, and each tile's own
insertion at 221.6 to 225.4 ps at SS and 130.7 to 132.1 ps at FF. The
tiles' register means lie 3.0 to 12.3 ps after the top's at SS and 13.9 to
18.0 ps before them at FF, and the whole block spreads over 167.2 ps at SS
and 164.7 ps at FF.

Operation
---------

A tree is verified in these steps:

1. Load the hidden vectors of every node on the activation port, ending with
   ``act_tlast``.
2. Write KCHUNKS, KEY_LIMIT, NODE_COUNT and the NODE registers, and write
   COMMIT. Set LOAD in the COMMIT write when the pass must use a load that you
   send after the commit.
3. Send the weights of each pass. Each pass needs its own COMMIT, which you
   can write while the previous pass runs.
4. Take the results of each pass on the result stream and, after the LM head
   pass, the record on the accept port.

The weight port runs at one beat per cycle for K of 128 or more, as long as
the result stream is taken at one beat per cycle. In projection and tree
attention with smaller K, the result stream limits the rate to K / 128.

Resets
------

Each reset is asserted asynchronously at its port and acts through a
two-flop synchroniser in its own domain, so both clocks must run while you
reset. Hold each reset low for at least two cycles of its own clock.

To bring the block up, run both clocks, assert both resets and release them
in either order. Then wait for ``act_tready`` to rise, which it does within
32 ``core_clk`` cycles after ``core_rst_n`` rises, before you write COMMIT,
because a COMMIT written while the core domain is still in reset is
discarded. The two resets are otherwise independent, and each can be used
alone (Interface of rhubarb-svb, section Resets):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - what it does
   * - ``core_rst_n``
     - Clears the feeder, the tiles, the collector, the accept unit and the
       link state, and drops any result or record not yet transferred. The
       banks keep their contents but are marked invalid, so you must load
       them again before the next pass. A commit that no pass has taken is
       discarded, and PASS_COUNT is cleared. ``weight_tready``,
       ``act_tready``, ``res_tvalid`` and ``accept_valid`` are low from the
       third ``core_clk`` edge after ``core_rst_n`` falls until at least 24
       cycles after it rises.
   * - ``apb_rst_n``
     - Returns every register to its reset value two or three ``apb_clk``
       edges after ``apb_rst_n`` falls, and leaves the core domain alone. A
       pass that has taken its commit runs on unchanged. A pending commit is
       either taken by one pass or withdrawn, and PASS_COUNT shows which.

Scan
----

``scan_mode`` and ``scan_en`` must be 0 in functional use, and the
functional constraints hold ``scan_in`` at 0 too. In shift, ``scan_mode``
and ``scan_en`` are 1 and both clocks run at 100 MHz. ``scan_mode`` also
bypasses the reset synchronisers, so the tester drives both resets in step
with the shift clocks.

The 40 chains below were traced in the routed top of run top-route-3 with
its eight tiles, and a pattern was shifted through each
(``scripts/scan_shift.py``, 32,906 flops in all):

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - ports
     - chains
     - clock
     - flops in each chain
   * - ``scan_in[4t+3:4t]``
     - the four chains of tile ``t``, with ``u_tile_s0`` to ``u_tile_s4``
       as ``t`` = 0 to 4 and ``u_tile_n0`` to ``u_tile_n2`` as 5 to 7
     - ``core_clk``
     - 821, 821, 821, 820
   * - ``scan_in[37:32]``
     - the top's own
     - ``core_clk``
     - 954 in chain 32, 956 in 33 to 37
   * - ``scan_in[39:38]``
     - the top's own
     - ``apb_clk``
     - 454

``scan_out`` is numbered alike. Every scan flop has only a QN output, so a
chain of odd length gives its data out inverted. Of these, the 24 tile
chains of 821 flops invert and the others do not.

Power figures
-------------

These are estimates at TT, because the SRAM banks are counted at their
Liberty figure plus the 4 mW a bank of the top's limits. The activity comes
from the testbench run ``test=workload`` (one pass in each mode at
K = 4,096, ``core_clk`` at 0.943 ns, 14,266 ns simulated without cell
delays, so glitch power is left out). The tile's figure is that of
``u_tile_s0`` in the same testbench run, and the top counts every copy with
it. The
split is by ``scripts/power_split.py`` from the sign-off runs of top-route-3
and tile-signoff-3:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - part of ``svb``
     - dynamic (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - tiles, 8 x 9.623 mW
     - 76.28
     - 0.699
     - 76.98
     - 50.1%
   * - SRAM banks, 8 x (3.0 + 4) mW
     - 54.95
     - 1.031
     - 55.98
     - 36.4%
   * - clock tree of the strip
     - 10.03
     - 0.009
     - 10.04
     - 6.5%
   * - strip logic (registers and gates)
     - 10.69
     - 0.067
     - 10.76
     - 7.0%
   * - total
     - 151.95
     - 1.806
     - 153.76
     -

Leakage is 1.806 mW of the total (1.2%). Inside a tile, the clock tree takes
1.93 mW and the registers and gates 7.69 mW of the 9.62 mW, leakage
(0.087 mW) included.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/handoff``, with a
``MANIFEST`` of their SHA-256 sums that you can check with
``sha256sum -c MANIFEST`` in that folder. It has not yet been run as one
command on this flow. The timing models and stand-alone SDCs quoted below
were written by the same scripts run directly on the files of runs
top-route-3 and tile-signoff-3.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - file
     - contents
     - made by
   * - ``svb/svb.gds``
     - layout of the top with the tiles merged
     - top-route-3, 409c7cd
   * - ``svb/svb.lef``
     - abstract, with the notch open and named in ``notch``
     - top-route-3, 409c7cd
   * - ``svb/svb.v``
     - gate-level netlist, with the tiles and SRAMs as instances
     - top-route-3, 409c7cd
   * - ``svb/svb.spef``
     - parasitics of the top's own nets
     - top-route-3, 409c7cd
   * - ``svb/svb_slow.lib``, ``svb_typ.lib``, ``svb_fast.lib``
     - timing models at SS, TT and FF (``scripts/views_top_models.tcl``)
     - from top-route-3
   * - ``svb/svb_func.sdc``, ``svb_shift.sdc``
     - stand-alone constraints of each mode (``scripts/views_sdc.sh``)
     - from top-route-3
   * - ``svb_tile/svb_tile.gds``, ``.lef``, ``.v``, ``.spef``
     - layout, abstract, netlist and parasitics of the tile
     - tile-signoff-3, e8f343d
   * - ``svb_tile/svb_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the tile's timing models, which the top is timed with
     - tile-signoff-3, e8f343d
   * - ``svb_tile/svb_tile_views.sdc``
     - the constraints the tile's models were written with
     - tile-signoff-3, e8f343d
   * - ``svb_tile/svb_tile_func.sdc``, ``svb_tile_shift.sdc``
     - stand-alone constraints of each mode, with the 30 ps hold budget of
       the result slot that commit 2e50c67 added
     - from tile-signoff-3

The kit has only an abstract of ``fakeram7_256x256``, so each bank's place
in ``svb.gds`` is an empty cell of the SRAM's LEF size. Merge the SRAM's
layout there before your DRC and LVS, which for the block have judged the
banks from their abstract alone.

Each timing model is written by an openroad run with one corner loaded,
because with several corners every model gets the slow clock-to-output. Its
clocks carry no driving cell, which would otherwise be counted into every
arc. The tiles inside the top are timed by their own models and the SRAMs by
their typical-only view derated by 10%. The models carry the 10% of the
SRAMs but none of the 5% on-chip variation, which your own derate of the
model adds. Each of the top's models has 1,097 arcs related to ``core_clk``
and 118 to ``apb_clk``, and its ``core_clk`` tree runs 724.2 to 911.4 ps at
SS, 550.7 to 723.0 ps at TT and 446.9 to 612.9 ps at FF (rising edge, from
top-route-3). Every arc that passes a bank is an estimate. Each output has
one clock-to-output arc, with no separate early and late value, so your hold
check at a receiver uses a single arrival. At FF the top's netlist gives
``res_tdata[59]`` 508.7 to 521.1 ps after ``core_clk`` with no load, and the
FF model 512.6 ps at its smallest load (0.72 fF).

The stand-alone SDCs need neither the project's environment variables nor
the sign-off tool's procedures. Every port delay in them names the register
whose clock pin stands for the mean arrival (``-reference_pin``), so read
them with the netlist of the same run. Sign-off picks that register at each
corner on its own, but an SDC can name only one, so the SDCs are written with
SS, TT and FF loaded, and each names the register nearest the mean at all
three corners at once. An SDC of the top written at SS alone matched sign-off
exactly at SS but was 5.4 ps off in setup and 3.9 ps in hold at FF.

``scripts/views_sdc.sh`` times each written SDC in ``sta`` on the hand-off
netlist, one corner at a time, and compares its worst slack with that of the
project's SDC timed in openroad on the routed layout, also one corner at a
time. It fails when they differ by more than 1 ps. On the layouts of runs top-route-3 and tile-signoff-3 the differences
(stand-alone less project, so a negative one is pessimistic) were:

.. list-table::
   :header-rows: 1
   :widths: 14 10 13 13 13 13 12 12

   * - level
     - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``svb_tile``
     - ``func``
     - 0.000
     - 0.000
     - 0.000
     - -0.034
     - 0.000
     - 0.000
   * - ``svb_tile``
     - ``shift``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - -0.670
   * - ``svb``
     - ``func``
     - -0.842
     - -0.926
     - -0.742
     - 0.000
     - 0.000
     - +0.219
   * - ``svb``
     - ``shift``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - -0.103
     - 0.000

Every written SDC read in ``sta`` with no warning beyond the kit's own
Liberty warnings and the fillers and taps that have no Liberty. The top's
worst slacks with its stand-alone ``func`` SDC are -2.2 ps of setup at SS
and -8.0 ps of hold at FF, against -1.4 ps and -8.2 ps with the project's.

In shift mode the SDCs hold ``scan_en`` at 1. OpenSTA passes no clock
through a clock gate whose test enable is held at 1, so the registers behind
the clock gates go untimed in shift with these SDCs in OpenSTA, and the
shift figures above are not sign-off's, which times them. Flat timing moves
that constant onto the scan flops' SE pins instead, and you can do the same.

Models against flat timing
--------------------------

The top is signed off with every tile timed by its model. Flat timing times
the routed netlists of both levels together, with the tile's parasitics in
every copy. ``scripts/model_vs_flat.sh`` times the top with the tiles'
models at SS and FF and sets each neighbour group of flat timing beside it
(func mode, run top-route-3 with the views of tile-signoff-3). A positive
difference means that the models give more slack than flat timing:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - groups
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - most optimistic group
   * - chain hop into each tile
     - -17.2 to +29.1
     - -3.5 to +33.4
     - -48.1 to +22.1
     - -11.6 to +17.1
     - hold at SS, ``chain_s0_s1`` +33.4
   * - activation slot 0
     - +32.0 to +48.9
     - -12.0 to +25.8
     - +4.3 to +36.3
     - -13.4 to +32.2
     - setup at SS, ``act_s4`` +48.9
   * - result slot to the collector
     - -67.1 to -16.4
     - +22.8 to +50.3
     - -67.3 to -15.5
     - +16.8 to +40.2
     - hold at SS, ``result_n2`` +50.3
   * - credit slot 0
     - +28.9 to +58.7
     - -18.4 to +4.3
     - +16.1 to +30.7
     - -10.2 to +0.1
     - setup at SS, ``credit_s0`` +58.7

The largest difference is 67.3 ps (``result_n1`` setup at FF, where the
models are pessimistic). The models are optimistic by up to 58.7 ps on setup
(``credit_s0`` at SS) and by up to 50.3 ps on hold (``result_n2`` at SS). On
the result links at FF they show +18.2 ps of hold at ``u_tile_s0`` where flat
timing finds -13.0 ps, and +27.6 ps at ``u_tile_n0`` against -12.6 ps.

Two properties of the tile's models bear on this, though the differences
were not split further by cause. Each output has one clock-to-output arc,
close to the latest path: at FF, ``res_west[0]`` of the tile alone arrives
189.3 to 196.8 ps after its clock with no load, and its model gives
197.1 ps at its smallest load (1.44 fF), so hold at the receiver is timed
from about the late path. The models' setup and hold checks also carry none
of the 5% derate that flat timing applies to every cell and net inside the
tile, because the SDC derates delays and not checks, and the derate on a
clock-to-output arc applies to the arc as a whole. To cover an
optimistic model on these figures, keep 59 ps of setup and 51 ps of hold
margin on every path that crosses a tile's edge, or time those paths flat.
Nothing inside a tile is in these groups: the tile's own paths are timed in
its own sign-off.

What stays open
---------------

The design as a whole is not signed off. These items are open, with the
figures of the runs named:

* Timing at the feeder's input registers, whose gated tree spans two strip
  channels: setup -1.4 ps at SS on ``weight_tdata[44]`` and hold -8.2 ps at
  FF on ``weight_tdata[62]`` (7 endpoints), port skew of 126.6 ps against
  47.2 ps at SS and clock slew of 195.6 ps against 60 ps at TT (sign-off run
  of top-route-3). Until this closes, the 470 ps budget of ``weight_*`` is
  not met at every corner.
* The spread of ``core_clk`` across the block, 167.2 ps at SS against the
  plan's 100 ps, and hold on the result links of -13.0 ps at ``u_tile_s0``
  and -12.6 ps at ``u_tile_n0`` at FF, which only flat timing shows (flat
  timing of top-route-3).
* Output slew on the scan outputs up to 770 ps (``scan_out[12]`` at SS)
  against 320 ps, on 8 pins at SS (sign-off run of top-route-3).
* 23 input ports that meet logic with no buffer between (``apb_paddr[2]`` to
  ``apb_paddr[11]`` and 18 more), so their pin capacitance is that of the
  logic behind them (sign-off run of top-route-3).
* 26 router markers and 12 M5.S.2 DRC errors: 22 markers on the south-edge
  M5 pins beside a VDD shape and 4 M4 spacings where stacked SRAMs meet
  (run top-route-3). The GDS is not DRC clean.
* 6 of the 360 pin pairs between ``u_tile_s0`` and ``u_tile_s1`` split by
  hold buffers (``scripts/check_top.py`` on top-route-3).
* The abstract obstructs Pad over the whole outline outside the notch, so a
  bump or Pad shape of yours over the supply straps conflicts with it in a
  check against the abstract. Check the connection to the straps against
  the GDS.
* The tiles' models are optimistic against flat timing by up to 58.7 ps of
  setup and 50.3 ps of hold (above).
* Flat timing has no TT corner, so the models are compared with it at SS
  and FF only.
* The result stream limits projection and tree attention to K / 128 beats
  per cycle below K = 128 (51.7% at K = 64).

The flow has changed since run top-route-3 to address several of these
(from commit 2e50c67 on), and the next routed run will replace the figures
above.
