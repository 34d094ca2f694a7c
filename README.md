# rhubarb-svb

rhubarb-svb is the speculative-decode verification engine of an LLM serving
accelerator. It checks a draft token tree of 16 nodes against the target
model: one weight stream (16 INT8 weights a beat) is applied to the hidden
vectors of all nodes at once, in projection, tree attention or LM head mode,
and after the LM head pass the block reports which draft tokens are accepted,
the depth of the accepted path and the bonus token. It is built for ASAP7 at
943 ps (1.06 GHz) at the SS corner, as a top level `svb` with eight copies of
a hardened tile `svb_tile`, each with two node rows, and eight
`fakeram7_256x256` banks.

![Routed top (run top-eco-2): the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/top-eco-2.png)

## Status

The tile `svb_tile` is routed and signed off at its own level: its whole
`signoff run` gives SIGNOFF PASS in both modes at SS, TT and FF (run
tile-signoff-4, commit 2e50c67), with a hold budget of 30 ps on its own
result slot; a rebuild from a clean checkout of commit f3058f6 gave the
same files byte for byte (make-signoff-1). The top `svb` is routed,
repaired after routing and streamed to a GDS (run top-eco-2: the routed
repair of commit f3058f6 on the routed database of top-route-4). Its
whole `signoff run` gives SIGNOFF FAIL on slack and electrical only (27
checks pass): setup misses by 42.9 ps at SS on 6 weight-input paths and 10
pins are over the slew limit; hold is met everywhere. Flat timing with all
eight routed tiles meets every neighbour group and holds the block's skew
to 92.3 ps. The design as a whole is **not signed off**. The RTL is
frozen at ba9531d (see the plan).

