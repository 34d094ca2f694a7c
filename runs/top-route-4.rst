top-route-4: feeder groups packed, ports buffered, routed without its repair
============================================================================

``make signoff`` took the top from placement to detailed routing with the
flow of commit 33fea68 (placement and tree unchanged since ec269c5, the
global route's legalisation reach from 924e5ae), on 14 threads (cores 0 to
13), on a build folder that held the tile of tile-signoff-4. Synthesis was
up to date and not run again. The first start stopped in global routing
with DPL-0036 (a wire buffer over a tile had no free site within the
default reach) and was started again after that fix. The routed repair
(``flow/svb/eco.tcl``) repaired the extracted route to -21.0 ps of setup
at SS and +15.0 ps of hold at FF, but its detailed route of the 3,976
changed nets still had 948 markers after 7 of its 20 passes and 70
minutes, so the run was stopped there. The routed database of the detailed
route, with 0 markers, was then filled, extracted and streamed by
``flow/svb/finish.tcl`` and the GDS and view steps of ``flow/top.mk`` run by
hand into a folder of its own, and signed off as it is. The figures below
are of that database, which has had no routed repair.

Changes since top-route-3
-------------------------

* The feeder's gated input and middle registers (148 each, with their
  clock gate) are spread over boxes of 8.5 x 40 um beside the weight pins
  and 10 x 20 um between the row heads, held FIRM through global placement.
* The weight pins take 40 um of the west edge, centred on the clock port.
* No edge pin stands within 0.144 um of a supply shape at the edge, and
  stacked banks are 0.96 um apart.
* Every signal port has a buffer by its pin (706), held at the pin and then
  locked, and the net between port and buffer is kept out of repair, as is
  every net that joins two abutting tiles (2,160).
* The tile of tile-signoff-4, whose own result slot keeps 30 ps of hold.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup SS
     - hold FF
     - other
   * - placement (ideal clocks)
     - 265 s
     - -26.0 ps
     - +7.9 ps
     - 27,258 cells, 33.9% of the rows, 706 port buffers
   * - tree, after repair
     - 230 s
     - -38.7 ps
     - -4.3 ps
     - strip registers 756.2 to 823.8 ps at SS (estimate), 6,949 hold buffers
   * - global route, after repair
     - 438 s
     - -43.6 ps
     - +5.9 ps
     - no overflow
   * - detailed route, extracted
     - 5,323 s
     - -41.3 ps
     - -4.5 ps
     - 0 markers
   * - final (fill, extraction)
     - 78 s
     - -42.2 ps
     - -6.5 ps
     -

.. image:: top-route-4.png
   :alt: Routed top: signal wires of M4 to M7 over the strip, the tiles' outlines and the notch

Clock arrivals
--------------

``flow/svb/arrivals.tcl`` on the final database of each run, at SS:

.. list-table::
   :header-rows: 1

   * - registers
     - top-route-3
     - top-route-4
   * - all of the strip's
     - 741.1 to 908.3 ps
     - 672.6 to 739.2 ps
   * - ``u_feeder.in_data`` (behind ``u_in_gate``)
     - 772.9 to 908.3 ps
     - within the strip's spread, not among the ten latest groups
   * - ``u_feeder.mid_data`` (behind ``u_mid_gate``)
     - 768.9 to 851.1 ps
     - 724.2 to 731.9 ps
   * - skew across the block, flow's report, SS / FF
     - 167.2 / 151.0 ps
     - 89.9 / 56.4 ps

The latest groups are now the collector's receive words (683.2 to 739.2
ps) and ``u_feeder.key_limit`` (697.7 to 737.2 ps).

Flat timing
-----------

``scripts/flat_timing.sh`` with all eight routed tiles of tile-signoff-4:

