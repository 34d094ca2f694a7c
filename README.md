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

![Routed top of release 1.1's layout (run make-signoff-9, commit ac3720d, not yet released): the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/make-signoff-9.png)

## Status

**Release 1.0 is commit 549dd4a (run make-signoff-6), and it is still the
latest release.** It is rebuilt and signed off from its own commit (`git
checkout 549dd4a && make signoff`). Release 1.1's layout passes every check
of the top's sign-off but one figure of the record (below), so release 1.1
is not cut yet.

### Release 1.1 (not yet released)

What changes from release 1.0:

- A node is accepted only if its parent had an output below KEY_LIMIT, that
  is, the parent's argmax is not `0xFFFFF` (interface guide, Accepted-path
  record). The accept unit keeps a flag beside each argmax for it.
- At a core reset, `weight_tready` and `act_tready` are low from the edge at
  which the reset acts, and `res_tvalid` and `accept_valid` are low from the
  first edge at which `core_rst_n` is low until the reset acts, even when
  its synchroniser takes the fall one edge late (interface guide, Resets).
  In release 1.0 all four kept their register values for the first three
  edges, so a load word taken at the third edge was lost and the valids
  were high while `core_rst_n` was low. The interface guide states one
  minimum reset length, two cycles.
- Sign-off: the waiver of the PASS_COUNT crossing names the Gray register,
  and the one binary bit that synthesis merges with it, with a reason that
  says what a core reset does to a read. Flat timing fails on either skew
  limit at both corners (`scripts/flat_timing.sh`). The hand-off check of
  the stand-alone SDCs allows for the gap between the two SDCs' reference
  registers in late and early clock arrival.