| target | specification | measured | run, commit |
|---|---|---|---|
| weight beats per cycle, K = 4,096, all modes | 100% | 100% | bench `test=workload`, bee0d15 |
| weight beats per cycle, K = 128 | 100% | 100% | bench `test=rate`, bee0d15 |
| weight beats per cycle, K = 64, projection | 100% | 51.7% (K / 128 by design, open) | bench `test=rate`, bee0d15 |
| latency to the farthest tile | at most 8 cycles | 7 cycles (RTL, K = 64, under back-pressure) | `scripts/latency.sh`, 33fea68 |
| tile cells | about 26,000 | 25,829 (synthesis) | tile-signoff-4, 2e50c67 |
| top cells, without tiles | about 16,000 (first estimate), 24,687 in the plan's corrected estimate | 25,114 (synthesis); the plan counts the link sequencers' hold registers (2,208 flops) and the collector's receive buffers (1,516 flops) that the first estimate left out; the specification's ceiling of 32,000 is met | top-route-4, 33fea68 |
| tile outline | 6,390 um2 at most | 6,388.1 um2 (70.416 x 90.720 um), 64.2% routed utilization | tile-signoff-4, 2e50c67 |
| top outline | 107,000 um2 at most (bounding box) | 106,997 um2 (569.376 x 187.920 um, notch 149.656 x 90.720 um) | top-route-4, 33fea68 |
| tile setup and hold, routed, SS / FF | met | +12.0 ps / +39.6 ps setup, +30.6 ps / +10.0 ps hold | tile-signoff-4, 2e50c67 |
| skew in a tile | 80 ps | 59.6 ps at SS (flat timing: 59.6 ps at SS, 36.3 ps at FF) | tile-signoff-4, top-route-4 |
| static IR drop in a tile | 0.6% | 0.149% | tile-signoff-4, 2e50c67 |
| tile DRC, LVS, routing | clean | clean (router and trace 0 markers) | tile-signoff-4, 2e50c67 |
| SLVT share of cells, whole block | at most 32% | 19.0% of logic and clock cells, routed | `scripts/check_top.py` on top-eco-2, f3058f6 |
| channels, pin offsets between tiles | 10 um, 0 | 4.32 and 6.48 um, 0 nm, all 2,160 link pin pairs one net each | `scripts/check_top.py` on top-eco-2, f3058f6 |
| top setup / hold, routed | met | -42.9 ps at SS (6 endpoints, `weight_tuser[21]` into the feeder's input-stage control registers, open) / +1.0 ps at FF, met in both modes; slew: 10 pins over 320 ps, worst 334 ps (open) | sign-off run of top-eco-2, f3058f6 |
| skew across the block | 100 ps | 92.3 ps at SS, 70.7 ps at FF (flat timing with all eight routed tiles) | top-eco-2, f3058f6 |
| neighbour links, flat timing | met | every group met; least hold at FF 1.4 ps (`result_n0`) and 12.6 ps (`result_s0`); the design as a whole misses setup by 30.0 ps at SS and shift hold by 9.4 ps at FF (`act_tdata[25]`) | top-eco-2, f3058f6 |
| top routing, DRC, LVS, static drop | clean, 2.4% | 0 router markers, DRC clean (217 of 1,083 windows), LVS pass (metal traced to pins), 0.54% static drop; port skew 36.7 ps against 47.2 ps and clock slew 52.0 ps (clocks pass) | sign-off run of top-eco-2, f3058f6 |
| power at TT, sustained workload (bench `test=workload`) | | 149.8 mW: tiles 77.0, SRAM banks 56.0 (estimate, typical view plus the 4 mW budget each), strip logic 10.2, clock tree 6.6; 1.8 mW of it leakage (`scripts/power_split.py`) | sign-off run of top-eco-2, f3058f6 |
| line and branch coverage | 90% | 100% lines, 98.9% branches | `signoff --only coverage`, bee0d15 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants`, bee0d15 |

Closed: the specification and review table, the RTL of every unit (frozen),
the self-checking testbench with twelve runs, coverage and mutants in CI,
the tile from synthesis to GDS with its whole sign-off run (SIGNOFF PASS)
and a scan shift through its routed chains, and the top from synthesis to
a routed and repaired GDS with 0 router markers. On the top: the feeder's
gated registers in compact groups (port skew and clock slew pass), every
port buffered by its pin, the south pins clear of the supply straps and a
gap between stacked banks (routing and DRC pass), every abutted link kept
one net, hold met at every corner in both modes (the routed repair now
adds 143 hold buffers instead of 1,984, and its route ends at 0 markers),
the block's skew under 100 ps and every neighbour link met in flat timing,
the layout check, and the scan shift through all 40 routed chains.

Open, also listed in `signoff/pending`: setup at SS on the weight inputs
into the feeder's input-stage control registers (-42.9 ps in sign-off,
-30.0 ps in flat timing; the routed repair most likely timed it on the global route's
estimates, about 40 ps better than the extracted wires, and left it as it
was), 10 pins over the
slew limit (worst 334 ps against 320 ps), shift-mode hold of -9.4 ps at
FF in flat timing on `act_tdata[25]` (met in sign-off with the tiles'
models); and the result-stream limit below K = 128 (the rate is K / 128 in
projection and tree attention, against one beat per cycle in every mode).
The tiles' timing models of tile-signoff-4 are up to 53.8 ps optimistic on
setup and 31.7 ps on hold against flat timing of top-route-4
(`scripts/model_vs_flat.sh`, integration notes), so the top's sign-off
figures across a tile edge must be read beside flat timing.

`make signoff` has not yet run to its end as one command. From a clean
checkout of commit f3058f6 (make-signoff-1) it rebuilt the tile exactly and
then stopped at the top's tree, because make had given the top the placed
tile's views; commit d4a6764 builds the tile in a make of its own first.
A second run on that commit, on the same checkout with the tile built, was
stopped in the top's detailed route to give its cores to the sign-off of
top-eco-2; up
to global route its figures equalled those of the trials (setup -32.7 ps
at SS, hold +7.7 ps at FF). The top of top-eco-2 was finished, signed off
and checked by hand with the commands of `flow/top.mk` and of the
`signoff` target. `make views` has not been run as one command; its
commands, run by hand on top-route-4, stopped at the top's stand-alone SDC
with the old fixed 1.0 ps allowance, which now allows for the distance
between the two SDCs' reference registers (up to 11.8 ps on `apb_clk` at
TT). Release 1.0 has not been cut, because the top is not signed off.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off
tool, together with OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout on the PATH, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the source checks of both levels (lock, design, testbench,
coverage and mutants), the tile flow through placement with its own checks,
the four-state reset, latency and scan shift simulations, and the early
sign-off checks of both levels. `make signoff` builds both levels to GDS and
runs `signoff` on each, flat timing, the layout and scan checks of the
routed levels, and the reset and latency simulations. `make views` gathers
the hand-off views in `build/handoff`. `make help` lists the stages.
Build results go to `build/`.

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`, `floorplan.rst`), review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/cases/` | reference model, case generator and the generated cases |
| `tb/` | testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
