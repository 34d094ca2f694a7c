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

![Routed top of release 1.1's ECO with the tiles' layout merged in (run eco1-route-1, commit 01cd240): the strip with its eight banks (blank, since the kit ships no SRAM layout) at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner; active area and M1 shown](runs/eco1-route-1.png)

## Status

**Release 1.0 is commit 549dd4a, and it is the latest release.** Release
1.1 changes one rule of the accept-prefix unit as an ECO on release 1.0's
routed top (below). Its ECO was built and run through its own sign-off in
run eco1-route-1, which fails, chiefly on setup at SS in the new logic
(-65.0 ps), and the `make signoff` run from a clean checkout that would
release it has not been run, so there is no release 1.1 yet.

### Release 1.1 (not yet released)

In 1.1 a node is accepted only if its parent had an output below
KEY_LIMIT, that is, the parent's argmax is not `0xFFFFF` (interface guide,
Accepted-path record). The frozen RTL, constraints and flow stay as release
1.0 has them, so `make` still builds release 1.0's databases and signs them
off with release 1.0's configurations. The RTL, model and testbench changes
are patches in `eco/svb_eco1`, which `make eco-sources` applies to a copy in
`build/svb_eco1/src`. The ECO (`flow/svb_eco1`, `flow/eco.mk`) synthesises
the patched top with release 1.0's settings, proves in the RTL that only
`step_accepted` changes (so 27 registers need new inputs), finds each net of
their new cones in release 1.0's layout by its function over random cycles
(`flow/svb_eco1/patch.py`), copies only what the layout lacks, sweeps the
cells left without loads, proves the patched netlist equal to the patched
synthesis with sign-off's equivalence check, places the new cells with every
start cell held, repairs and routes the touched nets, repairs again on the
extracted wires, fills and writes the final database. The ECO's sign-off
configuration is `signoff/svb_eco1.toml`, with release 1.0's locked limits,
a `[frozen]` table against release 1.0's final top and its own targets. The
tile is not touched.

Figures of run eco1-route-1 (record in `runs/eco1-route-1.rst`), in the
working build folder, which held release 1.0's databases of
make-signoff-6; its stages ran from commits 9393373 (patch), f0a7ba1
(patch stage) and 9ec8d7b (routed repair), and its sign-off from 01cd240:

| figure | release 1.0 (make-signoff-6) | release 1.1's ECO (eco1-route-1) |
|---|---|---|
| sign-off | SIGNOFF PASS svb, 30 passed | SIGNOFF FAIL svb_eco1, 26 passed; failed: slack, electrical, frozen, goals (all listed in `signoff/pending`) |
| patch | | 27 registers; 315 cells added (286 from the patched synthesis, 29 inverters) and 257 swept; the repairs added 44 more |
| time | | synthesis 33 s, patch 20 s and its proof 26 s, patch stage 3,168 s, routed repair 2,723 s, GDS 12 s, sign-off 1,294 s |
| frozen aspects | | ports, pins, pin order, outline and clock tree kept; placement: 0 start cells moved, place5241 removed (open) |
| frozen figures | | 359 cells added, 258 removed, 46 resized, 0 moved, 20,718 nets rerouted |
| setup at SS / TT / FF | +6.9 / +132.8 / +202.2 ps | -65.0 ps on 27 endpoints of the new cones (open) / +134.4 / +204.2 ps |
| hold at FF / SS / TT | +4.3 / +18.1 / +13.7 ps | +5.0 / +18.4 / +14.2 ps |
| slew pins over 320 ps | 0 | 1 (321.3 ps, open) |
| port skew, clock slew | 24.2 ps, 36.8 ps | 24.6 ps, 35.4 ps |
| routing, DRC, LVS | 0 markers, clean, clean | 0 markers, clean (sampled windows), clean |
| equivalence, RTL | pass | equivalent to the patched synthesis; the netlist matches the patched RTL |
| bench, gate simulation | 12 runs | 12 runs pass on the patched RTL, and all 24 gate-simulation items on the synthesis and the ECO's netlist |
| coverage, mutants | 100% / 98.9%, 30 of 30 / 19 of 20 | 100% / 98.9%, 30 of 30 / 20 of 20 |
| power at TT, static drop | 149.7 mW, 0.47% | 149.7 mW, 0.47% |
| flat timing | pass | setup -65.0 ps at SS (the same paths), hold +5.0 ps at FF, skew 76.3 ps across the block |
| own checks | pass | layout check, scan shift (40 chains, 32,906 flops), four-state reset and latency (7 cycles) pass |

The new bench cases (five LM head passes of the `tree` run, the failing
case among them) fail on release 1.0's RTL at pass 10 (record
`0000000700000007042fffff`, nodes 1 and 2 accepted, against
`0000000100000001000fffff`) and pass on the patched RTL and, through
sign-off's gate simulation, on the ECO's netlist (`doc/verification.rst`,
Release 1.1). The tile's surviving mutant 23 is proved to show at no port
under the chain's input rules (`make tile-argmax-proof`, k-induction, 21.5
minutes); the tile's design is unchanged and the mutant still counts as a
survivor in its sign-off (29 of 30).

