rhubarb-svb top floorplan
=========================

The top ``svb`` is one die with a notch cut from its north-east corner, where
a neighbouring SRAM column stands. Its west part, the strip, holds the eight
banks and all of the top's own logic, laid out in the order the data flows:
input registers and APB at the west edge, the banks and their link
sequencers, then the chain output registers beside the two tile rows. The
eight tiles fill the rest of the die in a south row of five and a north row of
three, and the notch lies above ``u_tile_s3`` and ``u_tile_s4``.

The scripts in ``flow/svb`` derive every position from the tile's outline and
the SRAM's size, and find the tiles and banks by their names, so the figures
below follow the current views. They are those of the tile at 70.416 x
90.72 um.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die bounding box
     - 569.376 x 187.920 um, 106,997 um2
   * - notch
     - from (419.720, 97.200) to the north-east corner, 149.656 x 90.720 um,
       13,577 um2
   * - die area
     - 93,420 um2
   * - strip
     - 194.832 um wide, the full height
   * - rows
     - 0.27 um, with none on the south edge or along the notch

The die's height is the two tile rows and the channel between them, rounded
up to whole rows. Its width is the strip, five tiles with their channels, and
a margin east of ``u_tile_s4`` for the ties of its unused east inputs. The
notch starts 5 um east of ``u_tile_n2`` and at the north row's lower edge.

The notch is kept free on every layer. Placement and routing blockages cover
it in the database, no pin, strap or row reaches it, and the top's abstract
(``build/svb/views/svb.lef``, from ``make top-views``) has no shape in it
and names it in its ``notch`` property.

Strip
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - band
     - x (um)
     - contents
   * - input
     - 0 to 12
     - weight and activation input registers, loader, APB registers, commit
       crossing, reset control
   * - SRAM pair A
     - 12 to 96.5
     - banks 1 and 5 (MY), an 18 um channel, banks 2 and 6 (R0)
   * - SRAM pair B
     - 98.5 to 183
     - banks 3 and 0 (MY), an 18 um channel, banks 4 and 7 (R0)
   * - feeder
     - 183 to 194.8
     - feeder control, middle register and the chain output registers of
       both rows
   * - collector
     - y 0 to 19.9
     - result collector and accept-prefix unit, along the south pins

Each column holds two banks, the lower one on the collector band and the upper
one flush with the die's north edge, 0.96 um apart, because the upper bank's
lowest pin (``read_data[0]``) broke the M4 spacing rule against a lower bank
that abutted it. In each pair the west column is mirrored,
so that both columns turn their pin edge to the channel between them, where
the link sequencers and their hold registers sit. The banks of the far south
tiles are in pair B, nearest the row heads, and the banks of the north tiles
are in the upper places.

Tile rows
---------

All tiles are placed R0 with their south-west corners on a grid of 0.432 um
in x and 2.16 um in y, which keeps their pins on the tracks of M4. The south
row stands on the die's south edge and the north row 97.2 um above it, which
leaves a 6.48 um channel between the rows for the clock spine. Neighbours in a
row are 4.32 um apart, and their chain, activation, result and credit pins
face each other at the same height. Standard cells are kept out of these
channels by placement blockages, because rows that short get no taps.

The clock pin of each tile is at the middle of its west edge, so each branch
runs from the row channel up or down the tile channel by the same length in
both rows. The ``core_clk`` port sits on the west edge at the height of the
row channel.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - edge
     - layer
     - ports
   * - west
     - M4
     - ``core_rst_n``, ``weight_*``, ``act_*``
   * - west
     - M6
     - ``core_clk``, at the row channel
   * - south, x 1 to 192.8 um
     - M5
     - ``res_*``, ``accept_*``, ``apb_*``, ``scan_*``

The pins of each edge are spread evenly over the free tracks of its span, in
the order of the mean position of the cells that each one reaches. The
weight pins take a span of their own, 40 um centred on the clock port, and
the other west pins share the rest of the edge. No pin stands on a track
within 0.144 um of a supply shape at the edge, because a south pin in line
with an M5 strap that ended 0.05 um above it broke the end-of-line spacing
rule.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - layer
     - width, pitch (um)
     - direction
     - role
   * - M1, M2
     - 0.018, 0.54
     - horizontal
     - rails of the standard cell rows
   * - M5
     - 0.12, 2.16
     - vertical
     - straps of the strip, and over each bank onto its M4 supply pins
   * - M6
     - 0.288, 4.32
     - horizontal
     - straps of the strip
   * - M7
     - 0.544, 10.8
     - vertical
     - onto each tile's M6 supply straps and up to M8
   * - M8
     - 1.6, 10.8
     - horizontal
     - mesh
   * - M9
     - 1.6, 10.8
     - vertical
     - mesh, and the block's supply pins

