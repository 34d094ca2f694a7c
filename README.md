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

![Routed top (run top-route-8, commit 695f967): the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/top-route-8.png)

## Status

**Both levels pass sign-off in run top-route-8, which is not yet a run
from a clean checkout; the block is not released as signed off.** Run
top-route-8: `make signoff` at 14 threads in a fresh clone of 695f967 whose
build folder was a copy of top-route-7's (make found the tile up to date
and reran the top from its placement), then the top's sign-off once more
on the same databases at ae6501f, which drops the two pending rows that
the run closed (record in `runs/top-route-8.rst`):

- `svb_tile`: SIGNOFF PASS, 27 passed.
- `svb`: SIGNOFF PASS at ae6501f, 29 passed. In the run itself (695f967)
  it gave SIGNOFF FAIL on one item only, the pending row of the setup miss
  that the run had closed. Setup at SS +6.9 ps (`weight_tuser[21]` into
  `u_feeder.in_first`), hold at FF +4.3 ps, port skew 24.2 ps at SS
  against 47.2 ps, clock slew 36.8 ps, slew 0 pins over (worst 316.1 ps
  against 320 ps), routing (0 markers), DRC, LVS, IR drop (0.468%), power
  (149.7 mW), gate-level simulation, equivalence and the record of the
  figures pass.
- Flat timing PASS: setup at SS +6.7 ps, hold at FF +4.3 ps in func and
  shift, the skew across the block 75.9 ps at SS and 59.1 ps at FF against
  100 ps, every tile's skew and offset and every neighbour group met (least
  hold at FF 14.5 ps, `result_n0`).
- Own checks on the same databases: the layout check, the tile's checks,
  the scan shift through all 40 routed chains of the top (32,906 flops)
  and the tile's 4, the four-state reset simulation and the latency check
  (7 cycles) pass, and the hand-off step wrote its views with a `MANIFEST`
  of 19 SHA-256 sums.
- The change against top-route-7 (commit 695f967) packs the feeder's
  eleven input-stage control registers beside its sequencer, in the
  channel after the first bank column, so that the weight-input paths cross the bank columns once
  instead of three times. The routed repair met both sides on the
  extracted wires in its first round, so its second round did not run.
- Still to be done for the release: one `make signoff` from a clean
  checkout with an empty build folder, and `signoff run --release` on each
  level if both pass. The weight-input path's margin is small (6.9 ps).

The latest run from a clean checkout is make-signoff-5: `make
signoff` as one command from a clean checkout of 5417e6c (the flow of
make-signoff-4 with the tree stage's delay cells and the activation pins of
top-grt-11), on an empty build folder. Release 1.0 is commit 768648c (tag
`v1.0`, branch `release-1.0`), cut from run make-signoff-3; its figures are
in that run's record and the integration notes.

- `svb_tile`: SIGNOFF PASS, 27 checks passed, both modes at SS, TT and FF
  (make-signoff-5, as in make-signoff-3 and -4).
- `svb`: SIGNOFF FAIL, 25 checks passed; failed: slack (hold at FF -1.5 ps
  on 2 endpoints in both modes, `u_collector.g_tile[6].u_fifo.word[3]`
  into the scan input of `u_feeder.north_data[110]`), clocks (port skew
  68.2 ps at SS and 50.1 ps at TT against 47.2 ps), electrical (15 pins
  over the 320 ps slew limit at SS, worst 345.4 ps) and record (cell area
  and wire length moved; `runs/signoff.csv` is renewed from this run); open
  (in `signoff/pending`): setup at SS, -8.8 ps on 1 endpoint from
  `weight_tvalid` into `u_feeder.in_final`. Routing passes with 0 router
  markers, and DRC, LVS, IR drop, equivalence, gate-level simulation and
  power pass.
- Own checks on make-signoff-5: flat timing FAIL (skew across the block
  140.6 ps at SS against 100 ps; hold -8.8 ps at FF in func and -14.1 ps in
  shift from `weight_tdata[18]` into `u_feeder.in_data[18]`; setup +12.6 ps
  at SS; every neighbour group met). The layout check, the scan shift
  through all 40 routed chains of the top (32,906 flops) and the tile's 4,
  the four-state reset simulation and the latency check (7 cycles) pass.
- Hand-off views: written by the last step of make-signoff-5 into
  `build/handoff` with its `MANIFEST` of 19 SHA-256 sums; every stand-alone
  SDC is within its allowance of the project's SDC (the top's at most
  0.436 ps apart). These views are of 5417e6c, not a release; top-route-7
  and top-route-8 wrote their own since.

