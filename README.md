# Masvingo-FFT

Masvingo-FFT is the pencil-decomposed 3D FFT block of a molecular dynamics
node ASIC, built on ASAP7 for 1.0 GHz, with a speed grade at 1.1 GHz, an
ECO-ready layout with spare cells, and a metal-only fix made on it. It
takes the node's share of the charge grid (2,048 complex points) from the
compute tiles, exchanges it with
the other nodes as 64-point pencils over a 128-bit credit-based link with
four virtual channels, and runs forward or inverse 64-point transforms along
x, y and z in four hardened engine partitions (`fft_engine`, placed four
times) under a top (`masvingo_fft`) with 28 SRAM macros in all.

<img src="runs/masvingo_fft_route.png" alt="Routed top: four engine partitions around the spine of staging banks, with the network and grid logic in the north strip" width="480">

## Releases

| release | design | verdict | record |
|---|---|---|---|
| 1.0 | commit 8823151 | SIGNOFF PASS at `fft_engine` and `masvingo_fft` | `runs/signoff_1.rst` |
| 1.1: ECO 1, a write clears the drop counters | release 1.0's layout with 85 cells added by the ECO of commit 58ad0e8 | SIGNOFF PASS at `fft_engine`, `masvingo_fft` and `masvingo_fft_eco1`, again at 8791f77 with the grown testbench, at 86e45fe with the constraints taking the period, at e71ddd3 and at 5d9c251 | `runs/signoff_3.rst`, `runs/signoff_4.rst`, `runs/signoff_5.rst`, `runs/signoff_6.rst` |
| 1.2: speed grade 1100, `clk_core` at 1.1 GHz | release 1.1's RTL placed and routed anew at 909 ps on the same outline and pins, commit e71ddd3 | SIGNOFF PASS at `fft_engine_1100` and `masvingo_fft_1100`, again at 5d9c251 | `runs/signoff_5.rst`, `runs/speed_grade_1100_closure.rst`, `runs/signoff_6.rst` |
| 1.3: spare cells, the base for metal-only changes | release 1.1's RTL placed and routed anew at 1.0 GHz with 13 spare groups in each engine and 40 at the top, on the same outline and pins, commit 44c280c | SIGNOFF PASS at `fft_engine_spare` and `masvingo_fft_spare`, again at 5d9c251 | `runs/signoff_6.rst`, `runs/spare_cells_release_1_3.rst` |
| 1.4: ECO 2, the grid reset mended | release 1.3's layout with 8 spare cells connected in the metal layers alone by ECO 2 | SIGNOFF PASS at `masvingo_fft_eco2` (32 checks), with release 1.3's engine `fft_engine_spare` again (29 checks) | `runs/masvingo_fft_eco2.rst` |

The verdicts of releases 1.0 to 1.3 come from one `make signoff` from a
clean checkout with an empty `build/`, and each record holds its lines.
The latest, of commit 5d9c251, signed off all seven configurations, the
earlier releases' layouts unchanged. Release 1.4's comes from the whole
sign-off of `masvingo_fft_eco2` and of release 1.3's engine on layouts
built from the committed scripts in a working build folder, in which
release 1.3's and release 1.0's tops rebuilt to their released DEFs; no
`make signoff` from a clean checkout has yet run with ECO 2 in it. `doc/release.rst` gives what each release holds,
`doc/integration.rst` tells the node integrator which views to take, and
`runs/runs.rst` holds the table of runs. The specification, interface and
design review are in `doc/` (start at `doc/index.rst`).

Release 1.2 keeps release 1.1's abstract byte for byte, so one node
floorplan takes either grade, and brings its own timing views
(`views/masvingo_fft_1100_*.lib`). `make GRADE=1100` builds it from the
same scripts, with the released RTL and ECO 1's change read as source
(specification section Speed grade 1100).

Release 1.3 behaves as release 1.1 at the ports, keeps its abstract byte
for byte and brings its own timing views (`views/masvingo_fft_spare_*.lib`),
with spare groups within 30 um of every cell of both levels for a later fix
in the metal layers alone. `make SPARES=1` builds it (specification section
Spare cells, integration notes section Release 1.3).