The vias between M6 and M7 are spaced 78 nm and those between M8 and M9
114 nm, because pdngen's default arrays break the cut spacing rules. M8 and M9
carry no signal. Routing keeps signals on M2 to M7 (M1 holds the cell pins), and the weight bus is to
cross the banks on M6, above their M4 pins and M5 straps.

Placement
---------

Each unit is seeded in its band before global placement: the feeder's input
registers, the loader and the APB registers in the input band, the sequencers
beside their banks, the chain output registers at the head of their row, and
the collector and accept unit in the collector band. The feeder's two wide
gated groups are packed by script and held through global placement, each
with its clock gate: the 148 input registers in an 8.5 x 40 um box of the
input band at the height of the clock port, beside the weight pins, and the
148 middle registers in a 10 x 20 um box of the feeder band between the row
heads. Left to the placer, each group split between two strip channels
135 um apart, and its gated tree came out up to 120 ps late.

Every signal port is buffered right after the chains are stitched, and the
net between each port and its buffer is kept out of repair, as is every net
that joins two abutting tiles. Gates that synthesis left
without a unit name start at the mean place of the registers they connect.
The floorplan swaps every flop for its scan twin, and placement stitches the
top's own chains by location: six on ``core_clk`` (``scan_in[37:32]``) and
two on ``apb_clk`` (``scan_in[39:38]``). No chain ends on the first stage of a
synchroniser.

Clock tree
----------

``core_clk`` enters on M6 at the west edge, at the height of the row
channel. A spine of six BUFx12 carries it east along the channel to the
root, a BUFx12 at the middle of the tile clock pins (x 344.3 um). The
spine's buffers stand in the gaps between the SRAM columns, in the feeder
band and then one tile pitch apart in the row channel.

Nine branches leave the root along the row channel: one to each tile's
clock pin and one to the root of the strip's register tree. Each branch is
four segments of half a tile pitch (37.37 um), ending in two BUFx4, a BUFx4
and a BUFx12, so all have the same length and the same cells. A branch to a
column near the root runs out and turns back. A tile branch ends at the
foot of the tile's channel and climbs it to the clock pin, 48.6 um in both
rows. The strip's branch ends at the strip's east edge (x 194.8 um), where
the register tree starts. The trunk is routed at twice the width and
spacing, except for the nets into the clock port and the tile clock pins,
whose minimum-width pins take no wider wire. It is kept out of timing
repair.

The register tree is built by the tree builder from the end of the strip's
branch, with the tiles and SRAMs taken off the clock. The tree builder clocks each clock
gate as early as a register, so that the gate's own registers come a
subtree late. Every gate whose registers arrive more than 30 ps before the
mean gets a BUFx4 before its clock pin for each 30 ps, rounded to the
nearest stage.

The tree builder balances each gated net by its levels alone, so the leaves
of one net that lie far apart can differ by 90 ps (the feeder's middle
registers sit in two groups about 130 um apart). Every leaf net whose
registers arrive more than 10 ps before a target then gets a buffer (BUFx8,
or BUFx4 for eight loads or fewer) between its driver and its registers,
round after round until none is early. The buffer stands at the driver, or
at the median of its registers where one of them lies more than 20 um from
the driver (a stage at the driver once fed a register 80 um away, whose
clock pin had 81 ps of slew at TT). The target is the 90th percentile of
the registers' arrivals at SS. A stage that makes its leaf later than the
latest register before the trims is taken out again, because a large leaf's
stage is much longer than a small one's. Each SRAM clock pin hangs on the input net of
the nearest leaf buffer and stays ahead of the trims, because the SRAM's
inputs need 50 ps of hold and its read paths gain the time.

