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

![Routed top (run make-signoff-4, commit d1687f8): the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/make-signoff-4.png)

## Status

**The block is not signed off.** The latest run is make-signoff-4: `make
signoff` as one command from a clean checkout of d1687f8 (the flow of
release 1.0 with the straightening step of top-grt-10), on an empty build
folder of a new machine. Release 1.0 is commit 768648c (tag `v1.0`,
branch `release-1.0`), cut from run make-signoff-3; its figures are in that
run's record and the integration notes.

- `svb_tile`: SIGNOFF PASS, 27 checks passed, both modes at SS, TT and FF
  (make-signoff-4, as in make-signoff-3 and tile-signoff-4).
- `svb`: SIGNOFF FAIL, 26 checks passed; failed: electrical (21 pins over
  the 320 ps slew limit at SS, worst 334.2 ps at the scan-enable pins of
  `u_loader.bank_data`) and record (the recorded setup slack, which this
  run moved from -42.9 to -6.2 ps; `runs/signoff.csv` is renewed from it);
  open (in `signoff/pending`): setup at SS, -6.2 ps on 4 endpoints from
  `u_feeder.arm_step[1]` into `u_feeder.g_mask[7].row[1]`. The weight-input
  paths now meet setup. Routing passes with 0 router markers, hold is met
  at every corner in both modes (+6.3 ps at FF), and DRC, LVS, clocks, IR
  drop, equivalence, gate-level simulation and power pass.
- Own checks on make-signoff-4: flat timing FAIL (setup -6.2 ps at SS on
  the same path; hold -3.6 ps at FF in func and -6.6 ps in shift from the
  weight inputs into `u_feeder.bad_mode`, which sign-off with the tiles'
  models meets; skew across the block 95.7 ps at SS and 74.6 ps at FF;
  every neighbour group met). The layout check, the scan shift through all
  40 routed chains of the top (32,906 flops) and the tile's 4, the
  four-state reset simulation and the latency check (7 cycles) pass.
- Hand-off views: written by the last step of make-signoff-4 into
  `build/handoff` with its `MANIFEST` of 19 SHA-256 sums; every stand-alone
  SDC is within its allowance of the project's SDC (the top's at SS 0.000 ps
  apart). These views are of d1687f8, not a release.

The RTL is frozen at ba9531d (see the plan). After the release the main
branch added a step to the top's global route that straightens failing
paths (run top-grt-10), which make-signoff-4 routed. Then (commit 2a53b40)
the tree stage's hold repair takes the kit's delay cells,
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
| top setup / hold, routed | met | -6.2 ps at SS (4 endpoints, `u_feeder.arm_step[1]` into `u_feeder.g_mask[7].row[1]`, open) / +6.3 ps at FF, met in both modes | sign-off run of make-signoff-4, d1687f8 |
| top slew | 320 ps | 21 pins over at SS, worst 334.2 ps at the scan-enable pins of `u_loader.bank_data` (open) | sign-off run of make-signoff-4, d1687f8 |
| top routing, DRC, LVS, static drop | clean, 2.4% | 0 router markers; DRC clean, LVS pass (metal traced to pins), 0.54% static drop; port skew 38.7 ps against 47.2 ps and clock slew 51.6 ps (clocks pass) | sign-off run of make-signoff-4, d1687f8 |
| power at TT, sustained workload (bench `test=workload`) | | 149.8 mW: tiles 77.0, SRAM banks 56.0 (estimate, typical view plus the 4 mW budget each), strip logic 10.2, clock tree 6.6; 1.8 mW of it leakage (`scripts/power_split.py`) | sign-off run of make-signoff-4, d1687f8 |
| SLVT share of cells, whole block | at most 32% | 19.0% of logic and clock cells, routed | `scripts/check_top.py` on make-signoff-4, d1687f8 |
| channels, pin offsets between tiles | 10 um, 0 | 4.32 and 6.48 um, 0 nm, all 2,160 link pin pairs one net each | `scripts/check_top.py` on make-signoff-4, d1687f8 |
| skew across the block | 100 ps | 95.7 ps at SS, 74.6 ps at FF (flat timing with all eight routed tiles) | make-signoff-4, d1687f8 |
| neighbour links, flat timing | met | every group met; least hold at FF 1.0 ps (`result_n0`) and 12.7 ps (`result_s0`); the design as a whole misses setup by 6.2 ps at SS and hold by 3.6 ps at FF in func and 6.6 ps in shift (weight inputs into `u_feeder.bad_mode`) | make-signoff-4, d1687f8 |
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
modes, the block's skew under 100 ps, DRC, LVS and static drop, a route with no router markers, and `make
signoff` from a clean checkout, run to its last step as one command
(make-signoff-4).

Open, also listed in `signoff/pending` and in the integration notes (What
stays open), with the figures of make-signoff-4: setup at SS inside the
feeder, -6.2 ps on 4 endpoints from `u_feeder.arm_step[1]` into the
ancestor-mask rows (the routed repair estimated +5.2 ps on global-route
estimates); 21 slew misses at SS, worst 334.2 ps; flat timing's hold
misses of 3.6 ps at FF in func and 6.6 ps in shift from the weight inputs
into `u_feeder.bad_mode`, which sign-off with the tiles' models meets;
and the result-stream limit below K = 128 (the rate is
K / 128 in projection and tree attention, against one beat per cycle in
every mode). The tiles' timing models are up to 52.9 ps optimistic on setup
and 31.8 ps on hold against flat timing of make-signoff-3
(`scripts/model_vs_flat.sh`, integration notes; not run on
make-signoff-4), so the top's sign-off figures across a tile edge must be
read beside flat timing.

`make signoff` (make-signoff-4) took 18,219 s (5 h 4 min) as one command
on this machine's 15 cores (tile at 8 threads, top at 14), with four
one-thread trials beside it; most of it went to the two levels' detailed
routes (57 and 81 minutes) and the top's routed repair (82 minutes). It
ended `signoff: 8 passed, 2 failed` (top-signoff and flat-timing). The
hand-off step passed: the top's stand-alone `func` SDC, 2.1 ps apart at SS
in make-signoff-3, agreed to 0.000 ps here; why make-signoff-3 differed was
not found. `signoff run --release` was not run, because the top does not
pass.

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