The RTL is frozen at ba9531d (see the plan). make-signoff-5 moved the
failures from setup and slew to the clock. The tree stage left the tiles'
registers 11.2 ps ahead of the top's at SS (whole trim stages of about
36 ps), and a wire buffer of the tree builder stood beside its driver and
drove nine leaves up to 96 um away, so about 190 registers arrived 52 to
75 ps after the mean: port skew and flat skew failed, and flat hold failed
on the weight inputs, whose budgets count from a block mean that the early
tiles pull forward. After it the flow sizes the trim stages (top-cts-3:
the tiles within 0.4 ps at SS), moves the wire buffers with the tree
(top-cts-4: skew across the block 107.5 ps instead of 143.7 ps after
global route), repairs slew 10% inside the limit at global route
(top-grt-12: pins over 288 ps from 126 to 3), and repairs setup once more
after the hold repair there (top-grt-13: setup at SS from -39.8 to +11.5 ps
on make-signoff-5's database). From make-signoff-5's placement, the flow
of d39fc18 at 14 threads (run top-route-5) met hold at SS, missed setup at
SS by 14.9 ps after detailed route, and its estimate of the skew across
the block was 98.2 ps at SS (make-signoff-5: 128.4 ps at the same stage);
its routed repair and sign-off have not been run.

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
| top setup / hold, routed | met | +6.9 ps at SS (`weight_tuser[21]` into `u_feeder.in_first`) / +4.3 ps at FF, both modes; TT +132.8 / +13.7 ps | sign-off of top-route-8 at ae6501f (databases of 695f967) |
| top slew | 320 ps | 0 pins over at any corner, worst 316.1 ps at SS | sign-off of top-route-8 at ae6501f |
| top routing, DRC, LVS, static drop, clocks | clean, 2.4%, port skew 47.2 ps | 0 router markers; DRC clean, LVS pass (metal traced to pins), 0.47% static drop; port skew 24.2 ps at SS, 21.1 ps at TT, 19.5 ps at FF, clock slew 36.8 ps | sign-off of top-route-8 at ae6501f |
| power at TT, sustained workload (bench `test=workload`) | | 149.7 mW: tiles 77.0, SRAM banks 56.0 (estimate, typical view plus the 4 mW budget each), strip logic 9.9, clock tree 6.8; 1.8 mW of it leakage (`scripts/power_split.py`) | sign-off of top-route-8 at ae6501f |
| SLVT share of cells, whole block | at most 32% | 19.2% of logic and clock cells, routed | `scripts/check_top.py` on top-route-8, 695f967 |
| channels, pin offsets between tiles | 10 um, 0 | 4.32 and 6.48 um, 0 nm, all 2,160 link pin pairs one net each | `scripts/check_top.py` on top-route-8, 695f967 |
| skew across the block | 100 ps | 75.9 ps at SS, 59.1 ps at FF (flat timing with all eight routed tiles); 81.0 ps at SS in top-route-7, 140.6 ps in make-signoff-5 | top-route-8, 695f967 |
| neighbour links, flat timing | met | every group met; least hold at FF 14.5 ps (`result_n0`); the whole design meets setup at SS (+6.7 ps) and hold at FF (+4.3 ps) in func and shift | top-route-8, 695f967 |
| line and branch coverage | 90% | 100% lines, 98.9% branches | `signoff --only coverage`, bee0d15 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `signoff --only mutants`, bee0d15 |

Closed: the specification and review table, the RTL of every unit (frozen),
the self-checking testbench with twelve runs, coverage and mutants in CI,
the tile from synthesis to GDS with its whole sign-off run (SIGNOFF PASS)
and a scan shift through its routed chains, and the top from synthesis to
a routed and repaired GDS. On the top: every port buffered by its pin, the
south pins clear of the supply straps and a gap between stacked banks,
every abutted link kept one net and every neighbour group met in flat
timing, DRC, LVS and static drop, a route with no router markers, and
`make signoff` from a clean checkout, run to its last step as one command
(make-signoff-4 and -5). In top-route-8 (not a clean checkout) the top's
sign-off passes as a whole, with setup, hold, port skew, clock slew and
slew met at every corner, and so does flat timing.

Open after top-route-8: a `make signoff` from a clean checkout of the
current flow, on an empty build folder, which the release needs (top-route-8
reran the top from its placement in a build folder that held top-route-7's
tile, and its top's sign-off passed only when run again after the stale
pending rows were dropped); the result-stream limit below K = 128 (the rate
is K / 128 in projection and tree attention, against one beat per cycle in
every mode), listed in `signoff/pending` and in the integration notes (What
stays open). The tiles' timing models are up to 52.9 ps optimistic on
setup and 31.8 ps on hold against flat timing of make-signoff-3
(`scripts/model_vs_flat.sh`, integration notes; not run since), so the
top's sign-off figures across a tile edge must be read beside flat timing;
in top-route-8 both pass. The weight inputs' setup margin at SS is small
(6.9 ps in sign-off, 6.7 ps flat).

`make signoff` (make-signoff-5) took 13,845 s (3 h 51 min) as one command
on this machine's 15 cores (tile at 8 threads, top at 14), with one-thread
trials beside it; most of it went to the two levels' detailed routes (54
and 41 minutes) and the top's routed repair (48 minutes). It ended
`signoff: 8 passed, 2 failed` (top-signoff and flat-timing). The hand-off
step passed. `signoff run --release` was not run, because the top does not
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
