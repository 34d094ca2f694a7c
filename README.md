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

![Routed top of release 1.1 (run make-signoff-11, commit efeecf8): the strip with its eight banks at the west, the south row of five tiles and the north row of three, and the notch at the north-east corner](runs/make-signoff-11.png)

## Status

**Release 1.1 is commit efeecf8 (run make-signoff-11), and it is the
latest release.** It is rebuilt and signed off from its own commit (`git
checkout efeecf8 && make signoff`). Release 1.0 is commit 549dd4a (run
make-signoff-6).

| release | commit | run | what changed from the one before |
|---|---|---|---|
| 1.1 | efeecf8 | make-signoff-11 | accept rule, stream handshakes at a core reset, sign-off waiver and flat timing's skew verdict, flow mends of the top (below) |
| 1.0 | 549dd4a | make-signoff-6 | first release |

### Release 1.1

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

The flow of the top also changed for release 1.1 (`doc/floorplan.rst`):
placement and the tree legalise with a reach of 100 um, and the routed
repair gives the stream inputs 12 ps of setup margin and delays no tile
once the tiles run more than 10 ps late against the top's registers.

Release 1.1's figures come from run make-signoff-11 (record in
`runs/make-signoff-11.rst`): `make signoff` in a clean checkout with an
empty build folder. The tile was built first at c727195 (`make
tile-final`, its inputs the same at every later commit), the top up to
detailed route at ca3c8e1, its routed repair to views at e761ffb, and the
sign-off steps ran at efeecf8, with the stage inputs of e761ffb. The run
was stopped once, in the routed repair's first route, for the flow mend
above, and started again from the detailed route.

- `svb_tile`: SIGNOFF PASS, 28 passed; its final database has the same
  SHA-256 as release 1.0's tile.
- `svb`: SIGNOFF PASS, 30 passed, in `func` and `shift` at SS, TT and FF.
  Setup +16.7 ps at SS, +133.2 ps at TT, +183.5 ps at FF; hold +5.5 ps at
  FF, +13.6 ps at TT, +20.6 ps at SS; port skew 26.5 ps at SS against
  47.15; clock slew 49.9 ps against 60; power 149.7 mW at TT; static drop
  0.47%; 25,089 cells after synthesis, 33,623 placed, 216,720 in the
  whole block; DRC (217 of 1,083 windows), LVS, routing, equivalence,
  RTL, gate simulation, bench, coverage (100% lines, 98.2% branches),
  mutants and crossings pass. The count of endpoints under exceptions is
  2,006, recorded from this layout's routed repair before the run's
  sign-off steps.
- Flat timing of the assembled top passes at SS and FF in both modes:
  setup +16.7 ps at SS, hold +2.6 ps at FF (func) and +2.9 ps (shift),
  skew 80.1 ps across the block at SS and 61.7 ps at FF, 59.6 and 36.3 ps
  in each tile; every neighbour group meets setup and hold (least hold at
  FF 2.9 ps, `result_n0`).
- The layout checks of both levels, the scan shift through the tile's 4
  chains and the top's 40, the four-state reset simulation and the latency
  check pass. The hand-off step wrote the views of both levels into
  `build/handoff` with a `MANIFEST` of 19 SHA-256 sums, and the stand-alone
  SDCs of both levels passed their comparison with the project's.
- `make signoff` ended with 10 steps passed and none failed, and
  `signoff run --release` on the run's databases gave SIGNOFF PASS for
  `svb` (30 passed) and `svb_tile` (28 passed).

Two earlier layouts of release 1.1 were not released: make-signoff-9
failed flat timing on hold at FF from the weight inputs (-5.1 ps) and the
record of endpoints under exceptions, and make-signoff-10 was stopped in
its routed repair (`runs/make-signoff-9.rst`, `runs/make-signoff-10.rst`).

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

Closed: the specification and review table, the RTL of every unit, the
self-checking testbench with its twelve entries, coverage and mutants,
both levels from synthesis to GDS with their whole sign-off (SIGNOFF PASS
at every corner in both modes), flat timing of the assembled block, the
layout, scan, reset and latency checks, and the hand-off views with the
integration notes (`doc/integration.rst`), for release 1.0 (make-signoff-6)
and release 1.1 (make-signoff-11). Release 1.1 also closes the accept
rule, the stream handshakes at a core reset with their bench runs, the
interface guide's reset window and COMMIT_PENDING windows, the PASS_COUNT
crossing waiver and flat timing's skew verdict at both corners.

Open:

- The result-stream limit below K = 128 (above), in `signoff/pending`.
- Hold at FF is thin: +5.5 ps in the top's sign-off and +2.6 ps in flat
  timing (`weight_tdata[117]` into `u_feeder.in_data[117]`), in
  make-signoff-11. Flat timing counts the input budgets from the whole
  block's mean clock arrival, which in that run lay 4.9 ps before the
  top's at FF and 10.3 ps after it at SS, since the tiles' registers run
  late at SS. The weight inputs' own setup margin at SS was not read out
  in that run; the worst setup path at SS (+16.7 ps) is inside the feeder.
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
