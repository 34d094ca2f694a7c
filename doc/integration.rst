Integration notes
=================

rhubarb-svb is placed once for each serving cluster, 16 times in the
accelerator. Each copy takes the cluster's weight stream and activation loads
at its west edge and gives results, accepted-path records and the APB port at
its south edge. This page tells you how to place, connect, power, clock and
time it. The port and register behaviour is in the interface guide
(Interface of rhubarb-svb).

Every figure here names the run that made it. Release 1.1 is commit
efeecf8, built and signed off in run make-signoff-11; release 1.0 is commit
549dd4a, whose figures come from run make-signoff-6: ``make signoff`` as
one command from a clean checkout of that commit, with an empty build
folder. Release 1.1 keeps release 1.0's outline, pins, supply grid and
tile, so the figures of those below are release 1.0's and hold for both.
Release 1.1's own figures are in the next section, and every other figure
of this page is release 1.0's unless it names another run. Figures that
rest on the SRAM's abstract or on its typical-only timing are marked as
estimates.

Release 1.1
-----------

Release 1.1 changes two behaviours of release 1.0. A child of a node that
had no output below KEY_LIMIT, whose argmax is ``0xFFFFF``, is never
accepted (interface guide, Accepted-path record). At a core reset, the two
readies fall at the edge at which the reset acts, and the two valids are
low from the first edge at which ``core_rst_n`` is low until the reset
acts, so no beat is taken that is then lost, no valid is high while
``core_rst_n`` is low, and no beat or record is offered out of order
(interface guide, Resets). The ports, their pins, the outline, the supply grid, the
tile and the tile's views are those of release 1.0. The top is placed,
clocked and routed again from its changed RTL.

In run make-signoff-11 both levels give SIGNOFF PASS in ``func`` and
``shift`` at SS, TT and FF. The top's setup is +16.7 ps at SS and its hold
+5.5 ps at FF, port skew 26.5 ps at SS, clock slew 49.9 ps, power
149.7 mW at TT (estimate) and static drop 0.47% (estimate). Flat timing of
the assembled top passes at both corners in both modes, with +16.7 ps of
setup at SS, +2.6 ps of hold at FF, and skew of 80.1 ps across the block
at SS and 61.7 ps at FF (59.6 and 36.3 ps in each tile). The hand-off step of that run wrote
release 1.1's views (19 files in the ``MANIFEST``), and the stand-alone
SDCs of both levels passed their comparison with the project's.

Outline
-------

The block's outline is a rectangle with a notch cut from its north-east
corner, where the KV-cache controller's SRAM column stands. Coordinates are
in um from the block's south-west corner, as read from the routed database
of run make-signoff-6.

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
it. The abstract (``svb.lef``) obstructs M1 to M9 over the rest of the outline
and leaves the notch open. It has no obstruction on Pad, so your bumps and Pad shapes can
reach the M9 supply straps. Its SIZE is the bounding box, so your placer
must take the notch from the obstructions or from the ``notch`` property,
which reads ``419.72 97.2 569.376 187.92``.

Pins
----

All signal pins lie on the west and south edges. There are none on the north
or east edge and none along the notch. The table is read from the routed
database of run make-signoff-6, and each span covers the pin shapes from the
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
     - y 71.472 and 72.432
     - ``act_tvalid``, ``act_tready``
   * - west
     - M4
     - 0.200 x 0.024
     - y 1.776 to 70.152 and 115.152 to 186.648
     - ``act_tdata``, ``act_tuser``, ``act_tlast`` (268)
   * - west
     - M4
     - 0.200 x 0.024
     - y 1.248
     - ``core_rst_n``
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
       x 40.896 and ``apb_rst_n`` at x 67.200), ``scan_*`` (82)

