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

![Placed top: the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/top-place-4.png)

## Status

The tile `svb_tile` is routed and signed off at its own level: rebuilt
from an empty build folder, its whole `signoff run` gives SIGNOFF PASS in
both modes at SS, TT and FF with the same figures as before (run
tile-signoff-3, commit e8f343d). The top `svb` is built from the frozen RTL
to a routed GDS with hand-off views (run top-route-3, whose every stage is
the flow of commit 409c7cd). After its routed repair it has 26 router
markers, and its whole `signoff run` (SIGNOFF FAIL, 24 checks passed)
fails routing and DRC at the south-edge pins, timing, clock slew and port
skew on the feeder's input registers, output slew on the scan outputs and
buffers on 23 ports (see below and `signoff/pending`). The design as a whole is **not signed off**. The RTL is
frozen at ba9531d (see the plan).

| target | specification | measured | run, commit |
|---|---|---|---|
| weight beats per cycle, K = 4,096, all modes | 100% | 100% | bench `test=workload`, bee0d15 |
| weight beats per cycle, K = 128 | 100% | 100% | bench `test=rate`, bee0d15 |
| weight beats per cycle, K = 64, projection | 100% | 51.7% (K / 128 by design, open) | bench `test=rate`, bee0d15 |
| latency to the farthest tile | at most 8 cycles | 7 cycles (RTL, K = 64, under back-pressure) | `scripts/latency.sh`, c203442 |
| tile cells | about 26,000 | 25,829 (synthesis) | tile-synth-1, 1131edf |
| top cells, without tiles | about 16,000 (first estimate), 24,687 in the plan's corrected estimate | 25,114 (synthesis); the plan counts the link sequencers' hold registers (2,208 flops) and the collector's receive buffers (1,516 flops) that the first estimate left out; the specification's ceiling of 32,000 is met | top-route-3, 409c7cd |
| tile utilization | 58% | 57.5% placed, 64.2% routed | tile-place-5, tile-signoff-3 |
| tile setup and hold, routed, SS / FF | met | +11.7 ps / +39.2 ps setup, +30.6 ps / +9.5 ps hold | tile-signoff-3, e8f343d |
| skew in a tile | 80 ps | 59.9 ps at SS | tile-signoff-3, e8f343d |
| static IR drop in a tile | 0.6% | 0.149% | tile-signoff-3, e8f343d |
| tile DRC, LVS, routing | clean | clean (router and trace 0 markers) | tile-signoff-3, e8f343d |
| SLVT share of cells, whole block | at most 32% | 18.7% of logic and clock cells, routed | `scripts/check_top.py` on top-route-3, 409c7cd |
| channels, pin offsets between tiles | 10 um, 0 | 4.32 and 6.48 um, 0 nm; 6 of 2,160 link pin pairs split by hold buffers (open) | `scripts/check_top.py` on top-route-3, 409c7cd |
| top setup / hold, routed | met | -1.4 ps at SS (1 endpoint) / -8.2 ps at FF (7 endpoints), both on the feeder's inputs (open) | sign-off run of top-route-3, 409c7cd |
| skew across the block | 100 ps | 167.2 ps at SS, 151.0 ps at FF by the flow's report after the routed repair (open); flat timing 167.2 ps at SS, 164.7 ps at FF, set by the top's own registers | top-route-3, 409c7cd |
| top routing, DRC, LVS, static drop | clean, 2.4% | 26 router markers (open), DRC: 12 M5.S.2 at the same pins (open), LVS pass (metal traced to pins), 0.53% static drop | sign-off run of top-route-3, 409c7cd |
| line and branch coverage | 90% | 100% lines, 98.9% branches | `signoff --only coverage`, bee0d15 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants`, bee0d15 |

Closed: the specification and review table, the RTL of every unit (frozen),
the self-checking testbench with twelve runs, coverage and mutants in CI,
the tile from synthesis to GDS with its whole sign-off run (SIGNOFF PASS)
and a scan shift through its routed chains, the top from synthesis to a
routed GDS with hand-off views, its whole sign-off run (every failure
listed in `signoff/pending`), a scan shift through all 40 routed chains,
flat timing of the routed top with all eight routed tiles, supply and pin
shapes inside the die, and the hand-off and sign-off targets (`make views`,
`make signoff`).

Open, also listed in `signoff/pending`: the top's 26 router markers (M5
south-edge pins beside a VDD shape, M4 where stacked SRAMs meet); timing,
port skew and clock slew on the feeder's input registers, whose gated tree
spans two strip channels (-1.4 ps setup at SS, -8.2 ps hold at FF); output
slew on the scan outputs (up to 770 ps against 320 ps); 23 input ports with
no buffer; 6 tile-to-tile result links split by hold buffers; skew across
the block (167.2 ps at SS in flat timing, against 100 ps) and result-link hold of up to -13.0 ps at FF that only flat timing shows; the result-stream limit below K = 128 (the rate is
K / 128 in projection and tree attention, against one beat per cycle in
every mode).

The committed flow goes one step past commit 409c7cd, which made the top's
figures: the tree stage now moves its buffers to their pins' medians (run
top-grt-6, which took it to global route only). The top's stages, its
sign-off run and the checks of top-route-3 were run by their own make
targets and commands; `make signoff` and `make views` have not been run
as one command on this flow.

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
