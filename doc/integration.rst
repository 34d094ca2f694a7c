Integration notes
=================

rhubarb-svb is placed once for each serving cluster, 16 times in the
accelerator. Each copy takes the cluster's weight stream and activation loads
at its west edge and gives results, accepted-path records and the APB port at
its south edge. This page tells you how to place, connect, power, clock and
time it. The port and register behaviour is in the interface guide
(Interface of rhubarb-svb).

Every figure here names the run that made it. Release 1.0 is commit
768648c, and its figures come from run make-signoff-3: ``make signoff`` from
a clean checkout, with the tile of that run (byte for byte the tile of
tile-signoff-4) in every copy. The hand-off views, the sign-off figures, the
static drop, the power, flat timing, the layout and scan checks and the
comparison of the tiles' models below are from that run. The outline, the
pins and the supply grid are those of run top-route-4, which make-signoff-3
repeats (the placed DEF's pins and outline are the same); the clock
arrivals quoted from top-route-4 say so. Check the run named beside a
figure before you rely on it. Figures that rest on the SRAM's abstract or on
its typical-only timing are marked as estimates.

Outline
-------

The block's outline is a rectangle with a notch cut from its north-east
corner, where the KV-cache controller's SRAM column stands. Coordinates are
in um from the block's south-west corner, as read from the routed database
of run top-route-4.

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
   * - SRAM banks
     - four columns of two, each pair stacked 0.96 um apart (y 18.96 to
       102.96 and 103.92 to 187.92)

Nothing of the block lies in the notch on any layer. The routed database has
placement and routing blockages over it, and no pin, strap or row reaches
it. The abstract (``svb.lef``) of run make-signoff-3 obstructs M1 to M9 over the rest of the outline and leaves the
notch open. It has no obstruction on Pad, so your bumps and Pad shapes can
reach the M9 supply straps. Its SIZE is the bounding box, so your placer
must take the notch from the obstructions or from the ``notch`` property,
which reads ``419.72 97.2 569.376 187.92``.

Pins
----

All signal pins lie on the west and south edges. There are none on the north
or east edge and none along the notch. The table is read from the routed
database of run top-route-4, and each span covers the pin shapes from the
first to the last.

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
     - y 74.064 to 113.880
     - ``weight_*`` (153)
   * - west
     - M4
     - 0.200 x 0.024
     - y 1.248 to 72.408 and 114.960 to 186.648
     - ``act_*`` (270), ``core_rst_n`` (y 1.248)
   * - west
     - M6
     - 0.128 x 0.032
     - y 93.952
     - ``core_clk``, at the height of the channel between the tile rows
   * - south
     - M5
     - 0.024 x 0.200
     - x 1.200 to 192.648
     - ``res_*`` (70), ``accept_*`` (98), ``apb_*`` (83, with ``apb_clk`` at
       x 41.280 and ``apb_rst_n`` at x 75.840), ``scan_*`` (82)

The weight pins have a 40 um span of their own, centred on ``core_clk``
(y 73.968 to 113.968), and the activation pins take the rest of the west
edge. Within each span the pins are spread in the order of the mean
position of the cells that each one reaches, and every pin is on a track of
its layer. Tracks within 0.144 um of a supply shape at the edge are left
free, so no pin lies beside a supply shape. The south pins all lie under
the strip (x below 194.832), so the tiles' south edges carry no pin. The
block's signals use M2 to M7, and M8 and M9 carry only the supply mesh.

The table above is the layout of release 1.0 (make-signoff-3). The flow on
the main branch after it gives ``act_tvalid`` and ``act_tready`` a span of
their own just below the weight pins (y 70.968 to 72.968), since they feed
the clock-gate enables of the feeder, the loader and the accept unit; the
other activation pins and ``core_rst_n`` take y 1.0 to 70.468 and
114.968 to 186.92. No routed run of that flow has finished yet, so its
exact pin positions are not given here.

Apart from the two clocks, each signal port that is used meets a single
buffer placed beside its pin. The buffers are locked and the port nets are
kept from repair (706 ports in run top-route-4, with 50 more tied or
unread), so the pin capacitance you see is that of one buffer input. The
sign-off run of make-signoff-3 found no port that meets logic without a
buffer.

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
database of run top-route-4:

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
     - tile-signoff-4, over its 17 M6 straps of each net
   * - top
     - 2.4% (16.8 mV)
     - 0.47% (3.30 mV) on VDD, 0.54% (3.78 mV) on VSS, an estimate
     - sign-off run of make-signoff-3, over its 53 M9 straps of each net,
       each tile at 9.623 mW and each SRAM at 7.0 mW

The top's figure is an estimate, because each SRAM was counted at the
3.0 mW of its Liberty view at TT plus the 4 mW that the top's limits give
for its array. A cell inside a tile sees the top's drop at the tile's straps
plus the tile's own, at most 0.69% on these figures. Of the block's 2.4%,
1.86% (13.0 mV) is unused in run make-signoff-3. Everything above the M9
straps is left to the chip, and so is the drop along each strap between
your feed points, because the block's figures held every strap ideal from
end to end.

Clocks
------

``core_clk`` enters on M6 at the west edge (y 93.952 um), at the height of
the channel between the tile rows, and ``apb_clk`` on M5 at the south edge
(x 41.280 um), both in run top-route-4. Each is timed with the same
``BUFx4_ASAP7_75t_L`` driver as the other inputs. The clock tree is
described in the top floorplan (rhubarb-svb top floorplan, section Clock
tree).

The arrivals at the top's own registers below are from the sign-off run of
top-route-4 (func mode, each register at the midpoint of its early and late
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
     - 672.6
     - 701.4
     - 739.2
     - 66.6
   * - ``core_clk``
     - TT
     - 505.5
     - 530.5
     - 561.0
     - 55.5
   * - ``core_clk``
     - FF
     - 410.1
     - 432.6
     - 460.2
     - 50.0
   * - ``apb_clk``
     - SS
     - 214.1
     - 235.9
     - 267.9
     - 53.8
   * - ``apb_clk``
     - TT
     - 157.0
     - 174.0
     - 198.2
     - 41.2
   * - ``apb_clk``
     - FF
     - 124.4
     - 138.8
     - 159.6
     - 35.3

Every port register of ``core_clk`` lies within 24.5 ps of the mean at SS,
inside the 47.2 ps that the port budgets allow, and the clock slew is at
most 52.1 ps at TT against a limit of 60 ps (sign-off run of
make-signoff-3, whose ``core_clk`` mean is 704.9 ps at SS and 435.0 ps at
FF by the flow's report of its routed repair). In flat timing of
make-signoff-3 the spread across the whole block is 95.0 ps at SS and
71.4 ps at FF.
Flat timing (``scripts/flat_timing.sh``, SS and FF only) of the same layout
gives these arrivals:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``core_clk`` (ps)
     - SS
     - FF
   * - the top's own registers, mean and spread
     - 701.4, 66.6
     - 432.6, 50.0
   * - the tiles' clock pins
     - 464.6 to 480.8
     - 282.1 to 290.4
   * - each tile's own insertion
     - 222.0 to 227.7
     - 130.8 to 132.9
   * - tiles' register means less the top's
     - -14.4 to +6.2
     - -19.6 to -9.5
   * - spread across the whole block
     - 93.1
     - 71.2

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

The 40 chains below were traced in the routed top of run make-signoff-3
with its eight tiles, and a pattern was shifted through each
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

``scan_out`` is numbered alike. Placement of make-signoff-3 stitched the top's
own chains to the same lengths. Every scan flop has only a QN output, so a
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
it. The split below is by ``scripts/power_split.py`` from the sign-off runs
of both levels in make-signoff-3:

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
     - 51.4%
   * - SRAM banks, 8 x (3.0 + 4) mW
     - 54.95
     - 1.031
     - 55.98
     - 37.4%
   * - clock tree of the strip
     - 6.61
     - 0.008
     - 6.62
     - 4.4%
   * - strip logic (registers and gates)
     - 10.16
     - 0.063
     - 10.22
     - 6.8%
   * - total
     - 148.01
     - 1.801
     - 149.81
     -

Leakage is 1.801 mW of the total (1.2%). Inside a tile, the clock tree takes
1.93 mW and the registers and gates 7.69 mW of the 9.62 mW, leakage
(0.087 mW) included.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/handoff``, with a
``MANIFEST`` of their SHA-256 sums that you can check with
``sha256sum -c MANIFEST`` in that folder. In run make-signoff-3 (release
1.0), whose last step is the same hand-off step, every view below was
written, and the step then stopped before it copied the top's stand-alone
SDCs and wrote the ``MANIFEST``: the top's stand-alone ``func`` SDC gave
-26.4 ps of setup at SS where the project's SDC gives -24.3 ps, 2.1 ps
apart against the 1.1 ps that the check allows (every other corner, mode
and check of both levels was within it, the tile's at 0.33 ps at most).
The stand-alone SDC is the pessimistic one there; the cause is not yet
found. The top's SDCs of this run are therefore not part of the release.
In run make-signoff-4 (commit d1687f8, after the release) the same step
passed and wrote the ``MANIFEST`` of 19 views: the top's stand-alone SDCs
agreed with the project's to 0.000 ps at SS and within the allowance at
TT and FF (0.829 ps of setup and 2.157 ps of hold at TT, where the
reference registers lie apart), and the tile's to 0.328 ps at most. In run
make-signoff-5 (commit 5417e6c) it passed again with the same 19 views, the
top's stand-alone SDCs at most 0.436 ps from the project's (setup at FF)
and the tile's 0.328 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - file
     - contents
     - made by
   * - ``svb/svb.gds``
     - layout of the top with the tiles merged
     - make-signoff-3, 768648c
   * - ``svb/svb.lef``
     - abstract, with the notch open and named in ``notch``
     - make-signoff-3, 768648c
   * - ``svb/svb.v``
     - gate-level netlist, with the tiles and SRAMs as instances
     - make-signoff-3, 768648c
   * - ``svb/svb.spef``
     - parasitics of the top's own nets
     - make-signoff-3, 768648c
   * - ``svb/svb_slow.lib``, ``svb_typ.lib``, ``svb_fast.lib``
     - timing models at SS, TT and FF (``scripts/views_top_models.tcl``)
     - make-signoff-3, 768648c
   * - ``svb/svb_func.sdc``, ``svb_shift.sdc``
     - stand-alone constraints of each mode (``scripts/views_sdc.sh``)
     - not released: written in make-signoff-3 but 2.1 ps off at SS (above)
   * - ``svb_tile/svb_tile.gds``, ``.lef``, ``.v``, ``.spef``
     - layout, abstract, netlist and parasitics of the tile
     - make-signoff-3, 768648c
   * - ``svb_tile/svb_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the tile's timing models, which the top is timed with
     - make-signoff-3, 768648c
   * - ``svb_tile/svb_tile_views.sdc``
     - the constraints the tile's models were written with
     - make-signoff-3, 768648c
   * - ``svb_tile/svb_tile_func.sdc``, ``svb_tile_shift.sdc``
     - stand-alone constraints of each mode, with the 30 ps hold budget of
       the result slot that commit 2e50c67 added
     - make-signoff-3, 768648c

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
check at a receiver uses a single arrival. At FF the top's netlist of
top-route-3 gives ``res_tdata[59]`` 508.7 to 521.1 ps after ``core_clk``
with no load, and its FF model 512.6 ps at its smallest load (0.72 fF).

The stand-alone SDCs need neither the project's environment variables nor
the sign-off tool's procedures. Every port delay in them names the register
whose clock pin stands for the mean arrival (``-reference_pin``), so read
them with the netlist of the same run. Sign-off picks that register at each
corner on its own, but an SDC can name only one, so the SDCs are written with
SS, TT and FF loaded, and each names the register nearest the mean at all
three corners at once. On top-route-3, an SDC of the top written at SS alone
matched sign-off exactly at SS but was 5.4 ps off in setup and 3.9 ps in
hold at FF.

``scripts/views_sdc.sh`` times each written SDC in ``sta`` on the hand-off
netlist, one corner at a time, and compares its worst slack with that of the
project's SDC timed in openroad on the routed layout, also one corner at a
time. It fails when they differ by more than 1 ps plus 1.1 times the
distance between the two SDCs' reference registers at that corner (each
session prints its registers' offsets from the mean); on top-route-4 that
distance was 0.1 ps for ``core_clk`` and up to 11.8 ps for ``apb_clk`` at
TT, whose few registers lie far apart. With the 1 ps alone, the check
failed on top-route-4 at TT (setup 1.017 ps apart); with an allowance of
0.1 ps it failed at TT in shift (hold 0.49 ps apart where the registers
were 0.14 ps apart), which is the difference between the two tools.
On the layouts of runs
top-route-3 and tile-signoff-3 the differences (stand-alone less project, so
a negative one is pessimistic) were:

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
Liberty warnings and the fillers and taps that have no Liberty. The worst
slacks of top-route-3 with its stand-alone ``func`` SDC are -2.2 ps of setup
at SS and -8.0 ps of hold at FF, against -1.4 ps and -8.2 ps with the
project's.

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
models at SS and FF and sets each neighbour group of flat timing beside it.
The figures below are from func mode on run make-signoff-3 (the tile's
views are those of tile-signoff-4 byte for byte). A positive difference
means that the models give more slack than flat timing:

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
     - +13.4 to +38.2
     - -15.9 to +31.8
     - +1.3 to +24.0
     - -14.9 to +20.4
     - setup at SS, ``chain_feeder_s0`` +38.2
   * - activation slot 0
     - -18.8 to +49.4
     - -13.5 to +22.2
     - -45.4 to +34.6
     - -13.4 to +21.8
     - setup at SS, ``act_n2`` +49.4
   * - result slot to the collector
     - -74.2 to -27.3
     - +24.0 to +29.7
     - -68.2 to -27.9
     - +20.0 to +26.9
     - hold at SS, ``result_n0`` +29.7
   * - credit slot 0
     - +27.9 to +52.9
     - -16.2 to +5.2
     - +22.0 to +32.3
     - -16.6 to -2.4
     - setup at SS, ``credit_n0`` +52.9

The largest difference is 74.2 ps (``result_n1`` setup at SS, where the
models are pessimistic). The models are optimistic by up to 52.9 ps on setup
(``credit_n0`` at SS) and by up to 31.8 ps on hold (``chain_n0_n1`` at SS).
On the result links at FF, flat timing finds +12.8 ps of hold at
``u_tile_s0`` and +0.7 ps at ``u_tile_n0``, where the models give +32.8 ps
and +27.6 ps. For the whole design the models give -24.3 ps of setup at SS
and +0.5 ps of hold at FF, flat timing -14.9 ps and -4.8 ps.

Two properties of the tile's models bear on this, though the differences
were not split further by cause. Each output has one clock-to-output arc,
close to the latest path. At FF, ``res_west[0]`` of the tile of
tile-signoff-4 alone arrives 189.6 to 196.9 ps after its clock with no load,
and its model gives 197.3 ps at its smallest load (1.44 fF), so hold at the
receiver is timed from about the late path. The models' setup and hold
checks also carry none of the 5% derate that flat timing applies to every
cell and net inside the tile, because the SDC derates delays and not checks,
and the derate on a clock-to-output arc applies to the arc as a whole. To
cover an optimistic model on these figures, keep 53 ps of setup and 32 ps of
hold margin on every path that crosses a tile's edge, or time those paths
flat. The tile's own paths are in none of these groups, because they are
timed in the tile's own sign-off.

What stays open
---------------

The design as a whole is not signed off. In run make-signoff-3 (release
1.0) the tile gives SIGNOFF PASS and the top SIGNOFF FAIL: it fails its
routing and electrical checks, its setup at SS is open in
``signoff/pending``, and it passes every other check that applies. These
items are open, with the figures of that run (run top-route-8, which is
not a release and not a clean checkout, passes sign-off at both levels and
flat timing; its figures are in the paragraphs on later runs below):

* Setup at SS on the weight inputs into the feeder's input-stage control
  registers, worst -24.3 ps from ``weight_tuser[21]`` to
  ``u_feeder.in_final`` (15 endpoints, -170.7 ps in all), so the 470 ps
  budget of ``weight_*`` is not met at SS. TT and FF meet it (+80.3 ps and
  +136.5 ps). The path runs from the weight pins to the feeder's logic
  about 135 um away and back over four long nets.
* Six M3 spacing markers between signal wires and the VDD and VSS straps by
  the weight pins (x = 3.7 to 8.0 um, y = 73 to 84 um), left by the route of
  the routed repair.
* Slew over the cells' limit of 320 ps on 3 pins at SS, worst 361.6 ps at
  ``u_feeder.mid_data[122]`` (1 pin at TT).
* Flat timing misses setup by 14.9 ps at SS (``u_feeder.arm_step[1]`` into
  ``u_feeder.g_mask[7].row[3]``) and hold at FF by 4.8 ps in func and
  2.3 ps in shift (``weight_tvalid`` into ``u_feeder.bad_mode``), where
  sign-off with the tiles' models meets hold by 0.5 ps. Its ``core_clk``
  spread of 95.0 ps at SS is within the plan's 100 ps, and every neighbour
  group is met.
* Hold is met at every corner in both modes in sign-off (worst +0.5 ps at
  FF).
* The DRC deck ran on 217 of the die's 1,083 windows and found nothing,
  and the SRAMs were judged from their abstract alone.
* The tiles' models are optimistic against flat timing by up to 52.9 ps of
  setup and 31.8 ps of hold (above).
* Flat timing has no TT corner, so the models are compared with it at SS
  and FF only.
* The result stream limits projection and tree attention to K / 128 beats
  per cycle below K = 128 (51.7% at K = 64).

After release 1.0, run make-signoff-4 (``make signoff`` from a clean
checkout of d1687f8, which adds the straightening step to the top's
global route) changed these figures; its views are not a release. The
tile again gives SIGNOFF PASS. The top gives SIGNOFF FAIL on electrical
(21 pins over the slew limit at SS, worst 334.2 ps at the scan-enable pins
of ``u_loader.bank_data``) and on the record of its figures, which it
moved; its route left no router markers; setup at SS misses by 6.2 ps on
4 endpoints inside the feeder (``u_feeder.arm_step[1]`` into
``u_feeder.g_mask[7].row[1]``), while the weight inputs meet their 470 ps
budget at every corner; hold is met everywhere (+6.3 ps at FF). Flat
timing gives the same setup miss and misses hold at FF by 3.6 ps in func
and 6.6 ps in shift from the weight inputs into ``u_feeder.bad_mode``;
its skew across the block is 95.7 ps at SS and 74.6 ps at FF, and every
neighbour group is met.

Run make-signoff-5 (``make signoff`` from a clean checkout of 5417e6c,
which adds the tree stage's delay cells and the activation pins' own span)
changed them again; its views are not a release either. The tile gives
SIGNOFF PASS. The top gives SIGNOFF FAIL on slack, clocks, electrical and
the record of its figures: setup at SS misses by 8.8 ps on 1 endpoint
(``weight_tvalid`` into ``u_feeder.in_final``, open in
``signoff/pending``); hold at FF misses by 1.5 ps on 2 endpoints in both
modes (``u_collector.g_tile[6].u_fifo.word[3]`` into the scan input of
``u_feeder.north_data[110]``); port skew is 68.2 ps at SS and 50.1 ps at
TT against 47.2 ps; 15 pins exceed the slew limit at SS (worst 345.4 ps).
Its route left no router markers. Flat timing meets setup (+12.6 ps at SS)
and every neighbour group (least hold +9.3 ps at FF, ``result_n0``), and
fails the skew across the block (140.6 ps at SS) and hold at FF on the
weight inputs (-8.8 ps in func, -14.1 ps in shift, ``weight_tdata[18]``
into ``u_feeder.in_data[18]``). The clock causes both: the tiles' registers
sit 20 to 27 ps before the block's mean in flat timing, and about 190 of
the top's registers, behind a wire buffer of the tree builder, arrive 52
to 75 ps after the top's mean. An integrator who reads the top's views of
make-signoff-5 should take its port registers' clock window as 68.2 ps at
SS, not the 47.2 ps that the plan allows.

Run top-route-6 (``make signoff`` resumed at the top's tree stage on
make-signoff-5's placement with the flow of f3d6033; not a clean checkout)
met port skew (38.3 ps at SS) and hold at every corner (+4.2 ps at FF),
missed setup at SS by 1.7 ps in the feeder's mask decode and the slew limit
on 2 pins, and wrote a netlist in which each useful-skew buffer and its net
share a name, so the netlist checks, the top's scan shift and the hand-off
step failed; its views are not to be used. Commit 028a638 names the nets
apart and has not been run.

Run top-route-7 (``make signoff`` resumed at the top's tree stage on
make-signoff-5's placement with the flow of d9a4fe8; not a clean checkout)
left the top failing on two endpoints only: setup at SS by 3.3 ps from
``weight_tuser[20]`` into ``u_feeder.in_first``, so the 470 ps budget of
``weight_*`` is 3.3 ps short at SS (TT and FF meet it), and hold at FF by
1.2 ps from ``u_loader.bank_data[138]`` into an SRAM's write data, inside
the top. Port skew is 32.9 ps at SS against the 47.2 ps that the plan
allows, so an integrator may take the port registers' window as the plan
gives it; the tiles are aimed 10 ps after the top's registers, and flat
timing puts their means -0.6 to +16.0 ps from the block's mean at SS. Flat
timing meets the skew across the block (81.0 ps at SS, 80.0 ps at FF),
every neighbour group, and hold on the weight inputs, and fails on the same
two endpoints. Its views come from a database that misses sign-off, so
they are not a release.

Run top-route-8 (``make signoff`` resumed at the top's placement with the
flow of 695f967, the top's sign-off run again at ae6501f; not a clean
checkout) passes sign-off at both levels and flat timing. Setup at SS is
+6.9 ps in the top's sign-off, on ``weight_tuser[21]`` into
``u_feeder.in_first``, so the 470 ps budget of ``weight_*`` holds at SS
with 6.9 ps to spare; hold at FF is +4.3 ps. Port skew is 24.2 ps at SS,
21.1 ps at TT and 19.5 ps at FF against the 47.2 ps that the plan allows.
Flat timing gives the skew across the block as 75.9 ps at SS and 59.1 ps
at FF, the tiles' means -10.6 to +7.8 ps from the top's, and every
neighbour group met (least hold at FF 14.5 ps, ``result_n0``). Its views
are the best routed views so far; they become a release only from a
``make signoff`` of a clean checkout.