The weight pins have a 40 um span of their own, centred on ``core_clk``
(y 73.968 to 113.968). ``act_tvalid`` and ``act_tready`` have a span of
their own just below it (y 70.968 to 72.968), because they feed the
clock-gate enables of the feeder, the loader and the accept unit. The other
activation pins and ``core_rst_n`` take the rest of the west edge. Within
each span the pins are spread in the order of the mean position of the cells
that each one reaches, and every pin is on a track of its layer. Tracks
within 0.144 um of a supply shape at the edge are left free, so no pin lies
beside a supply shape. The south pins all lie under the strip (x below
194.832), so the tiles' south edges carry no pin. The block's signals use
M2 to M7, and M8 and M9 carry only the supply mesh.

Apart from the two clocks, each signal port that is used meets a single
buffer placed beside its pin. The buffers are locked and the port nets are
kept from repair (706 ports in run make-signoff-6, with 50 more tied or
unread), so the pin capacitance you see is that of one buffer input.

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
     - at most 943 ps from the port to the synchronisers, and from
       ``core_rst_n`` to ``res_tvalid`` and ``accept_valid`` with those
       ports' budgets included (interface guide, Resets), no hold check
     - 2,000 ps on ``core_clk`` and ``apb_clk``

The scan budgets are a fifth of the ``core_clk`` period of the mode (943 ps
in ``func``, 10 ns in ``shift``). The outputs are held to a transition of
320 ps. The clocks carry 28 ps of setup and 8 ps of hold uncertainty, and
every cell and net is derated by 5% each way, the SRAMs by 10% because
their view has no corners.

Supply and static drop
----------------------

The supply pins are the M9 straps of VDD and VSS, read from the routed
database of run make-signoff-6:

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
     - sign-off of the tile in make-signoff-6, over its 17 M6 straps of
       each net
   * - top
     - 2.4% (16.8 mV)
     - 0.47% (3.28 mV) on VDD, 0.45% (3.18 mV) on VSS, an estimate
     - sign-off of the top in make-signoff-6, over its 53 M9 straps of
       each net, each tile at 9.623 mW and each SRAM at 7.0 mW

The top's figure is an estimate, because each SRAM was counted at the
3.0 mW of its Liberty view at TT plus the 4 mW that the top's limits give
for its array. A cell inside a tile sees the top's drop at the tile's straps
plus the tile's own, at most 0.62% on these figures. Of the block's 2.4%,
1.93% (13.5 mV) is unused in run make-signoff-6. Everything above the M9
straps is left to the chip, and so is the drop along each strap between
your feed points, because the block's figures held every strap ideal from
end to end.

Clocks
------

``core_clk`` enters on M6 at the west edge (y 93.952 um), at the height of
the channel between the tile rows, and ``apb_clk`` on M5 at the south edge
(x 40.896 um), both in run make-signoff-6. Each is timed with the same
``BUFx4_ASAP7_75t_L`` driver as the other inputs. The clock tree is
described in the top floorplan (rhubarb-svb top floorplan, section Clock
tree).

The arrivals at the top's own registers below are those of the top's
sign-off in make-signoff-6 (func mode, the arrival that sign-off gives
each register). The mean is the reference of every port budget.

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
     - 727.1
     - 751.3
     - 786.9
     - 59.8
   * - ``core_clk``
     - TT
     - 546.8
     - 567.9
     - 592.3
     - 45.5
   * - ``core_clk``
     - FF
     - 443.3
     - 462.8
     - 487.3
     - 44.0
   * - ``apb_clk``
     - SS
     - 185.9
     - 196.3
     - 211.7
     - 25.8
   * - ``apb_clk``
     - TT
     - 135.8
     - 144.6
     - 156.8
     - 21.0
   * - ``apb_clk``
     - FF
     - 107.1
     - 115.2
     - 125.9
     - 18.9