Release 1.4 is the release to take for a new tape-out at 1.0 GHz. It is
release 1.3 with ECO 2, made with eight of its spares in the metal layers
alone, which mends two faults of the grid reset that releases 1.0 to 1.3
keep: a grid reset opened the lap gate for a lap that had to wait, so the
next transform could be lost, and its `clk_core` copy, which clears at
once, gated logic that it does not reset at any phase of the clock. It
keeps release 1.3's cells, abstract and engine and brings its own timing
views (`views/masvingo_fft_eco2_*.lib`). `make SPARES=1 eco` builds it
(integration notes section Release 1.4, `runs/masvingo_fft_eco2.rst`).

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated,
from the sign-off command in the `make signoff` of commit e71ddd3
(`runs/signoff_5.rst`) for releases 1.0 to 1.2 and of commit 5d9c251
(`runs/signoff_6.rst`) for release 1.3, from the whole sign-off of ECO 2
on the layout of commit b18f61c for release 1.4 (`runs/masvingo_fft_eco2.rst`),
or from the project's own scripts in the same runs.
The releases' figures equal those of every earlier clean sign-off of the
same layouts (`runs/signoff_3.rst`, `runs/signoff_4.rst`). Release 1.1
keeps release 1.0's layout and figures except where its column says
otherwise. Release 1.2 is timed at 909 ps against the same absolute port
budgets. Figures on paths through an SRAM rest on its typical-only timing
view and are estimates.

