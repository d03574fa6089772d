# Masvingo-FFT

Masvingo-FFT is the pencil-decomposed 3D FFT block of a molecular dynamics
node ASIC, built on ASAP7 at 1.0 GHz, with a speed grade at 1.1 GHz and a
layout with spare cells for later fixes in the metal layers alone. It
takes the node's share of the charge grid (2,048 complex points) from the
compute tiles, exchanges it with the other nodes as 64-point pencils over a
128-bit credit-based link with four virtual channels, and runs forward or
inverse 64-point transforms along x, y and z in four hardened engine
partitions (`fft_engine`, placed four times) under a top (`masvingo_fft`)
with 28 SRAM macros in all.

<img src="runs/release_1_5_route.png" alt="Release 1.5's routed top: four engine partitions around the spine of staging banks, with the network and grid logic in the north strip and the spare groups marked" width="480">

## Releases

| release | design | verdict | record |
|---|---|---|---|
| 1.5: 1.0 GHz, spare cells | release 1.3's engine and a top laid out anew from the released RTL with the changes of ECO 1, ECO 2 and ECO 3, commit c933957 | SIGNOFF PASS at `fft_engine_spare` (29 checks) and `masvingo_fft_spare` (31 checks) | `runs/releases_1_5_1_6.rst` |
| 1.6: speed grade 1100, `clk_core` at 1.1 GHz | release 1.2's engine and a top laid out anew at 909 ps from the same RTL, commit c933957 | SIGNOFF PASS at `fft_engine_1100` (29 checks) and `masvingo_fft_1100` (31 checks) | `runs/releases_1_5_1_6.rst` |

Releases 1.0 to 1.4 are withdrawn: each can lose or corrupt grid data at a
grid reset alone. Take release 1.5 in place of releases 1.0, 1.1, 1.3 and
1.4, and release 1.6 in place of release 1.2. Both keep the abstract
`views/masvingo_fft.lef` of every earlier release byte for byte, so only
the timing views change. The withdrawn releases, the ECO stages that made
releases 1.1 and 1.4 (`eco/eco1/`, `eco/eco2/`) and their configurations
build at commit 77ae74d, and their run records stay in `runs/`.

The verdicts come from the whole sign-off of both levels of each release,
run from the committed scripts in a working build folder after a run with
`--record` wrote the rows of `runs/signoff.csv`, and the project's own
checks passed on the same layouts. No `make signoff` from a clean checkout
has yet run on these releases. `doc/release.rst` gives what each release
holds, `doc/integration.rst` tells the node integrator which views to take,
and `runs/runs.rst` holds the table of runs. The specification, interface
and design review are in `doc/` (start at `doc/index.rst`).

`make SPARES=1` builds release 1.5 and `make GRADE=1100` release 1.6, from
the same scripts (specification sections Spare cells and Speed grade
1100). Each reads the released RTL with the patches in `eco/eco1/`,
`eco/eco2/` and `eco/eco3/` applied in a copy: a write clears the drop
counters, a grid reset reaches the `clk_core` logic only at a clock edge
and opens the lap gate only for a lap that it cut, and the grid input
FIFO keeps its words through a grid reset.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated,
from the whole sign-off runs of commit c933957 (`runs/releases_1_5_1_6.rst`)
or from the project's own scripts on the same layouts. Release 1.6 is timed
at 909 ps against the same absolute port budgets. Figures on paths
through an SRAM rest on its typical-only timing view and are estimates.

