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

![Routed top (run make-signoff-3, release 1.0): the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/make-signoff-3.png)

## Status

Release 1.0 is commit 768648c (tag `v1.0`, branch `release-1.0`), cut from run
make-signoff-3: `make signoff` from a clean checkout, which stopped once in
the top's routed repair and was resumed in the same checkout on that commit
(see the run record). **The block is not signed off.**

- `svb_tile`: SIGNOFF PASS, 27 checks passed, both modes at SS, TT and FF
  (make-signoff-3; its layout and views are byte for byte those of
  tile-signoff-4).
- `svb`: SIGNOFF FAIL, 26 checks passed; failed: routing (6 M3 spacing
  markers against the supply straps by the weight pins) and electrical
  (3 pins over the 320 ps slew limit at SS, worst 361.6 ps at
  `u_feeder.mid_data[122]`); open (in `signoff/pending`): setup at SS,
  -24.3 ps on 15 endpoints from `weight_tuser[21]` into the feeder's
  input-stage control registers. Hold is met at every corner in both
  modes (+0.5 ps at FF). DRC, LVS, clocks, IR drop, equivalence, gate-level
  simulation and power pass.
- Own checks on make-signoff-3: flat timing FAIL (setup -14.9 ps at SS,
  `u_feeder.arm_step[1]` into `u_feeder.g_mask[7].row[3]`; hold -4.8 ps at
  FF in func and -2.3 ps in shift, `weight_tvalid` into `u_feeder.bad_mode`,
  where sign-off with the tiles' models meets hold; skew across the block
  95.0 ps at SS and 71.4 ps at FF; every neighbour group met). The layout
  check, the scan shift through all 40 routed chains of the top (32,906
  flops) and the tile's 4, the four-state reset simulation and the latency
  check (7 cycles) pass.