| target | specification | release 1.0 | release 1.1 | release 1.2 (909 ps) | release 1.3 (spares) | release 1.4 (ECO 2) | source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| clk_core, setup | 1.0 GHz (1.1 GHz for 1.2), 30 ps uncertainty | engine +62.2 ps, top +69.8 ps, flat +61.4 ps | same | engine +43.2 ps, top +49.4 ps, flat +43.2 ps | engine +57.1 ps, top +75.7 ps, flat +57.1 ps | engine +57.1 ps, top +72.9 ps, flat +57.1 ps | whole runs; `make flat-timing` |
| clk_grid, setup | 800 MHz, 37 ps uncertainty | included in the top's +69.8 ps | same | included in the top's +49.4 ps | included in the top's +75.7 ps | included in the top's +72.9 ps | top whole run |
| hold, FF and SS | 10 ps uncertainty | engine +5.9 ps, top +8.4 ps, flat +5.9 ps | same | engine +6.6 ps, top +5.2 ps, flat +5.2 ps | engine +5.2 ps, top +6.9 ps, flat +5.1 ps | engine +5.2 ps, top +6.9 ps, flat +5.1 ps | same runs |
| scan shift | 100 MHz | sign-off's shift mode passes at both levels; all 8 chains flush | same | same | same; 26 and 80 free spare flip-flops outside the chains | same; 26 and 78 free spare flip-flops outside the chains, the 2 used ones on chain 0 | whole runs; `make scan-shift` |
| insertion delay | at most 600 ps to every sink | 297 to 346 ps (clk_core, through the partitions), 117 to 121 ps (clk_grid) | same | 300 to 348 ps, 124 to 130 ps | 305 to 365 ps, 125 to 134 ps | 305 to 365 ps, 125 to 134 ps | flow's clock report through the hierarchy |
| skew | at most 100 ps | 49.4 ps (clk_core through the partitions), 3.6 ps (clk_grid), engine 30.5 ps | same | 48.0 ps, 6.6 ps, engine 27.7 ps | 60.0 ps, 9.8 ps, engine 42.3 ps | 60.0 ps, 9.8 ps, engine 42.3 ps | same |
| port budgets | net 400 ps, grid 600 ps | sign-off's `sdc` and port skew checks pass | same | same | same | same | top whole run |
| SLVT share | at most 32% of cells | engine 11.4%, top 5.6% own, 8.1% with the engines | same | engine 11.3%, top 7.3% own, 9.0% with the engines | engine 12.9%, top 4.9% own, 8.3% with the engines | same as release 1.3 | `make slvt-share` |
| partition outline | 53% utilization, 1.5:1 | 53.0% at the floorplan, 133.920 x 89.370 um (1.4985:1) | same engine | same outline, 53.2% at the floorplan | same outline, 53.0% at the floorplan | release 1.3's engine | `flow/check_floorplan.py` |
| top outline | 3:2, plain channels at most 12 um | 333.720 x 222.480 um (1.500:1), 4.25 um channel | same abstract | same abstract | same abstract | same abstract | `flow/check_floorplan.py`; sign-off's `rebuilt` |
| layers | M1-M6 in partitions, M7 at the top, M8-M9 power | routing checks pass at both levels | same | same | same | same | whole runs |
| static IR drop | 3%: 1% partition, 2% top | engine 0.77%; top 1.65% (VDD), 1.52% (VSS) | same | engine 0.76%; top 1.81% (VDD), 1.65% (VSS) | engine 0.69%; top 1.65% (VDD), 1.50% (VSS) | engine 0.69%; top 1.65% (VDD), 1.50% (VSS) | whole runs |
| dimension time | at most 1,700 cycles | 1,609 mean, 1,685 worst; 1,536 with pencil maps alone; with a router that grants 8 credits per VC and returns each in the cycle after its flit | same | same, in `clk_core` cycles | same; 1,609 and 1,685 also with 15 credits returned 10 cycles after the flit, by ECO 2's bench on release 1.3's RTL | 1,609 mean, 1,685 worst, 1,536 with pencil maps alone, with a router that grants 15 credits per VC and returns each 10 cycles after its flit, the slowest that the contract allows | bench `test=workload` |
| credit return | at most 8 cycles without contention | met in every bench run | same | same | same | same | bench |
| rule report | no low trunk, padding or reserved-track fault | 0 at both levels | 0 | 0 at both levels | 0 at both levels | 0 | `make rule-report`, `make eco-rule-report` |
| DRC and LVS | no error beyond a stock block's | 0 in every window drawn (5 draws a level); LVS clean | 0 in 8 draws, which checked 19 of the 20 windows that the change touches; LVS clean | 0 in every window drawn (5 draws a level); LVS clean | 0 in every window drawn (5 draws a level); LVS clean | 0 in the whole run's draw, which checked 31 of the 55 windows that the change touches; LVS clean | whole runs; `runs/masvingo_fft_eco1.rst`; `runs/speed_grade_1100_closure.rst`; `runs/spare_cells_release_1_3.rst` |
| ECO: cells added, moved, removed, resized | the ECO's own goals: ECO 1 at most 137, 0, 0, 0; ECO 2 0, 0, 0, 0 |  | 85, 0, 0, 0 |  |  | 0, 0, 0, 0 (goals 0) | ECO whole run |
| ECO: nets rerouted | the ECO's own goal: ECO 1 at most 180, ECO 2 at most 150 |  | 176 |  |  | 135, 28 of them touched by the change (goal at most 150) | same |
| spare reach | every logic cell within 30 um of a whole group, every flip-flop within 30 um of a free spare flip-flop on its clock | | | | logic 27.94 um (engine), 28.78 um (top); flip-flops 26.84 um, 27.00 um (clk_core), 24.73 um (clk_grid) | logic 28.78 um; flip-flops 27.00 um (clk_core), 24.73 um (clk_grid), top | `make SPARES=1 spare-report` |
| spare capacity | ECO 1's 85 cells on free spares within 60 um of the drop counters | | | | 85 of 85 mapped, on 85 of 162 free spares | 85 of 85 mapped, on 85 of 156 free spares | same |
| utilization with spares | at most 1 point over release 1.1, placed | | | | engine +0.22, top +0.02 points | release 1.3's cells and places | `make SPARES=1 spares-placed` |
| reset reach | a reset copy reaches only logic that it resets (plan, Clocks, resets and modes) | fails: the grid reset's `clk_core` copy reaches 10 registers of `u_net_tx` and 8 of `u_out_path` | same | same | same | passes | `make reset-reach`, `make SPARES=1 eco-reset-reach` |
| lap gate after a grid reset | the gate opens only for a lap that the reset cut (interface, Grid port) | fails: a waiting lap leaves at once and the next transform is lost | same | same | same, shown by ECO 2's bench on release 1.3's RTL | passes | bench `test=grid_reset_in`, part `lap_gate` |