| target | specification | release 1.5 (1.0 GHz, spares) | release 1.6 (909 ps) | source |
| --- | --- | --- | --- | --- |
| clk_core, setup | 1.0 GHz (1.1 GHz for 1.6), 30 ps uncertainty | engine +57.1 ps, top +47.5 ps, flat +46.7 ps | engine +43.2 ps, top +49.3 ps, flat +43.2 ps | whole runs; `make flat-timing` |
| clk_grid, setup | 800 MHz, 37 ps uncertainty | included in the top's +47.5 ps | included in the top's +49.3 ps | top whole run |
| hold, FF and SS | 10 ps uncertainty | engine +5.2 ps, top +7.6 ps, flat +5.1 ps | engine +6.6 ps, top +7.0 ps, flat +6.6 ps | same runs |
| scan shift | 100 MHz | sign-off's shift mode passes at both levels; all 8 chains flush; 26 and 86 free spare flip-flops outside the chains | sign-off's shift mode passes at both levels; all 8 chains flush | whole runs; `make scan-shift` |
| insertion delay | at most 600 ps to every sink | 310.1 to 372.9 ps (clk_core, through the partitions), 141.0 to 151.6 ps (clk_grid) | 313.8 to 362.8 ps, 122.5 to 124.9 ps | flow's clock report through the hierarchy |
| skew | at most 100 ps | 62.8 ps (clk_core through the partitions), 10.6 ps (clk_grid), engine 42.3 ps | 49.1 ps, 2.4 ps, engine 27.7 ps | same |
| port budgets | net 400 ps, grid 600 ps | sign-off's `sdc` and port skew checks pass | same | top whole run |
| SLVT share | at most 32% of cells | engine 12.9%, top 4.0% own, 7.8% with the engines | engine 11.3%, top 6.7% own, 8.7% with the engines | `make slvt-share` |
| partition outline | 53% utilization, 1.5:1 | 133.920 x 89.370 um (1.4985:1), 53.0% at the floorplan | same outline, 53.2% at the floorplan | `flow/check_floorplan.py` |
| top outline | 3:2, plain channels at most 12 um | 333.720 x 222.480 um (1.500:1), 4.25 um channel, the abstract of every release | same abstract | `flow/check_floorplan.py`; sign-off's `rebuilt` |
| layers | M1-M6 in partitions, M7 at the top, M8-M9 power | routing checks pass at both levels | same | whole runs |
| static IR drop | 3%: 1% partition, 2% top | engine 0.69%; top 1.66% (VDD), 1.51% (VSS) | engine 0.76%; top 1.82% (VDD), 1.71% (VSS) | whole runs |
| power | sustained workload at TT | 258.3 mW, 50.7 mW for one engine in its own run | 283.2 mW, 55.7 mW for one engine | whole runs |
| dimension time | at most 1,700 cycles | 1,609 mean, 1,685 worst, 1,536 with pencil maps alone, with a router that grants 15 credits per VC and returns each 10 cycles after its flit, the slowest that the contract allows | same, in `clk_core` cycles | bench `test=workload` |
| credit return | at most 8 cycles without contention | met in every bench run | same | bench |
| grid reset | a fragment sent after a grid reset carries the beats that the tiles gave; the lap gate opens only for a lap that the reset cut (interface, Grid port) | passes | passes | bench `test=grid_reset_in`, parts `lap_gate`, `lap_cut` and `drain` |
| reset reach | a reset copy reaches only logic that it resets (plan, Clocks, resets and modes) | passes, with the grid input FIFO's words held as listed | same sources | `make SPARES=1 reset-reach` |
| rule report | no low trunk, padding or reserved-track fault | 0 at both levels | 0 at both levels | `make rule-report` |
| DRC and LVS | no error beyond a stock block's | 0 in every window drawn: engine 62 of 126 windows in 5 draws, top 207 of 782 in 2 draws; LVS clean | 0 in every window drawn: engine 64 of 126 in 5 draws, top 215 of 782 in 2 draws; LVS clean | whole runs and draws with `--seed` |
| spare reach | every logic cell within 30 um of a whole group, every flip-flop within 30 um of a free spare flip-flop on its clock | logic 27.94 um (engine), 28.40 um (top); flip-flops 26.84 um, 27.00 um (clk_core), 26.95 um (clk_grid) | no spares | `make SPARES=1 spare-report` |
| spare capacity | ECO 1's 85 cells on free spares within 60 um of the drop counters | 85 of 85 mapped, on 85 of 210 free spares | no spares | same |
| utilization with spares | at most 1 point over the release without spares, placed | engine +0.22, top -0.06 points | no spares | `make SPARES=1 spares-placed` |