### Release 1.0

Release 1.0's figures come from run
make-signoff-6: `make signoff` as one command from a clean checkout of that
commit, with an empty build folder, in 15,764 s (4 h 23 min) on this
machine's 15 cores (record in `runs/make-signoff-6.rst`). The commits after
549dd4a that record the run change only the README, the documents and
`runs/`, none of the design, constraints, flow or sign-off configuration.

- `svb_tile`: SIGNOFF PASS, 28 checks passed (the lock among them), in `func` and `shift` at SS,
  TT and FF.
- `svb`: SIGNOFF PASS, 30 checks passed (the lock among them), in `func` and `shift` at SS, TT
  and FF, with the tiles timed by their models.
- `signoff run --release` on the run's databases: SIGNOFF PASS for
  `svb_tile` (28 passed) and for `svb` (30 passed), with the release bars.
- Flat timing of the assembled top with all eight routed tiles passes at SS
  and FF in both modes: setup +6.7 ps at SS, hold +4.3 ps at FF, skew 59.6 ps
  inside each tile and 75.9 ps across the block, every neighbour group met
  (least hold 14.5 ps at FF, `result_n0`).
- The project's own checks pass: the layout check of the top, the tile's
  checks, the scan shift through the tile's 4 routed chains and the top's
  40 (32,906 flops), the four-state reset simulation and the latency check
  (7 cycles to the farthest tile). The hand-off step wrote the views of both
  levels into `build/handoff` with a `MANIFEST` of 19 SHA-256 sums.

The design meets every target of the specification but one: below K = 128
the 64-bit result stream limits projection and tree attention to K / 128
beats per cycle (51.7% at K = 64), against one beat per cycle in every mode.
This is a limit of the fixed port widths, listed in `signoff/pending` and
in the integration notes (What stays open). An earlier cut named 1.0
(768648c, from run make-signoff-3), which did not pass sign-off, is
replaced by this release.

| target | specification | measured | run, commit |
|---|---|---|---|
| weight beats per cycle, K = 4,096, all modes | 100% | 100% | bench `test=workload` in make-signoff-6, 549dd4a |
| weight beats per cycle, K = 128 | 100% | 100% | bench `test=rate` in make-signoff-6, 549dd4a |
| weight beats per cycle, K = 64, projection | 100% | 51.7% (K / 128, open) | bench `test=rate` in make-signoff-6, 549dd4a |
| latency to the farthest tile | at most 8 cycles | 7 cycles (RTL, K = 64, under back-pressure) | `scripts/latency.sh` in make-signoff-6, 549dd4a |
| tile cells | about 26,000 | 25,829 (synthesis), 30,108 placed | make-signoff-6, 549dd4a |
| top cells, without tiles | about 16,000 (first estimate), 24,687 in the plan's corrected estimate | 25,114 (synthesis), 33,932 placed; the plan counts the link sequencers' hold registers (2,208 flops) and the collector's receive buffers (1,516 flops) that the first estimate left out; the ceiling of 32,000 is met | make-signoff-6, 549dd4a |
| cells of the whole block, placed | about 224,000 | 216,724 | make-signoff-6, 549dd4a |
| tile outline | 6,390 um2 at most | 6,388.1 um2 (70.416 x 90.720 um), 64.2% utilization | make-signoff-6, 549dd4a |
| top outline | 107,000 um2 at most (bounding box) | 106,997 um2 (569.376 x 187.920 um, notch 149.656 x 90.720 um) | make-signoff-6, 549dd4a |
| tile setup / hold, routed | met at every corner | setup +12.0 ps at SS (`act_west[143]` to `act_east[111]`), hold +10.0 ps at FF | make-signoff-6, 549dd4a |
| skew in a tile | 80 ps | 59.6 ps at SS | make-signoff-6, 549dd4a |
| static IR drop in a tile | 0.6% | 0.149% | make-signoff-6, 549dd4a |
| tile DRC, LVS, routing | clean | clean (0 router markers, 0 deck markers, metal traced to pins) | make-signoff-6, 549dd4a |
| top setup / hold, routed | met at every corner | setup +6.9 ps at SS (`weight_tuser[21]` into `u_feeder.in_first`), hold +4.3 ps at FF, both modes; TT +132.8 / +13.7 ps | make-signoff-6, 549dd4a |
| top slew | 320 ps | 0 pins over at any corner, worst 316.1 ps at SS | make-signoff-6, 549dd4a |
| port skew, clock slew | 47.2 ps, 60 ps | 24.2 ps at SS, 21.1 ps at TT, 19.5 ps at FF; 36.8 ps | make-signoff-6, 549dd4a |
| top routing, DRC, LVS | clean | 0 router markers, 0 deck markers (217 of 1,083 windows), metal traced to pins | make-signoff-6, 549dd4a |
| static IR drop, top | 2.4% | 0.47% (estimate, SRAMs at 7 mW each) | make-signoff-6, 549dd4a |
| power of the block at TT, sustained workload (bench `test=workload`: one pass in each mode at K = 4,096, 14,266 ns simulated without cell delays) | | 149.7 mW: tiles 77.0, SRAM banks 56.0 (estimate, typical view plus the 4 mW budget each), strip logic 9.9, clock tree 6.8; 1.8 mW of it leakage (`scripts/power_split.py`) | make-signoff-6, 549dd4a |
| tile power at TT, same workload (`u_tile_s0`) | | 9.62 mW: clock tree 1.93, registers and gates 7.69; 0.087 mW of it leakage | make-signoff-6, 549dd4a |
| SLVT share of logic and clock cells | at most 32% | 19.2% | `scripts/check_top.py` in make-signoff-6, 549dd4a |
| channels, pin offsets between tiles | 10 um, 0 | 4.32 and 6.48 um, 0 nm, all 2,160 link pin pairs one net each | `scripts/check_top.py` in make-signoff-6, 549dd4a |
| skew across the block | 100 ps | 75.9 ps at SS, 59.1 ps at FF | flat timing in make-signoff-6, 549dd4a |
| neighbour links, flat timing | met | every group met; least hold at FF 14.5 ps (`result_n0`); the whole design +6.7 ps setup at SS and +4.3 ps hold at FF in func and shift | flat timing in make-signoff-6, 549dd4a |
| line and branch coverage | 90% | 100% lines, 98.9% branches | make-signoff-6, 549dd4a |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | make-signoff-6, 549dd4a |

