top-grt-11: delay cells for hold, and the activation handshake beside the weight pins (trials to global route)
===============================================================================================================

Four trials in build folders of their own, at 1 thread each (the only free
core beside make-signoff-4), with the tile views of make-signoff-4 and the
flow of commit d1687f8 together with the changes below. Trial A starts
from the tree of make-signoff-4 (its ``4_1_tree.odb``, before the tree
stage's repair); trials B, C and D start from the power grid of
make-signoff-4 and place again at 1 thread, so their placement is not that
of make-signoff-4 (the tiles' registers led the top's by 11.0 ps at SS
after the trim stages, against -0.5 ps at 14 threads). Figures are the
flow's own, with global-route parasitics.

Cause that they remove
----------------------

make-signoff-4 (commit d1687f8) missed setup at SS by 30.0 ps after global
route and 31.0 ps after detailed route on ``weight_tdata[60]`` into
``u_feeder.in_data[60]``. That path carries eight BUFx2 hold buffers of
the tree stage, placed between y = 71.7 and 101.9 um in the 2.5 um between
the die's west edge and the packed input registers, so that the path runs
up and down that column over about 106 um of wire: 342 ps at SS where the
logic takes about 100 ps. At global route the same path had 79.3 ps of
hold slack at FF, so about two thirds of its padding was no longer
needed: the tree stage had sized it on placement estimates with the
buffers side by side, and legalisation spread them over the column.

The column is full. In the input band, x = 0 to 11 um by y = 72 to
114 um (462 um2, between the west edge and the SRAM column), cells took
280 um2 after global route, 1,005 of them BUFx2 hold buffers (73 um2), and
the 2 um bins of x = 0 to 8 um between y = 72 and 96 um were full. The
tree stage inserts 6,949 hold buffers for 3,409 endpoints: every input
port needs about 66 ps of data delay at FF, since its budget counts from a
reference register's clock with the early derate while the capture clock
takes the late one.

The second failing group at global route ran from ``act_tvalid`` into the
clock-gate enables of ``u_accept``, ``u_loader`` and ``u_feeder``
(-21.5 ps): the pin sat at the die's south-west corner (y = 1.8 um), and
the path went 68 um north to the feeder's control logic at y = 70 um and
back to the gates, which are clocked about 150 ps before their registers.

Changes tried
-------------

A. The kit's delay cells (HB1xp67 to HB4xp67) freed for the tree stage's
   and global route's hold repair; the platform's ``*xp*`` pattern bars
   them. The repair takes the cell with the most delay for its area:
   HB4xp67 gives 31 ps at FF in 0.102 um2, BUFx2 14 ps in 0.073 um2.
B. A, and ``act_tvalid`` and ``act_tready`` in a span of their own just
   below the weight pins (y = 70.968 to 72.968 um); placement again. By an
   oversight the tree stage of B still barred the delay cells (its script
   sets the list itself); global route used them.
C. B with the delay cells in the tree stage too, and each delay cell whose
   output slew at SS passed 150 ps after a hold repair made a BUFx2, with
   the hold repair run again.
D. C with the limit at 100 ps, checked in the tree stage after each hold
   repair and at the start of global route on placement estimates (a check
   after the first global route stopped with EST-0104, ``inconsistent
   parasitics state``, in two tries), and the hold repair of global route
   with BUFx2 only, as before.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-4
     - A
     - B
     - C
     - D
   * - hold cells after global route
     - 7,938 BUFx2
     - 3,080 HB4, 153 BUFx2
     - 636 HB4, 7,809 BUFx2
     - 3,522 HB4, 247 BUFx2
     - 3,070 HB4, 1,232 BUFx2
   * - input band: hold cells, their area
     - 1,036, 75.5 um2
     - 398 HB4, 40.6 um2
     - (not counted)
     - 396 HB4, 40.4 um2
     - 397 HB4, 40.5 um2; 197 BUFx2, 14.4 um2
   * - after the tree: setup SS / total / hold FF (ps)
     - -38.7 / -260.0 / -4.3
     - -38.7 / -232.9 / -5.9
     - -27.1 / -173.0 / +9.3
     - -92.6 / -280.1 / -3.7
     - -92.5 / -396.8 / +6.0
   * - after global route: setup SS / total / hold FF (ps)
     - -30.0 / -148.7 / +0.2
     - -23.5 / -76.3 / +2.7
     - -70.5 / -75.2 / -7.9
     - -67.7 / -115.0 / +1.4
     - +10.9 / 0.0 / +7.0

In A the ``in_data`` paths left the worst list; the worst path became
``weight_tlast`` into ``u_feeder.framing`` (-23.5 ps), through an HB4xp67
that drives a 10.3 fF wire at 196.6 ps of slew and 171 ps of delay. In B
and C the ``act_tvalid`` paths into the clock gates met setup, and all
endpoints but one were within -4.7 ps; the one, ``weight_tuser[20]`` or
``[21]`` into ``u_feeder.word_link``, went through an HB4xp67 driving
15.8 to 16.3 fF at about 300 ps of slew and 196 ps of delay: hold repair
puts its cell halfway between driver and load, and a delay cell has the
drive of the weakest buffer. In B the hold at FF missed by 7.9 ps from
``weight_tvalid`` into ``u_feeder.weight_tready``, whose clock the
useful-skew step had moved late. In C the 150 ps limit let a delay cell at
144 ps of slew stay on ``act_tvalid`` into ``u_loader``'s gate after the
tree (-92.6 ps there; global route then repaired it).

In D, 77 delay cells were made BUFx2 at the start of global route and the
global route's hold repair added 209 BUFx2. Setup at SS met by 10.9 ps
after global route (least slack ``u_tile_s4`` into ``scan_out[19]``), with
no failing endpoint, and hold at FF by 7.0 ps; two placement buffers were
over the slew limit (357.5 ps at ``place5767/Y``), which the routed repair
repairs. The design area was 78,695 um2, against 78,867 um2 in
make-signoff-4.

What it decided
---------------

D goes into the flow (this commit): the delay cells in the tree stage's
hold repair, with the 100 ps slew limit after each of its rounds and at
the start of global route, and the activation handshake's own pin span.
It is the first top to meet setup and hold at global route. It ran at 1
thread from a placement at 1 thread; the flow runs at 14 threads, whose
placement differs, and no detailed route has used the change yet. The
next ``make signoff`` is its test.