The bench has 12 runs, which pass in each release's sign-off and at
gate level on its synthesized and routed netlists. On release 1.5's
patched copy it covers 99.86% of the lines and 99.31% of the branches,
and 100% of the engine's; on release 1.6's, at 909 ps, the same. The sign-off's mutant draw catches
30 of 30 and 17 of 20 in control logic at release 1.5's top, 30 of 30 and 16 of 20 at release 1.6's,
and 29 of 30 and 18 of 20 at each engine. The top's three survivors are
argued to change no port, or to need 8,192 passes (`runs/mutants_top.rst`),
and the engine's in `runs/mutants_engine.rst`. Power in the sustained
workload is 258.3 mW at TT for release 1.5, 230.3 mW of it in the engines and staging SRAMs as macros,
and 50.7 mW for one engine in its own run; release 1.6 takes 283.2 mW, and
55.7 mW for one engine. The sign-off's size check counts the cells of the
synthesized netlist (`synth_cells`): 11,132 for release 1.5's engine and
48,131 for its top's own logic, 11,492 and 50,954 for release 1.6. The
part `drain` of `test=grid_reset_in` fails on ECO 2's RTL and passes on
the releases' (`runs/releases_1_5_1_6.rst`).

## Known weaknesses

`signoff/pending` is empty. These are not sign-off misses, but you should
know them:

* **A grid reset has rules of use.** A lap that a grid reset cuts must be
  given again in full before its pass starts. A reset after beat 1023 of a
  lap has been taken cuts the lap only if its fragment 511 had not left,
  which the ports do not show, so avoid a grid reset from then until the
  lap's pass has started (integration notes, Grid port).
* **Reset-domain crossings are the project's own check.** The sign-off's
  crossing check judges crossings between clocks only, so the reset reach
  check stands in. It reads the RTL, finds the synchronizers by module
  name, and decides by three-valued constant propagation, which may
  over-report but never passes a register that a reset does not reset. It
  passes the grid input FIFO's words, which a reset of the FIFO's
  `clk_grid` side holds rather than resets, only because they are listed
  with their reason in `tests/resets/held.txt`.
* **A reset that falls within a register's setup window is not judged.**
  The bench drives resets between clock edges and the reset reach check
  takes each register as seeing the reset or not, so neither judges a
  fall that some bits of one register see and others do not, such as the
  grid input FIFO's write pointer, whose read side reads on for two or
  three cycles after a grid reset.
* **The bench times the lap gate to about 13 cycles**, and does not run a
  `LAST` pass that starts during a grid reset. Its windows on
  `grid_in_ready` and `grid_out_valid` after a reset were drawn for two
  synchronizer edges and are looser for the grid reset's four.
* **DRC is sampled.** The deck runs on a sample of 10 um windows. Five draws at each engine covered 62 (release 1.5) and 64 (release 1.6) of its 126 windows, and two draws at each top 207 and 215 of its 782, with no judged marker.
* **Thin hold margins**: +5.2 ps inside release 1.5's engine and +6.6 ps inside release 1.6's, +7.6 ps and +7.0 ps at the tops, and +5.1 ps and +6.6 ps in flat timing. The worst paths are scan
  stitches, which the flow repairs to a 5 ps margin, and they carry no
  hold buffer.
* **The engine's mutant score depends on a proof's time.** The datapath
  clock gate held open changes power alone; when its proof does not finish
  on a loaded machine it counts as a survivor (28 of 30 in some runs of the
  withdrawn releases' engine, 29 of 30 in the others).
* **The bench at other periods** runs at RTL from a start of zeros only.
  A grid fragment that waits for the transmitter at a grid reset may be
  sent or dropped; every sweep run saw it dropped, so the other outcome is
  untested there, and the part `drain` of `test=grid_reset_in` sees both
  at 1.0 GHz only.
* **Surviving mutants.** Each draw leaves a few survivors at each level.
  Each is argued to change no port, but for `PASS_COUNT` bit 13, which
  needs 8,192 passes. The arguments are reasoned, with a scratch comparison
  in every run, and no formal proof. Two engine survivors (an SRAM enable
  and the datapath clock gate held on) change only power.
* **The credit bound is checked loosely** on landing credits, because the
  engine's `land_ready` is not visible at the top's ports.
* **The boundary clock window** (-34 to 0 ps) is derived from the engine's
  port budgets, and its late limit of 0 ps leaves the top's capture
  registers' own hold time to the top's timing. Release 1.5's tree left
  the boundary registers late, and the flow put one delay buffer before
  each partition's clock pin to bring them inside.
* **The read-back** of the views routes node signals on the reserved M6
  tracks of one partition only (`u_engine_nw`) and times one input and one
  output pin of each link.
* **The drop counters' same-cycle clear is driven at the ports on
  `DROP_BAD` only**, and so is the clear at 0xFFFF. For `DROP_DUP` and
  `DROP_RANGE` a clear can meet a count only after a dropped fragment has
  waited on its VC, which the ports give no cycle for.
* **Wrong designs** that the bench checks were seen to fail on were
  scratch copies and mutated builds, not kept in the project, except ECO 2's
  RTL, on which the part `drain` fails (`runs/releases_1_5_1_6.rst`).
* **The spare report's capacity mapping is greedy** (direct matches
  first), so it could miss a mapping that exists. Release 1.5's top needed
  three weighted groups added beside the drop counters to close it.
