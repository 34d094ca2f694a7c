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

![Routed top (run top-route-4): the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/top-route-4.png)

## Status

The tile `svb_tile` is routed and signed off at its own level: its whole
`signoff run` gives SIGNOFF PASS in both modes at SS, TT and FF (run
tile-signoff-4, commit 2e50c67), now with a hold budget of 30 ps on its
own result slot. The top `svb` is routed with 0 router markers and
streamed to a GDS (run top-route-4, flow of commit 33fea68), but without
its routed repair, whose detailed route had not converged when the run was
stopped. Its whole `signoff run` gives SIGNOFF FAIL on slack and
electrical only (27 checks pass), and flat timing with all eight routed
tiles meets every neighbour group and holds the block's skew to 93.1 ps.
The design as a whole is **not signed off**. The RTL is frozen at ba9531d
(see the plan).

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
| SLVT share of cells, whole block | at most 32% | 19.0% of logic and clock cells, routed | `scripts/check_top.py` on top-route-4, 33fea68 |
| channels, pin offsets between tiles | 10 um, 0 | 4.32 and 6.48 um, 0 nm, all 2,160 link pin pairs one net each | `scripts/check_top.py` on top-route-4, 33fea68 |
| top setup / hold, routed | met | -42.3 ps at SS (7 endpoints, weight inputs into the feeder's control registers) / -1.4 ps at FF (5) and -6.6 ps in shift (6), without the routed repair (open) | sign-off run of top-route-4, 33fea68 |
| skew across the block | 100 ps | 93.1 ps at SS, 71.2 ps at FF (flat timing with all eight routed tiles) | top-route-4, 33fea68 |
| neighbour links, flat timing | met | every group met; least hold at FF 0.4 ps (`result_n0`) and 12.1 ps (`result_s0`) | top-route-4, 33fea68 |
| top routing, DRC, LVS, static drop | clean, 2.4% | 0 router markers, DRC clean, LVS pass (metal traced to pins), 0.54% static drop; port skew 37.4 ps against 47.2 ps and clock slew within 60 ps (clocks pass) | sign-off run of top-route-4, 33fea68 |
| power at TT, sustained workload (bench `test=workload`) | | 149.8 mW: tiles 77.0, SRAM banks 56.0 (estimate, typical view plus the 4 mW budget each), strip logic 10.2, clock tree 6.6; 1.8 mW of it leakage (`scripts/power_split.py`) | sign-off run of top-route-4, 33fea68 |
| line and branch coverage | 90% | 100% lines, 98.9% branches | `signoff --only coverage`, bee0d15 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants`, bee0d15 |

Closed: the specification and review table, the RTL of every unit (frozen),
the self-checking testbench with twelve runs, coverage and mutants in CI,
the tile from synthesis to GDS with its whole sign-off run (SIGNOFF PASS)
and a scan shift through its routed chains, and the top from synthesis to
a routed GDS with 0 router markers. On the top: the feeder's gated
registers in compact groups (port skew and clock slew now pass), every
port buffered by its pin, the south pins clear of the supply straps and a
gap between stacked banks (routing passes), every abutted link kept one
net, the block's skew under 100 ps and every neighbour link met in flat
timing, the layout check, and the scan shift through all 40 routed chains.

Open, also listed in `signoff/pending`: the top's routed repair, whose
detailed route did not converge in the run (948 markers after 7 of 20
passes), so that the routed top misses setup by 42.3 ps at SS on 7 endpoints and hold by up to 6.6 ps at FF, and has 64 internal pins over the slew limit; the result-stream
limit below K = 128 (the rate is K / 128 in projection and tree attention,
against one beat per cycle in every mode). The tiles' timing models of
tile-signoff-4 are up to 53.8 ps optimistic on setup and 31.7 ps on hold
against flat timing of top-route-4 (`scripts/model_vs_flat.sh`, integration
notes), so the top's sign-off figures across a tile edge must
be read beside flat timing.

`make signoff` ran as one command on this flow up to the top's routed
repair, on a build folder that held the tile; it was stopped there, and
the rest of the top's stages, its sign-off run and the checks of
top-route-4 were run by hand on the routed database. It has not been run
from an empty build folder. The commands of `make views`, run by hand on
top-route-4, wrote every view but the top's SDCs: they stopped at the
top's stand-alone SDC, whose setup at TT differs from the project's SDC by 1.017 ps against the
1.0 ps that the check allows, so no manifest was written. Release 1.0 has
not been cut, because the top is not signed off.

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