A tile's registers arrive at its clock pin plus its insertion delay, which
is taken as the midpoint of the shortest and longest clock path in its
timing view. BUFx4 trim stages are added before every tile pin, or before
the register tree, until the mean of the tiles' registers is within half a
stage of the mean of the top's registers at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - clock tree, after the tree stage
     - SS
     - FF
   * - tile insertion delay (view, shortest to longest)
     - 174.1 to 245.7 ps
     - 106.2 to 152.3 ps
   * - tile clock pins
     - 548.4 to 551.3 ps
     - 321.8 to 323.5 ps
   * - top registers (earliest, mean, latest)
     - 705.9, 756.7, 810.0 ps
     - 418.7, 452.1, 497.2 ps
   * - tiles' mean less the top's mean
     - 3.3 ps
     - -0.1 ps
   * - skew across the block
     - 104.1 ps
     - 78.5 ps

The trunk has five trim stages before each tile pin, and four clock gates
have one trim stage each. The skew across the block is that of the
register tree, whose registers spread over 104 ps at SS.

Running the flow
----------------

Each stage reads the database of the one before and writes its own under
``build/svb``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make top-tile-views``
     - the tile's abstract from its power grid and its timing views at
       three corners from its placement, in ``build/svb/views``
   * - ``make top-synth``
     - ``synth/1_2_yosys.v`` and ``synth/1_synth.odb``, with the tile as a
       black box, and the cell counts in ``synth_cells.txt``
   * - ``make top-floorplan``
     - ``2_floorplan.odb``: die, macros, rows, taps, scan flops, ties
   * - ``make top-pdn``
     - ``2_pdn.odb``: the power grid
   * - ``make top-place``
     - ``3_place.odb``, ``3_place.def``, the placed abstract ``views/svb_placed.lef``,
       timing reports and ``reports/place/layout.png``
   * - ``make top-early``
     - the early sign-off run on the placed top, in ``signoff/early``
   * - ``make top-cts``
     - ``4_cts.odb``: the clock trees, then setup and hold repair at both
       corners
   * - ``make top-grt``
     - ``5_1_grt.odb``: global route, repair on the routed wires, and the
       congestion reports in ``reports``
   * - ``make top-route``
     - ``5_2_route.odb`` and its parasitics: detailed route
   * - ``make top-eco``
     - ``5_3_eco.odb`` and its parasitics: the routed repair. Clock nets
       routed at double width are routed again at their layers' width; a
       register on a port path clocked more than 37 ps from the mean at SS
       or FF is clocked from a leaf of its own clock gate, within 40 um,
       whose registers are within 15 ps of the mean; then setup, slew and
       hold are repaired on the extracted wires in two rounds, and only the
       changed nets are routed again. The second round holds the pins of
       the cells it changes to 240 ps on estimated wires, and a load of a
       port buffer (kept from repair) gets a BUFx4 halfway along its wire.
       A useful-skew stage whose registers arrive more than 45 ps after the
       mean at SS is taken out first, and so is a leaf trim stage before a
       register that captures from a weight input with less than 22 ps of
       hold at FF, where its registers keep 40 ps of setup at SS and stay
       within 37 ps of the mean. The stream inputs are repaired for setup
       against arrivals 12 ps past their budgets, since flat timing counts
       the budgets from the whole block's mean, which lies later than the
       top's when the tiles run late. In the first round, a tile whose
       clock pin arrives more than 8 ps before the latest tile's at SS gets
       a BUFx2 stage before its last trim stage, kept where it at least
       halves the gap, unless the tiles' registers already come more than
       10 ps after the top's mean at SS by their views.
   * - ``make top-touch``
     - ``5_4_touch.odb`` and its parasitics: every cell that overlaps
       another is placed among the locked rest, the driver of each pin
       over its slew limit on the extracted wires is resized, and the
       changed nets are routed again
   * - ``make top-final``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.gds``,
       with the rows filled and the tile's layout merged
   * - ``make top-signoff``
     - the whole sign-off run of the routed top
   * - ``make top-scan``
     - a shift through all 40 chains of the placed top and its tiles, in a
       simulation of the netlist

Each stage runs on 14 threads pinned to cores 0 to 13 and logs to
``build/svb/logs``. A
stage is rerun when the content of its script, of any input it reads or of
a setting it uses has changed, whatever the files' dates. Its stamp of
these is in ``build/svb/stamps``. The routed tile's views in
``build/svb_tile/views`` replace those of its placement as soon as all four
exist. No top stage starts a stage of the tile.
