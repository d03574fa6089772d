# Masvingo-FFT

Masvingo-FFT is the pencil-decomposed 3D FFT block of a molecular dynamics
node ASIC, built on ASAP7 for 1.0 GHz. It takes the node's share of the
charge grid (2,048 complex points) from the compute tiles, exchanges it with
the other nodes as 64-point pencils over a 128-bit credit-based link with
four virtual channels, and runs forward or inverse 64-point transforms along
x, y and z in four hardened engine partitions (`fft_engine`, placed four
times) under a top (`masvingo_fft`) with 28 SRAM macros in all.

<img src="runs/masvingo_fft_route.png" alt="Routed top: four engine partitions around the spine of staging banks, with the network and grid logic in the north strip" width="480">

## Release 1.1

Release 1.1 is ECO 1 on the routed layout of release 1.0: a configuration
write of any value now clears each of the four drop counters, so that node
software can start a new count without a reset. It is signed off at every
level. One `make signoff` from a clean checkout of commit 93eb298, with an
empty `build/`, rebuilt release 1.0 byte for byte, built the ECO on its
routed database, and gave **SIGNOFF PASS** for `fft_engine` and
`masvingo_fft`. Every project check passed on both top layouts. The ECO's
own configuration `masvingo_fft_eco1` passed 31 checks in that run and
failed only the record check, which had no row of its figures yet. Its
bench then gained one test (58ad0e8, which changes only the bench patch),
and its whole sign-off on the same clean build, with `--record`, gave
**SIGNOFF PASS**, and so did its run with the release bars (`signoff run
--release`, 32 checks, the record among them) (`runs/signoff_2.rst`). The ECO adds 85 cells, moves,
removes and resizes none, reroutes 176 nets, and leaves the abstract byte
for byte as released (`runs/masvingo_fft_eco1.rst`). Its RTL and bench
changes are patches in `eco/eco1/`, which `make` applies to a copy, since
the released `rtl/` and `tb/` stay as they are. The CI dry run at 58ad0e8,
from a clean clone with an empty HOME, passed 12 of 12 steps.

`doc/release.rst` lists what each release holds, and
`doc/integration.rst` tells the node integrator what changes (register
behaviour and timing views only) and which views to take. The release 1.1
timing views are `views/masvingo_fft_eco1_*.lib`, beside release 1.0's, and
`make eco-handoff` writes its GDS, netlists, SPEF, SDC and rule report.

The specification, the interface and the design review are in `doc/`
(reStructuredText, start at `doc/index.rst`). The run records are in
`runs/`, and `runs/runs.rst` holds the table of runs.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated,
from the `make signoff` of commit 93eb298 (`runs/signoff_2.rst`), whose
release 1.0 figures are those of release 1.0's own sign-off
(`runs/signoff_1.rst`). The release 1.1 column gives the ECO's figure where
it differs. Sign-off figures come from the `signoff` command, the rest from
the project's own scripts in the same `make signoff`. Figures that rest on
the SRAM's typical-only timing view are estimates.