The bench has 12 runs, which pass from zeros, all ones and three random
starts, and at gate level. It covers 100% of the engine's lines and
branches, 99.9% and 98.9% of the top's, and 99.9% and 99.3% of the ECO's
patched copy. Its mutant scores in three draws, the sign-off's and those
of seeds 2 and 3, are below, from the runs that `runs/mutants_engine.rst`
and `runs/mutants_top.rst` name. Those records name every survivor, with
the argument that it changes no port, or the run length that it needs.

| level | sign-off's draw, all and control | seed 2 | seed 3 |
|---|---|---|---|
| `fft_engine` | 29 of 30, 18 of 20 (28 of 30 in some runs, see below) | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 |
| `masvingo_fft` and `masvingo_fft_eco1` | 30 of 30, 15 of 20 | 29 of 30, 20 of 20 | 28 of 30, 17 of 20 |
| `masvingo_fft_eco2` | 30 of 30, 15 of 20, the same five survivors | not drawn | not drawn |

Power in the sustained workload is 257.5 mW at TT for the top in releases
1.0 and 1.1, 229.9 mW of it in the engines and SRAMs, and 50.6 mW for one
engine in its own run. Release 1.2 takes 283.2 mW, and 55.7 mW for one
engine. The bench, its coverage and its mutant draws pass the same way on
release 1.2 at 909 ps. The sign-off's size check counts the cells of the
synthesized netlist (`synth_cells`): 11,132 for the engine and 49,952 for
the top's own logic, or 11,129 and 49,886 without buffers and ties
(`logic_cells`, the figure held to the plan's 50,000), and 94,402 over all
levels. Release 1.1 places 85 cells more at the top than release 1.0.
Release 1.2 synthesizes 11,492 cells for the engine and 50,068 at the top.
Release 1.3 takes 258.4 mW, and 50.7 mW for one engine, and so does
release 1.4, whose bench, with the lap gate's new parts and the slowest
router that the contract allows in the workload, covers 99.86% of the
lines and 99.31% of the branches of its patched copy. It synthesizes the
released engine (11,132 cells) and the patched top (48,992), and places 195
spare cells in each engine and 776 at the top. Its bench, coverage and
mutant draws pass as release 1.1's do (`runs/spare_cells_release_1_3.rst`).

## Known weaknesses

`signoff/pending` lists one miss: releases 1.0 to 1.3 fail the project's
reset reach check (`make reset-reach`), since their grid reset's `clk_core`
copy reaches logic that it does not reset, and release 1.4 mends it. These
are not sign-off misses, but you should know them:

* **Releases 1.0 to 1.3 keep two faults of the grid reset**, which release
  1.4 mends: a grid reset opens the lap gate for a lap that must still
  wait, so the next transform can be lost, and the reset's `clk_core`
  copy gates the transmit arbiter and the staging records at any phase of
  the clock (`runs/masvingo_fft_eco2.rst`). Take release 1.4, or keep
  `rst_grid_n` high while the block works.
* **A grid reset has rules of use in every release.** It must come while
  the tiles give a lap, before its beat 1023, and before that lap's pass
  has started, or the tiles cannot tell whether to give the lap again and
  the exchange can stall (integration notes, Grid port).
* **Reset-domain crossings are the project's own check.** The sign-off's
  crossing check judges crossings between clocks only, so the reset reach
  check stands in. It reads the RTL, finds the synchronizers by module
  name, and decides by three-valued constant propagation, which may
  over-report but never passes a register that a reset does not reset.
* **ECO 2's bench times the lap gate to about 13 cycles**, and does not
  run a `LAST` pass that starts during a grid reset. Its windows on
  `grid_in_ready` and `grid_out_valid` after a reset were drawn for two
  synchronizer edges and are looser for the grid reset's four.
* **Survivor 102 of the top's mutant draw** is argued to change no port
  because a grid reset empties both sides of the input FIFO at once. In
  release 1.4 the `clk_core` side reads on for two or three cycles after
  the fall, so the argument holds only outside that window, which no run
  drives (`runs/masvingo_fft_eco2.rst`, Not checked).
* **ECO 2 rerouted 107 nets that it does not touch**, two clock leaves
  among them, where the used spares stand packed in their groups. The
  clock report and the sign-off's clock checks pass with release 1.3's
  figures.

* **DRC is sampled.** The deck runs on a sample of 10 um windows. Five
  draws a level covered about 281 of the top's 782 windows and 81 of the
  engine's 126, on release 1.2's layouts 279 and 64, and on release 1.3's
  271 and 62. On ECO 1's layout, eight draws checked 19 of the 20
  windows that the change touches, with no judged marker. The last one,
  where eight rerouted nets cross a staging SRAM, rests on the router's
  own rule check, as do 24 of the 55 windows that ECO 2 touches, of which
  the whole run's draw checked 31.
* **Thin hold margins**: +5.9 ps inside the engines (flat timing gives the
  same) and +8.4 ps at the top; in release 1.2, +6.6 and +5.2 ps; in
  release 1.3, +5.2 and +6.9 ps, and +5.1 ps in flat timing. The
  worst paths are scan stitches, which the flow repairs to a 5 ps margin,
  and they carry no hold buffer (`runs/speed_grade_1100_closure.rst`).
* **The engine's mutant score depends on a proof's time.** The datapath
  clock gate held open changes power alone; when its proof does not finish
  on a loaded machine it counts as a survivor: 28 of 30 in both engine sign-offs
  of `runs/signoff_5.rst` and in release 1.3's of `runs/signoff_6.rst`,
  29 of 30 in the others.
* **The bench at other periods** runs at RTL from a start of zeros only.
  A grid fragment that waits for the transmitter at a grid reset may be
  sent or dropped; every sweep run saw it dropped, so the other outcome is
  untested.
* **Surviving mutants.** Up to three at the engine and five at the top in
  each draw. Each is argued to change no port, but for `PASS_COUNT` bit
  13, which needs 8,192 passes. The arguments are reasoned, with a scratch
  comparison in every run, and no formal proof. Two engine survivors (an
  SRAM enable and the datapath clock gate held on) change only power. A
  bench checker bound to the gate and SRAM cells caught them, but the
  sign-off refuses a bench that reaches inside the design, so it was not
  kept.
* **The credit bound is checked loosely** on landing credits, because the
  engine's `land_ready` is not visible at the top's ports.
* **The boundary clock window** (-34 to 0 ps) is derived from the engine's
  port budgets, and its late limit of 0 ps leaves the top's capture
  registers' own hold time to the top's timing.
* **The read-back** of the views routes node signals on the reserved M6
  tracks of one partition only (`u_engine_nw`) and times one input and one
  output pin of each link.
* **The ECO's same-cycle clear is driven at the ports on `DROP_BAD`
  only**, and so is the clear at 0xFFFF. For `DROP_DUP` and `DROP_RANGE` a
  clear can meet a count only after a dropped fragment has waited on its
  VC, which the ports give no cycle for.
* **Wrong designs** that the new bench checks were seen to fail on were
  scratch copies and mutated builds, not kept in the project.
* **The spare report's capacity mapping is greedy** (direct matches
  first), so it could miss a mapping that exists. The engine needs 13
  groups, where the plan first estimated 9 to 10, because the reach is
  judged to every cell of a group. ECO 2 used eight of the top's spares
  and kept every cell within reach of a free one, but its first choice of
  spare flip-flops did not, and the report caught it.