- Flow of the top: a leaf trim stage of the tree stands among its registers
  when they lie far from the driver; the routed repair takes out useful-skew
  stages that routing made too late, clocks a port-path register far from
  the mean from a nearby leaf, takes out the leaf trim stages before the
  weight inputs' capture registers where their setup allows, delays a tile
  whose clock pin the routed trunk reaches more than 8 ps before the
  latest tile's, holds nets into port buffers out of `repair_design` and
  checks the slew of its last round's new cells; a touch-up stage (`make
  top-touch`) places any overlapping cell and mends the last slew pins
  before the final database. The tile is unchanged, and its databases
  repeat release 1.0's.

The bench's runs `load_reset` and `reset_outputs` fail on release 1.0's RTL
and pass on release 1.1's, and so do the `tree` run's LM head passes 10 to
14 for the accept rule. The run `reset_order`, with core resets of two and
three cycles whose fall the synchroniser takes one edge late, fails on the
RTL of c727195 and passes on release 1.1's (`doc/verification.rst`,
Release 1.1).

Release 1.1's layout was built and checked in run make-signoff-9 (record
in `runs/make-signoff-9.rst`). Its build folder was empty at the start; the
tile's stages were made at f56e348, the top's up to detailed route at
548d9ea, its routed repair at 39aa29c and its touch-up, final database and
GDS at 19e2619, all with the same stage inputs as ac3720d, and `make
signoff` at ac3720d then found every stage up to date and ran the sign-off
steps:

- `svb_tile`: SIGNOFF PASS, 28 passed (and `--release` SIGNOFF PASS, 28
  passed, at 548d9ea); its final database and slow timing view have the
  same SHA-256 as those of the tile built at fc552a2 from release 1.0's
  tile inputs.
- `svb`: SIGNOFF FAIL, 29 passed; failed: record. The one miss is the
  recorded count of endpoints under exceptions: 2,004 against the 2,000 of
  release 1.0, where the check allows no change. The bound on `core_rst_n`
  now also reaches the stream gates of release 1.1 (which endpoints make
  the four was not read out); the new count is recorded in
  `runs/signoff.csv` after the run. Setup +13.8 ps at
  SS, +128.0 ps at TT, +191.4 ps at FF; hold +2.5 ps at FF, +14.8 ps at TT,
  +22.5 ps at SS, the same in shift; port skew 39.1 ps at SS against
  47.15; clock slew 49.8 ps at TT against 60; no pin over its slew limit;
  power 150.1 mW at TT; static drop 0.47%; 25,101 cells after synthesis;
  DRC (sampled windows), LVS, routing, equivalence, RTL, gate simulation,
  bench, coverage (100% lines, 98.6% branches), mutants and crossings pass.
- Flat timing FAILED: hold at FF in func -5.1 ps (total -54.3 ps) from
  `weight_tdata[110]` into `u_feeder.in_data[110]`. Flat timing counts the
  input budgets from the mean clock arrival of the whole block, which at FF
  came 18.4 ps before the top's own (447.4 against 465.8 ps), since the
  tiles run early at FF; the flow repairs the scan, activation and
  ready inputs for hold with 20 ps of margin for this, but not the weight
  inputs. Setup +13.8 ps at SS; skew across the block 99.7 ps at SS
  (limit 100) and 88.0 ps at FF, each tile 59.6 and 36.3 ps. The layout
  checks of both levels, the scan shift (4 and 40 chains, 32,922 flops),
  the four-state reset and the latency check passed; the hand-off step was
  stopped unfinished at 10:41 UTC, so the run wrote no hand-off views.

A second layout (run make-signoff-10, record in `runs/make-signoff-10.rst`)
was built from an empty build folder with the mends that this calls for
(the weight inputs' hold, the tiles' balance after routing, the repair's
record of its cells). Its tile again had release 1.0's SHA-256, and its
top's placement and tree those of make-signoff-9. It was stopped in the
routed repair's first route: with 12 ps of hold margin on the weight
inputs, that route ended its twenty passes with 22 markers, all among
the weight pins at the west edge, where make-signoff-9's cleared in six. It reached no sign-off step. The mend
that follows it (f3e812d) clocks the weight inputs' capture registers
earlier instead of buffering their inputs; it was tried on that run's
detailed route without a route (`runs/make-signoff-10.rst`).

Release 1.1 is cut only by a `make signoff` that passes every step.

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
RTL of both changes with their bench runs, the corrected interface guide,
the crossing waiver, the skew verdict of flat timing, the hand-off SDC
comparison, and a layout of the top that passes every check of its
sign-off but the record figure (make-signoff-9).

Open:

- Release 1.1 is not cut: in make-signoff-9 the top's sign-off failed on
  the recorded count of endpoints under exceptions alone (2,004 is now
  recorded), and flat timing failed on hold at FF from the weight inputs
  (-5.1 ps, above). make-signoff-10's routed repair did not route clean
  with hold buffers for the weight inputs. The flow at f3e812d takes out
  the leaf trim stages before their capture registers instead (tried
  without a route: least weight-input hold at FF 9.4 to 17.7 ps, about
  2 ps over flat timing's offset), and delays the early tiles (the flow's
  count of the skew across the block at SS 91.4 to 85.2 ps on the same
  database). Next: `make signoff` from an empty build folder at that flow
  (about 5 h 30 min); if flat timing still misses hold from the weight
  inputs, the six registers not behind a leaf trim stage (`in_mode`,
  `pass_end`, `word_link`, `in_final`, `state`, `in_last`, 16.2 to
  21.6 ps of hold at FF in sign-off's terms) are the ones to look at.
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
- Four port-path registers of the loader (`u_loader.bank_data`) are
  36.8 ps from the mean clock arrival at SS by the flow's count, under the
  limit of 47.15 ps, with no leaf near the mean within 40 um.
- Hold at FF in the top's sign-off is +2.5 ps (make-signoff-9), less than
  release 1.0's +4.3 ps.
- Each route of the routed repair and the touch-up takes 33 to 39 minutes
  for 10 to 336 nets, because the router's first pass works over the whole
  top.
- Release 1.1 keeps the stream valids low at the edge after `core_rst_n`
  rises with a register that samples the raw reset
  (`u_reset.core_rst_low`), so that they stay low until the reset acts
  even when its synchroniser takes the fall one edge late. Sign-off's
  crossing check lists that register under the scheme `other`, taken on
  its written reason and not verified; the bench run `reset_order` shows
  the behaviour at the ports with a modelled late capture
  (`doc/verification.rst`, Release 1.1).
- Release 1.1's valids follow the asynchronous `core_rst_n` through logic
  alone, so a fall close to a `core_clk` edge can reach the sink within its
  setup window. The path is bounded at one `core_clk` period with the
  sink's port budget (constraints, Resets), which is all that timing can
  say about an asynchronous input.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off
tool, together with OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout on the PATH, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

which runs the source checks of both levels (lock, design, testbench,
coverage and mutants), the tile flow through placement with its own
checks, the four-state reset, latency and scan shift simulations, and the
early sign-off checks of both levels. `make signoff` builds both levels to
GDS and runs `signoff` on each, flat timing, the layout and scan checks of
the routed levels, and the reset and latency simulations. `make views`
gathers the hand-off views in `build/handoff`. `make help` lists the stages. Build results go to
`build/`.

| path | contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`, `floorplan.rst`), review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | patches of the ECO that was first planned for release 1.1 (runs at fc552a2, outside the build) |
| `model/`, `tests/cases/` | reference model, case generator and the generated cases |
| `tb/` | testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis settings and the Tcl stages of each level; `flow/svb_eco1` and `flow/eco.mk` belong to the ECO at fc552a2 |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