| target | specification | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| clk_core, setup | 1.0 GHz, 30 ps uncertainty | engine +62.2 ps, top +69.8 ps, flat +61.4 ps | same | whole runs; `make flat-timing` |
| clk_grid, setup | 800 MHz, 37 ps uncertainty | included in the top's +69.8 ps | same | top whole run |
| hold, FF and SS | 10 ps uncertainty | engine +5.9 ps, top +8.4 ps, flat +5.9 ps | same | same runs |
| scan shift | 100 MHz | sign-off's shift mode passes at both levels; all 8 chains flush | same | whole runs; `make scan-shift` |
| insertion delay | at most 600 ps to every sink | 297 to 346 ps (clk_core, through the partitions), 117 to 121 ps (clk_grid) | same | flow's clock report through the hierarchy |
| skew | at most 100 ps | 49.4 ps (clk_core through the partitions), 3.6 ps (clk_grid), engine 30.5 ps | same | same |
| port budgets | net 400 ps, grid 600 ps | sign-off's `sdc` and port skew checks pass; 11.9 ps port skew | same | top whole run |
| SLVT share | at most 32% of cells | engine 11.4%, top 5.6% own, 8.1% with the engines | same | `make slvt-share` |
| partition outline | 53% utilization, 1.5:1 | 53.0% at the floorplan, 133.920 x 89.370 um (1.4985:1) | same engine | `flow/check_floorplan.py` |
| top outline | 3:2, plain channels at most 12 um | 333.720 x 222.480 um (1.500:1), 4.25 um channel | same, abstract unchanged | `flow/check_floorplan.py` |
| layers | M1-M6 in partitions, M7 at the top, M8-M9 power | routing checks pass at both levels | same | whole runs |
| static IR drop | 3%: 1% partition, 2% top | engine 0.77%; top 1.65% (VDD), 1.52% (VSS) | same | whole runs |
| dimension time | at most 1,700 cycles | 1,609 mean, 1,685 worst; 1,536 with pencil maps alone | same | bench `test=workload`; the schedule model gives 1,608 |
| credit return | at most 8 cycles without contention | met in every bench run | same | bench |
| rule report | no low trunk, padding or reserved-track fault | 0 at both levels | 0 | `make rule-report`, `make eco-rule-report` |
| DRC and LVS | no error beyond a stock block's | 0 at both levels in every window drawn (5 draws each); LVS clean | 0 in two draws of 157 windows; LVS clean | whole runs; `runs/masvingo_fft_route_3.rst` |
| ECO: cells added, moved, removed, resized | at most 137, 0, 0, 0 (the ECO's own goals) | | 85, 0, 0, 0 | ECO whole run; `runs/masvingo_fft_eco1.rst` |
| ECO: nets rerouted | at most 180 (the ECO's own goal) | | 176 | same |

The bench has 12 runs, which pass from zeros, all ones and three random
starts, and at gate level. On the top it covers 99.9% of lines and 98.9% of
branches and catches 30 of 30 mutants (15 of 20 in control logic); on the
engine 100% and 100%, 28 of 30 (18 of 20). The ECO's patched bench covers
99.9% of the patched RTL's lines and 99.3% of its branches and catches 30
of 30 (15 of 20 in control logic); two further draws for review put 5
mutants in the new clear logic, and all 5 are now caught. A single
transform takes 6,836 cycles from grid in to grid out, of which its last
pass 1,912. Power in the sustained workload is 257.5 mW at TT for the top
in both releases, of which 229.9 mW in the engines and SRAMs, and 50.6 mW
for one engine in its own run. Cells: 11,129 per engine and 49,886 in the
top's own logic against the plan's about 11,100 and 50,000, and 94,402 in
all levels together; the ECO adds 85 to the top's layout.

## Known weaknesses

Nothing is open in `signoff/pending`. These are not sign-off misses, but
you should know them:

* **DRC is sampled.** The deck runs on a sample of 10 um windows. Five
  draws at each level found no judged marker, but together they covered
  about 281 of the top's 782 windows and 81 of the engine's 126.
* **Thin hold margins**: +5.9 ps inside the engines (flat timing gives the
  same) and +8.4 ps at the top.
* **Five control mutants survive at the top.** Four were shown to change no
  port and one needs 8,192 passes (`runs/mutants_top.rst`).
* **The credit bound is checked loosely** on landing credits, because the
  engine's `land_ready` is not visible at the top's ports.
* **The boundary clock window** (-34 to 0 ps) is derived from the engine's
  port budgets; its late limit of 0 ps leaves the top's capture registers'
  own hold time to the top's timing (plan, Boundary window).
* **The read-back** routes node signals on the reserved M6 tracks of one
  partition only (`u_engine_nw`), with walls in the node's strips to keep
  them there, and times one input and one output pin of each link.
* **The ECO's same-cycle clear is driven at the ports on `DROP_BAD` only.**
  For `DROP_DUP` and `DROP_RANGE` a clear can meet a count only after a
  dropped fragment has waited on its VC, which the ports give no cycle for,
  so the bench tests those one cycle either side. A clear at 0xFFFF is also
  tested on `DROP_BAD` alone, since saturating another counter takes about
  65,000 packets. The wrong designs that the bench was seen to fail on were
  scratch copies, not kept in the project.
* **The ECO's design rule check** ran on two draws of 157 windows each
  (the sign-off's and one with `--seed 2`), both clean.
* **The top's own GDS holds each kit cell's shapes twice**, from the kit's
  and the engine's GDS. The hand-off copy that `make views` writes keeps
  them once.

## Building and testing

The test command is `.ci/run`. It needs the installed tools listed in
`tools/README.rst` and the sign-off command `signoff`, which the project
needs as a tool and does not contain. It runs, on each level, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants`, and `lock`,
`design` and `bench` on the ECO's patched copy; the engine's
flow through placement with its placement, macro and supply checks; the
equivalence of the engine's synthesized and placed netlists with the RTL;
the early sign-off of both levels; the floorplan and scan check; the rule,
floorplan, layout and views read-back checks on their test cases; and a
four-state check that no control output is unknown after reset.

| command | result |
|---|---|
| `make synth-engine`, `make synth-top` | netlists under `build/LEVEL/1_synth.v` |
| `make final-engine`, `make final-top` | routed layouts and GDS, one checkpoint a stage |
| `make top-views` | the top's release views, LEF and Liberty at three corners in both modes, under `build/masvingo_fft/views/` |
| `make release-views` | copies the built release views over the committed ones in `views/` |
| `make readback` | reads the committed views into an empty node, routes across it on M7 and over one partition on M6, times setup and hold at a link pin each way, then fails on its broken copies |
| `make views` | hand-off views under `build/views/`: GDS, LEF, Liberty, netlist, SPEF, SDC, rule report |
| `make bench` | the top-level testbench, every run |
| `make model` | the reference model's tests and the exchange models (Murphi, outside CI) |
| `make model-throughput` | the schedule model of the sustained workload |
| `make scan-shift` | scan shift simulation of both routed levels |
| `make xprop` | four-state simulation of the RTL: no control output unknown after reset |
| `make flat-timing` | flat timing of both levels at the slow and fast corner |
| `make slvt-share` | the SLVT share of both levels' final netlists |
| `make rule-report`, `make floorplan-final`, `make clock-report` | the rule report, the floorplan and scan check, and the clock reports through the hierarchy, of both routed levels |
| `make eco` | ECO 1: the patched copy of the sources, its synthesis, and the change on the released routed top, under `build/masvingo_fft_eco1/` |
| `make eco-views`, `make release-eco-views` | the ECO's abstract and timing views, and their copy over the committed ones |
| `make eco-delta` | the cells that synthesis of the patched unit puts behind the new decode, which bound the ECO's cells |
| `make eco-handoff` | the release 1.1 hand-off under `build/views_masvingo_fft_eco1/` |
| `make eco-slvt-share`, `eco-scan-shift`, `eco-xprop`, `eco-flat-timing`, `eco-clock-report`, `eco-rule-report`, `eco-floorplan-final`, `eco-readback` | the project's checks on the ECO's layout and views |
| `make signoff` | every level to GDS and the ECO on the released top, the whole sign-off of the engine, the top and the ECO, and every project check above on both top layouts; fails if any step failed |

`build/` may be a link to a cache folder. Stages are redone when the
content of their inputs or the thread count changes. The layout runs on 8
threads (`THREADS`), the count that the release views were written with.
No run has shown that another count gives the same layout, and if it does
not, the rebuilt check fails.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `eco/` | ECO 1: its RTL and testbench patches, the stage that makes it on the released layout, and its picture script |
| `model/` | the bit-exact reference model, the schedule model and the exchange models |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | one layout script per stage, the manufacturability rules and the project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `tests/` | unit tests, test cases and the tests of the project's own checks |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `doc/` | the specification, interface, exchange models, design review and integration notes |
| `views/` | the top's release LEF and Liberty, which the sign-off compares with a rebuild |