* **Spare flip-flops hang on the nearest leaf** of their clock's ungated
  tree, outside the tree builder's balancing. The engine's skew with them
  is 42.3 ps (30.5 ps in release 1.1), within the 100 ps limit.
* **The top's own GDS holds each kit cell's shapes twice**, from the kit's
  and the engine's GDS. The hand-off copy that `make views` writes keeps
  them once.

## Building and testing

The test command is `.ci/run`. It needs the installed tools listed in
`tools/README.rst` and the sign-off command `signoff`, which the project
needs as a tool and does not contain. It runs the sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks on both levels and the
first three on the ECO's patched copy and on both levels of speed grade
1100 at 909 ps and of release 1.3, the engine's flow through placement with
its placement, macro and supply checks, the equivalence of that netlist
with the RTL, the early sign-off of both levels and of the grade's placed
engine, the floorplan and scan check, release 1.3's engine through its
spare stage with the same checks, its utilization against the release's
and its spare report, the constraints at both periods, the project's
checks on their test cases, the spare report's own cases, and the
four-state reset check, the bench of ECO 2's patched copy, and the reset
reach check on ECO 2's sources and on its bad case.

| command | result |
|---|---|
| `make signoff` | every level of every release to GDS, ECO 1 on the released top and ECO 2 on release 1.3's, the whole sign-off of `fft_engine`, `masvingo_fft`, `masvingo_fft_eco1`, `fft_engine_1100`, `masvingo_fft_1100`, `fft_engine_spare`, `masvingo_fft_spare` and `masvingo_fft_eco2`, and every project check on the five top layouts; the release with ECO 1, the grade and releases 1.3 and 1.4 run side by side on 5 cores each; fails if any step failed, which the reset reach check on releases 1.0 to 1.3 does (listed in `signoff/pending`) |
| `make GRADE=1100 signoff`, `make SPARES=1 signoff` | the same for release 1.2, or for releases 1.3 and 1.4 alone |
| `make SPARES=1 eco`, `make SPARES=1 eco-views`, `make SPARES=1 eco-handoff` | ECO 2 on release 1.3's routed top (release 1.4), its timing views and its hand-off under `build/views_masvingo_fft_eco2/` |
| `make reset-reach`, `make SPARES=1 eco-reset-reach` | the reset reach check on a release's or an ECO's sources, with its self-test; it fails on releases 1.0 to 1.3 |
| `make final-engine`, `make final-top`, `make eco` | the routed layouts of release 1.0, and ECO 1 on the released top, one checkpoint a stage under `build/` |
| `make views`, `make eco-handoff`, `make GRADE=1100 views` | the hand-off of releases 1.0, 1.1 and 1.2: GDS, LEF, Liberty, netlists, SPEF, SDC and rule report |
| `make bench`, `make model` | the top-level testbench, and the reference and exchange models |
| `make GRADE=1100 final-engine`, `make GRADE=1100 final-top` | the same stages for release 1.2 under `build/fft_engine_1100` and `build/masvingo_fft_1100` |
| `make SPARES=1 final-engine`, `make SPARES=1 final-top`, `make SPARES=1 views` | the same for release 1.3 under `build/fft_engine_spare` and `build/masvingo_fft_spare`, with the spare stage (`spares-engine`, `spares-top`) after placement |
| `make SPARES=1 spare-report`, `make SPARES=1 spares-placed` | the spare report of both routed levels with its self-test (`SPARES_USED=FILE` names the spares that a change uses), and the floorplan, scan and utilization check of both placed levels against the release's |
| `make scan-shift`, `make xprop`, `make flat-timing`, `make slvt-share`, `make rule-report`, `make floorplan-final`, `make clock-report`, `make readback` | the project's own checks on the released layouts; each has an `eco-` twin for release 1.1, and runs on release 1.2 with `GRADE=1100` and on release 1.3 with `SPARES=1` |

`build/` may be a link to a cache folder. Stages are redone when the
content of their inputs or the thread count changes. The layout runs on 8
threads (`THREADS`), the count that the release views were written with.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `eco/` | ECO 1 and ECO 2: their RTL and testbench patches, the stages that make them on their releases' layouts, and their picture scripts |
| `model/` | the bit-exact reference model, the schedule model and the exchange models |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | one layout script per stage, the manufacturability rules and the project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `tests/` | unit tests, test cases and the tests of the project's own checks |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `doc/` | the specification, interface, exchange models, design review and integration notes |
| `views/` | the top's release LEF and Liberty, which the sign-off compares with a rebuild |