Closed: the specification and review table, the RTL of every unit (frozen
at ba9531d), the self-checking testbench with twelve runs, coverage and
mutants, both levels from synthesis to GDS with their whole sign-off
(SIGNOFF PASS at every corner in both modes), flat timing of the assembled
block, the layout, scan, reset and latency checks, and the hand-off views
with the integration notes (`doc/integration.rst`). For release 1.1: the
rule change with its tests, the ECO flow from the patched sources to the
final database, and the ECO's sign-off run, whose misses are open below.

Open:

- The result-stream limit below K = 128 (above), in `signoff/pending`.
- The weight inputs' setup margin at SS is small: 6.9 ps in sign-off and
  6.7 ps in flat timing, against the 470 ps budget outside the block.
- The tiles' timing models are optimistic against flat timing by up to
  55.5 ps of setup and 34.4 ps of hold on the paths across a tile's edge
  (`scripts/model_vs_flat.sh` on make-signoff-6, integration notes), so
  the top's sign-off figures on those paths are read beside flat timing,
  which meets every neighbour group.
- The SRAM banks are judged from their abstract and typical-only view, so
  the figures through them, their power and the top's drop are estimates.
  The DRC deck ran on the sample of windows that sign-off draws (217 of the
  top's 1,083, 36 of the tile's 80).
- The tile's comparison of the layout netlist with the RTL proves 2,898 of
  its 3,283 registers' next states; the other 385 (the 384 product
  registers of the multipliers and one partial sum of a row's adder tree)
  showed no difference in 64 random runs of 20,000
  cycles, which is not a proof.
- The tile's mutants leave one survivor (23), which `make
  tile-argmax-proof` proves invisible at the tile's ports under the chain's
  input rules, from the all-zero state and from the first cycle of the
  tile's reset (`doc/verification.rst`). Sign-off still counts it as a
  survivor.
- Release 1.1: the `make signoff` run from a clean checkout, its
  `--release` run and the release commit are still to be made. Run
  eco1-route-1 built and checked the ECO in the working build folder, so
  its figures are not a release's.
- Release 1.1's ECO misses setup at SS by 65.0 ps on 27 endpoints of the
  new cones, because both of its repairs time the nets that they change on
  placement estimates, which the route made about 70 ps slower each time.
  It also leaves one slew pin 1.3 ps over its limit, and its routed repair
  removed one start buffer (since stopped). Its target for rerouted nets
  left out the neighbours that the router changes (20,718 against 1,200).
- The ECO's patch stage and routed repair share their route and fill steps
  as copied code.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off
tool, together with OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout on the PATH, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the source checks of both levels and of release 1.1's patched
sources (lock, design, testbench, coverage and mutants), the tile flow
through placement with its own checks, the four-state reset, latency and
scan shift simulations of release 1.0's and 1.1's RTL, and the early
sign-off checks of both levels. `make signoff` builds both levels of
release 1.0 to GDS, then release 1.1's ECO on release 1.0's top, and runs
`signoff` on the tile, on release 1.0's top and on the ECO's top, flat
timing, the layout and scan checks of the routed tops, and the reset and
latency simulations. `make views` gathers release 1.1's hand-off views in
`build/handoff`. `make help` lists the stages. Build results go to
`build/`.

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`, `floorplan.rst`), review table, integration notes |
| `rtl/` | SystemVerilog, one module per file (release 1.0, frozen) |
| `eco/` | release 1.1's patches of the RTL, model, testbench and file list |
| `model/`, `tests/cases/` | reference model, case generator and the generated cases |
| `tb/` | testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis settings and the Tcl stages of each level, and release 1.1's ECO (`flow/svb_eco1`, `flow/eco.mk`) |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