Every port register of ``core_clk`` lies within 24.2 ps of the mean at SS,
21.1 ps at TT and 19.5 ps at FF, inside the 47.2 ps that the port budgets
allow, and the clock slew is at most 36.8 ps at TT against a limit of
60 ps. Flat timing (``scripts/flat_timing.sh``, SS and FF only) of the same
layout, with all eight routed tiles, gives these arrivals:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``core_clk`` (ps)
     - SS
     - FF
   * - the top's own registers, mean and spread
     - 751.3, 59.8
     - 462.8, 44.0
   * - the tiles' clock pins
     - 527.0 to 536.1
     - 319.8 to 327.0
   * - each tile's own insertion
     - 220.5 to 229.2
     - 129.9 to 133.4
   * - skew inside each tile
     - 59.6
     - 36.3
   * - tiles' register means less the top's
     - +0.5 to +7.8
     - -10.6 to -5.5
   * - spread across the whole block
     - 75.9
     - 59.1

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
in either order. Then wait for ``act_tready`` to rise before you write
COMMIT, because a COMMIT written while the core domain is still in reset is
discarded. The two resets are otherwise independent, and each can be used
alone, as the table sums up. The interface guide (Interface of rhubarb-svb,
section Resets) gives the cycles and what happens at the edges of each reset.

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
       ``act_tready``, ``res_tvalid`` and ``accept_valid`` are held low
       through the reset.
   * - ``apb_rst_n``
     - Holds every register at its reset value from two or three ``apb_clk``
       edges after ``apb_rst_n`` falls until two or three edges after it
       rises, and leaves the core domain alone. A pass that has taken its
       commit runs on unchanged. A pending commit is either taken by one pass
       or withdrawn, and STATUS.BUSY and PASS_COUNT show which.

Scan
----

``scan_mode`` and ``scan_en`` must be 0 in functional use, and the
functional constraints hold ``scan_in`` at 0 too. In shift, ``scan_mode``
and ``scan_en`` are 1 and both clocks run at 100 MHz. ``scan_mode`` also
bypasses the reset synchronisers, so the tester drives both resets in step
with the shift clocks.

The 40 chains below were traced in the routed top of run make-signoff-6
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

``scan_out`` is numbered alike. Placement of make-signoff-6 stitched the top's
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
of both levels in make-signoff-6:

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
   * - SRAM banks, 8 x (3.0 + 4) mW, an estimate
     - 54.95
     - 1.031
     - 55.98
     - 37.4%
   * - clock tree of the strip
     - 6.82
     - 0.008
     - 6.83
     - 4.6%
   * - strip logic (registers and gates)
     - 9.82
     - 0.057
     - 9.88
     - 6.6%
   * - total
     - 147.88
     - 1.795
     - 149.67
     -