* **Spare flip-flops hang on the nearest leaf** of their clock's ungated
  tree, outside the tree builder's balancing. The engine's skew with them
  is 42.3 ps, within the 100 ps limit.
* **The route stage's trunk repair has not run on a release.** It lists
  the trunk nets that leave their layers and routes them again, and its
  listing is tested on the flow's cases, but both releases' tops routed
  with every trunk net on its layers, so its rounds never ran on them.
* **The reference build without spares** (`make` with neither variable)
  lays out release 1.0's RTL, whose outlines and placed utilization the
  releases are judged against. Its placed layouts are release 1.0's, but
  its top no longer rebuilds release 1.0's routed DEF, since the tree now
  moves three trunk cells that release 1.0 left under straps.
* **The top's own GDS holds each kit cell's shapes twice**, from the kit's
  and the engine's GDS. The hand-off copy that `make views` writes keeps
  them once.

## Building and testing

The test command is `.ci/run`. It needs the installed tools listed in
`tools/README.rst` and the sign-off command `signoff`, which the project
needs as a tool and does not contain. It runs the sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks on the engine and on
release 1.5's top, and the first three on both levels of release 1.6 at
909 ps, the engine's flow through placement with its placement, macro and
supply checks, the equivalence of that netlist with the RTL, the early
sign-off of release 1.5's and release 1.6's tops and engines, the
floorplan and scan check, release 1.5's engine through its spare stage
with the same checks, its utilization against the reference and its spare
report, the constraints at both periods, the project's checks on their
test cases, the spare report's own cases, and the four-state check and
the reset reach check on the releases' patched RTL.

| command | result |
|---|---|
| `make signoff` | both releases to GDS, the whole sign-off of `fft_engine_spare`, `masvingo_fft_spare`, `fft_engine_1100` and `masvingo_fft_1100`, and every project check on both; the releases run side by side on 7 cores each; fails if any step failed |
| `make SPARES=1 signoff`, `make GRADE=1100 signoff` | the same for one release |
| `make SPARES=1 final-engine`, `make SPARES=1 final-top` | release 1.5's routed layouts under `build/fft_engine_spare` and `build/masvingo_fft_spare`, one checkpoint a stage, with the spare stage (`spares-engine`, `spares-top`) after placement; `GRADE=1100` the same for release 1.6 |
| `make SPARES=1 views`, `make GRADE=1100 views` | a release's hand-off: GDS, LEF, Liberty, netlists, SPEF, SDC and rule report |
| `make SPARES=1 spare-report`, `make SPARES=1 spares-placed` | the spare report of both routed levels with its self-test (`SPARES_USED=FILE` names the spares that a change uses), and the floorplan, scan and utilization check of both placed levels against the reference |
| `make SPARES=1 reset-reach` | the reset reach check on the releases' patched sources, with its self-test |
| `make bench`, `make model` | the top-level testbench of the released sources, and the reference and exchange models |
| `make scan-shift`, `make xprop`, `make flat-timing`, `make slvt-share`, `make rule-report`, `make floorplan-final`, `make clock-report`, `make readback` | the project's own checks on a release's layouts, with `SPARES=1` or `GRADE=1100` |

`build/` may be a link to a cache folder. Stages are redone when the
content of their inputs or the thread count changes. The layout runs on 8
threads (`THREADS`), the count that the release views were written with.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as released |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `eco/` | the RTL and testbench patches of ECO 1, ECO 2 and ECO 3, which the releases apply to a copy, and the stages that made ECO 1 and ECO 2 on the withdrawn releases' layouts |
| `designs/` | the design files of both releases |
| `model/` | the bit-exact reference model, the schedule model and the exchange models |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | one layout script per stage, the manufacturability rules and the project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `tests/` | unit tests, test cases and the tests of the project's own checks |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `doc/` | the specification, interface, exchange models, design review and integration notes |
| `views/` | the releases' LEF and Liberty, which each sign-off compares with a rebuild |