.. code-block:: text

   core_clk arrival (func)  slow skew  slow mean  fast skew  fast mean  limit
   block                         93.1      696.4       71.2      419.9    100
   top                           66.6      701.4       50.0      432.6
   u_tile_s0 (each tile)         59.6      707.6       36.3      423.1     80
   result_s0  setup slow 592.4  hold fast 12.1
   result_n0  setup slow 572.0  hold fast  0.4
   flat_timing: FAIL slow func setup design -30.0 ps
   flat_timing: FAIL fast shift hold design -24.5 ps

Every neighbour group meets setup and hold, the result links included
(-13.0 and -12.6 ps at FF in top-route-3), and the block's skew is 93.1 ps
at SS against 100 ps. The two failures are the top's own paths that the
routed repair was to mend: the weight inputs into the feeder's control
registers at SS, and an APB-clock shift path at FF.

Layout and scan
---------------

``scripts/check_top.py --routed`` passes every check: all 2,160 link pin
pairs are still one net each, with 0 nm of offset. The scan shift through
all 40 routed chains (32,906 flops) passes.

Whole sign-off run
------------------

``signoff run signoff/svb.toml -D top=build/svbr -D views=build/svbr/views
-j 14 --record`` on the filled database (a first run in which the
synthesis netlist had not been copied beside it stopped size, equiv and
gatesim on the missing file and was run again whole):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 63 pins over; worst u_feeder.mid_data[123]$_DFF_P_/D 0.465 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.042347 ns, weight_tuser[20] to u_feeder.in_last$_DFFE_PP_/D; 7 of 16997 endpoints miss
         fail hold/func/FF: -0.001391 ns, act_tdata[156] to u_loader.bank_data[156]$_DFF_P_/D; 5 of 16509 endpoints miss
         fail hold/shift/FF: -0.006614 ns, scan_in[33] to g_bank[4].u_link.hold[1][19]$_DFF_P_/SI; 6 of 16551 endpoints miss
   PASS  routing, drc, lvs, clocks, ir, power, equiv, gatesim and the rest
   SIGNOFF FAIL svb (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off item
     - top-route-3
     - top-route-4
   * - routing, DRC
     - 26 markers, 12 M5.S.2
     - 0 markers, clean
   * - port skew, clock slew
     - 126.6 ps, 195.6 ps (fail)
     - 37.4 ps (at most 47.2), within 60 ps (pass)
   * - unbuffered input ports, scan output slew
     - 23, up to 770 ps (fail)
     - none, within 320 ps (pass)
   * - setup at SS, hold at FF
     - -1.4 ps, -8.2 ps (after repair)
     - -42.3 ps, -6.6 ps (no repair)
   * - internal slew over 320 ps
     - none (after repair)
     - 64 pins at SS (no repair)
   * - static drop
     - 0.53%
     - 0.54%

Every failure left is of the kind the routed repair mends: before its
route it had taken setup to -21.0 ps at SS and hold to +15.0 ps at FF, and
its repair_design clears slew. The setup that it could not reach is on
``u_feeder.in_last`` and three more of the feeder's control registers, which
are clocked about 50 ps before the mean of the strip's registers, against
which the weight inputs' 470 ps budget counts. The next step is a repair
whose changes route: its 3,976 changed nets started the router at 18,760
markers (the first pass over the whole top had 15,407), and
the cause was not looked into.

Power at TT from the testbench's sustained workload (``test=workload``,
14,266 ns), by ``scripts/power_split.py``: 149.8 mW, of which the eight
tiles take 77.0, the eight banks 56.0 (an estimate from the SRAM's typical
view and its 4 mW budget), the strip's logic 10.2 and its clock tree 6.6.

Not done
--------

The routed repair, and with it ``make signoff`` as one command. The
commands of ``make views``, run by hand on this run, wrote the tile's
views, its stand-alone SDCs (within 1 ps of the project's at every corner)
and the top's timing models at SS, TT and FF (1,097 arcs on ``core_clk``,
118 on ``apb_clk``), but stopped at the top's stand-alone SDC: its setup at
TT in func mode is 74.305 ps against 75.322 ps with the project's SDC, a
difference of 1.017 ps against the 1.0 ps allowed, so the top's SDCs and
the manifest were not written. The cause was not looked into.