Leakage is 1.795 mW of the total (1.2%). Inside a tile, the clock tree takes
1.93 mW and the registers and gates 7.69 mW of the 9.62 mW, leakage
(0.087 mW) included.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/handoff``, with a
``MANIFEST`` of their SHA-256 sums that you can check with
``sha256sum -c MANIFEST`` in that folder. The last step of ``make signoff``
is the same hand-off step. In run make-signoff-6 it wrote the 19 views
below and their ``MANIFEST``, and every stand-alone SDC agreed with the
project's SDC within the check's allowance (below).

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - file
     - contents
     - made by
   * - ``svb/svb.gds``
     - layout of the top with the tiles merged
     - make-signoff-6, 549dd4a
   * - ``svb/svb.lef``
     - abstract, with the notch open and named in ``notch``
     - make-signoff-6, 549dd4a
   * - ``svb/svb.v``
     - gate-level netlist, with the tiles and SRAMs as instances
     - make-signoff-6, 549dd4a
   * - ``svb/svb.spef``
     - parasitics of the top's own nets
     - make-signoff-6, 549dd4a
   * - ``svb/svb_slow.lib``, ``svb_typ.lib``, ``svb_fast.lib``
     - timing models at SS, TT and FF (``scripts/views_top_models.tcl``)
     - make-signoff-6, 549dd4a
   * - ``svb/svb_func.sdc``, ``svb_shift.sdc``
     - stand-alone constraints of each mode (``scripts/views_sdc.sh``)
     - make-signoff-6, 549dd4a
   * - ``svb_tile/svb_tile.gds``, ``.lef``, ``.v``, ``.spef``
     - layout, abstract, netlist and parasitics of the tile
     - make-signoff-6, 549dd4a
   * - ``svb_tile/svb_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the tile's timing models, which the top is timed with
     - make-signoff-6, 549dd4a
   * - ``svb_tile/svb_tile_views.sdc``
     - the constraints the tile's models were written with
     - make-signoff-6, 549dd4a
   * - ``svb_tile/svb_tile_func.sdc``, ``svb_tile_shift.sdc``
     - stand-alone constraints of each mode, with the 30 ps hold budget of
       the result slot
     - make-signoff-6, 549dd4a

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
and 118 to ``apb_clk``. Its ``core_clk`` tree runs 710.4 to 801.7 ps at SS,
535.3 to 611.9 ps at TT and 434.8 to 501.8 ps at FF, and its ``apb_clk``
tree 164.6 to 199.6 ps at SS, 121.8 to 149.0 ps at TT and 97.3 to 120.7 ps
at FF (the models' shortest and longest clock tree paths). Every arc that
passes a bank is an estimate. Each output has one clock-to-output arc, with
no separate early and late value, so your hold check at a receiver uses a
single arrival.

The stand-alone SDCs need neither the project's environment variables nor
the sign-off tool's procedures. Every port delay in them names the register
whose clock pin stands for the mean arrival (``-reference_pin``), so read
them with the netlist of the same run. Sign-off picks that register at each
corner on its own, but an SDC can name only one, so the SDCs are written with
SS, TT and FF loaded, and each names the register nearest the mean at all
three corners at once.

``scripts/views_sdc.sh`` times each written SDC in ``sta`` on the hand-off
netlist, one corner at a time, and compares its worst slack with that of the
project's SDC timed in openroad on the routed layout, also one corner at a
time. It fails when they differ by more than 1 ps plus 1.1 times the
larger of the gaps between the two SDCs' reference registers in late and in
early clock arrival at that corner, both read in the project SDC's
single-corner session (each session prints them). A gap between the
midpoints of those arrivals is not enough: on make-signoff-8's layout the
written SDC's register, behind a clock gate, lay 0.6 ps from the other at
FF by midpoints but 2.0 ps later in late arrival, and setup at FF differed
by 2.0 ps; with the gap in late arrival (2.019 ps) the allowance is
3.221 ps. Given a copy of that layout's hand-off netlist in which one cell
of the worst setup path at FF is LVT instead of SLVT, the check failed
(-3.162 ps against 1.000 ps, written SDC at FF alone). With the 1 ps alone,
the check had failed at TT on an earlier layout (setup 1.017 ps apart), and
with 0.1 ps it had failed in shift (hold 0.49 ps apart where the registers
were 0.14 ps apart), which is the difference between the two tools. In run
make-signoff-6 the differences (stand-alone less project, so a negative one
is pessimistic) were:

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
     - -0.328
     - 0.000
     - 0.000
   * - ``svb_tile``
     - ``shift``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - -0.238
   * - ``svb``
     - ``func``
     - -1.025
     - +0.056
     - +0.092
     - 0.000
     - 0.000
     - 0.000
   * - ``svb``
     - ``shift``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000

The largest, -1.025 ps on the top's setup at SS in ``func``, is within its
allowance of 1.050 ps (the reference registers 0.045 ps apart). Every
written SDC read in ``sta`` with no warning beyond the kit's own Liberty
warnings and the fillers and taps that have no Liberty.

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
The figures below are from func mode on run make-signoff-6. A positive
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
     - +12.7 to +33.3
     - -13.7 to +32.3
     - +3.8 to +28.6
     - -17.3 to +17.8
     - setup at SS, ``chain_feeder_n0`` +33.3
   * - activation slot 0
     - -18.6 to +52.8
     - -16.4 to +4.9
     - -39.3 to +35.3
     - -15.5 to +6.0
     - setup at SS, ``act_s4`` +52.8
   * - result slot to the collector
     - -58.1 to -27.4
     - +27.7 to +34.4
     - -56.8 to -23.0
     - +22.4 to +27.4
     - hold at SS, ``result_s4`` +34.4
   * - credit slot 0
     - +31.4 to +55.5
     - -17.1 to +1.3
     - +22.3 to +29.7
     - -14.4 to -5.6
     - setup at SS, ``credit_s0`` +55.5

The largest difference is 58.1 ps (``result_n1`` setup at SS, where the
models are pessimistic). The models are optimistic by up to 55.5 ps on setup
(``credit_s0`` at SS) and by up to 34.4 ps on hold (``result_s4`` at SS).
On the result links at FF, flat timing finds +14.5 ps of hold at
``u_tile_n0`` and +17.4 ps at ``u_tile_s0``, where the models give +41.5 ps
and +43.2 ps. For the whole design the models give +5.8 ps of setup at SS
and +4.3 ps of hold at FF in ``sta``, flat timing +6.7 ps and +4.3 ps.

Two properties of the tile's models bear on this, though the differences
were not split further by cause. Each output has one clock-to-output arc,
close to the latest path, so hold at the receiver is timed from about the
late path. The models' setup and hold checks also carry none of the 5%
derate that flat timing applies to every cell and net inside the tile,
because the SDC derates delays and not checks, and the derate on a
clock-to-output arc applies to the arc as a whole. To cover an optimistic
model on these figures, keep 56 ps of setup and 35 ps of hold margin on
every path that crosses a tile's edge, or time those paths flat. In
make-signoff-6 every neighbour group meets setup and hold in flat timing
(least hold 14.5 ps at FF, ``result_n0``). The tile's own paths are in none
of these groups, because they are timed in the tile's own sign-off.

What stays open
---------------

In run make-signoff-6 both levels give SIGNOFF PASS in ``func`` and
``shift`` at SS, TT and FF, and flat timing, the layout check, the scan
shift through all 40 chains, the four-state reset simulation and the
latency check pass. These items stay open or limit what the figures say:

* The result stream limits projection and tree attention to K / 128 beats
  per cycle below K = 128 (51.7% at K = 64), against the requirement of one
  beat per cycle in every mode. It is listed in ``signoff/pending``.
* The weight inputs meet their 470 ps budget at SS by 6.9 ps in the top's
  sign-off (``weight_tuser[21]`` into ``u_feeder.in_first``) and by 6.7 ps
  in flat timing. A driver or load outside the block that is worse than the
  budget's ``BUFx4_ASAP7_75t_L`` and 4 fF uses up that margin.
* The SRAM banks are judged from their abstract and their typical-only
  Liberty view (derated by 10%), so the arcs through a bank, the banks' power
  and the top's static drop are estimates, and DRC and LVS saw no layout
  inside a bank.
* The DRC deck of the top ran on 217 of the die's 1,083 windows of 10 um,
  which is the sample that sign-off draws at this size, and found nothing.
  The tile's deck ran on 36 of its 80 windows, and two more draws of 36
  (other seeds, on the same tile layout) found nothing either.
* The tiles' models are optimistic against flat timing by up to 55.5 ps of
  setup and 34.4 ps of hold (above).
* Flat timing has no TT corner, so the models are compared with it at SS
  and FF only.
* The power figures come from a simulation without cell delays, so glitch
  power is left out.
* The tile's layout netlist is proved equal to its RTL for 2,898 of its
  3,283 registers' next states. The other 385, the 384 product registers
  of the multipliers and one partial sum of a row's adder tree, showed no
  difference in 64 random runs of 20,000 cycles, which
  is not a proof.