The RTL is frozen at ba9531d (see the plan). The main branch after the
release adds a step to the top's global route that straightens failing
paths (run top-grt-10: -30.0 ps of setup at SS after global route against
-38.0 ps). Then the tree stage's hold repair takes the kit's delay cells,
each one left on a long wire becoming a BUFx2, and `act_tvalid` and
`act_tready` get a pin span of their own just below the weight pins: in
run top-grt-11 (trial D, 1 thread) the top met setup at SS by 10.9 ps and
hold at FF by 7.0 ps after global route, the first run to meet both there;
no detailed route has used these changes yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| weight beats per cycle, K = 4,096, all modes | 100% | 100% | bench `test=workload`, bee0d15 |
| weight beats per cycle, K = 128 | 100% | 100% | bench `test=rate`, bee0d15 |
| weight beats per cycle, K = 64, projection | 100% | 51.7% (K / 128 by design, open) | bench `test=rate`, bee0d15 |
| latency to the farthest tile | at most 8 cycles | 7 cycles (RTL, K = 64, under back-pressure) | `scripts/latency.sh`, 33fea68 |
| tile cells | about 26,000 | 25,829 (synthesis) | tile-signoff-4, 2e50c67 |
| top cells, without tiles | about 16,000 (first estimate), 24,687 in the plan's corrected estimate | 25,114 (synthesis); the plan counts the link sequencers' hold registers (2,208 flops) and the collector's receive buffers (1,516 flops) that the first estimate left out; the specification's ceiling of 32,000 is met | make-signoff-3, 768648c |
| tile outline | 6,390 um2 at most | 6,388.1 um2 (70.416 x 90.720 um), 64.2% routed utilization | tile-signoff-4, 2e50c67 |
| top outline | 107,000 um2 at most (bounding box) | 106,997 um2 (569.376 x 187.920 um, notch 149.656 x 90.720 um) | make-signoff-3, 768648c |
| tile setup and hold, routed, SS / FF | met | +12.0 ps / +39.6 ps setup, +30.6 ps / +10.0 ps hold | tile-signoff-4, 2e50c67 (make-signoff-3 byte for byte) |
| skew in a tile | 80 ps | 59.6 ps at SS | tile-signoff-4, 2e50c67 |
| static IR drop in a tile | 0.6% | 0.149% | tile-signoff-4, 2e50c67 |
| tile DRC, LVS, routing | clean | clean (router and trace 0 markers) | tile-signoff-4, 2e50c67 |
| top setup / hold, routed | met | -24.3 ps at SS (15 endpoints, `weight_tuser[21]` into the feeder's input-stage control registers, open) / +0.5 ps at FF, met in both modes | sign-off run of make-signoff-3, 768648c |
| top slew | 320 ps | 3 pins over at SS, worst 361.6 ps (open) | sign-off run of make-signoff-3, 768648c |
| top routing, DRC, LVS, static drop | clean, 2.4% | 6 router markers (M3 spacing to VDD and VSS at x = 3.7 to 8.0 um, open); DRC clean (217 of 1,083 windows), LVS pass (metal traced to pins), 0.54% static drop; port skew 24.5 ps against 47.2 ps and clock slew 52.1 ps (clocks pass) | sign-off run of make-signoff-3, 768648c |
| power at TT, sustained workload (bench `test=workload`) | | 149.8 mW: tiles 77.0, SRAM banks 56.0 (estimate, typical view plus the 4 mW budget each), strip logic 10.2, clock tree 6.6; 1.8 mW of it leakage (`scripts/power_split.py`) | sign-off run of make-signoff-3, 768648c |
| SLVT share of cells, whole block | at most 32% | 19.0% of logic and clock cells, routed | `scripts/check_top.py` on make-signoff-3, 768648c |
| channels, pin offsets between tiles | 10 um, 0 | 4.32 and 6.48 um, 0 nm, all 2,160 link pin pairs one net each | `scripts/check_top.py` on make-signoff-3, 768648c |
| skew across the block | 100 ps | 95.0 ps at SS, 71.4 ps at FF (flat timing with all eight routed tiles) | make-signoff-3, 768648c |
| neighbour links, flat timing | met | every group met; least hold at FF 0.7 ps (`result_n0`) and 12.8 ps (`result_s0`); the design as a whole misses setup by 14.9 ps at SS and hold by 4.8 ps at FF (`weight_tvalid` into `u_feeder.bad_mode`) | make-signoff-3, 768648c |
| line and branch coverage | 90% | 100% lines, 98.9% branches | `signoff --only coverage`, bee0d15 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants`, bee0d15 |

Closed: the specification and review table, the RTL of every unit (frozen),
the self-checking testbench with twelve runs, coverage and mutants in CI,
the tile from synthesis to GDS with its whole sign-off run (SIGNOFF PASS)
and a scan shift through its routed chains, and the top from synthesis to
a routed and repaired GDS. On the top: the feeder's gated registers in
compact groups (port skew and clock slew pass), every port buffered by its
pin, the south pins clear of the supply straps and a gap between stacked
banks, every abutted link kept one net, hold met at every corner in both
modes, the block's skew under 100 ps, DRC, LVS and static drop, and `make
signoff` from a clean checkout, run to its last step (in two parts, see
make-signoff-3).

Open, also listed in `signoff/pending` and in the integration notes (What
stays open): setup at SS on the weight inputs into the feeder's
input-stage control registers (-24.3 ps in sign-off; six attempts are in
the runs, and the cause is the path's length between the weight pins and
those registers); 6 router markers that the routed repair's route left by the
weight pins, and 3 slew misses; the top's stand-alone `func` SDC, 2.1 ps
more pessimistic than the project's SDC at SS, so the hand-off lacks the
top's SDCs and its `MANIFEST`; flat timing's setup miss of 14.9 ps at SS
(`u_feeder.arm_step[1]` into `u_feeder.g_mask[7].row[3]`) and hold misses
of 4.8 ps at FF (2.3 ps in shift) from `weight_tvalid` into
`u_feeder.bad_mode`, which sign-off with the tiles' models meets; and the result-stream
limit below K = 128 (the rate is K / 128 in projection and tree attention,
against one beat per cycle in every mode). The tiles' timing models are up to
52.9 ps optimistic on setup and 31.8 ps on hold against flat timing of
make-signoff-3 (`scripts/model_vs_flat.sh`, integration notes), so the top's sign-off figures across a tile edge must be read
beside flat timing.

`make signoff` (make-signoff-3) took 19,090 s (5 h 18 min) in its two
parts on this machine's 15 cores (tile at 8 threads, top at 14), most of it
in the two levels' detailed routes (50 and 86 minutes) and the top's routed
repair (97 minutes). Its last step, the hand-off views of `make views`,
wrote every view to `build/handoff` and then failed: the top's stand-alone
`func` SDC is 2.1 ps more pessimistic than the project's SDC at SS, against
the 1.1 ps its check allows, so the top's SDCs and the `MANIFEST` were not
written (integration notes, Hand-off views). `signoff run --release` was
not run, because the top does not pass.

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
