# Masvingo-FFT

Masvingo-FFT is the pencil-decomposed 3D FFT block of a molecular dynamics
node ASIC, built on ASAP7 for 1.0 GHz. It takes the node's share of the
charge grid (2,048 complex points) from the compute tiles, exchanges it with
the other nodes as 64-point pencils over a 128-bit credit-based link with
four virtual channels, and runs forward or inverse 64-point transforms along
x, y and z in four hardened engine partitions (`fft_engine`, placed four
times) under a top (`masvingo_fft`) with 28 SRAM macros in all.

<img src="runs/masvingo_fft_route.png" alt="Routed top" width="480">

The specification, the interface and the integration notes are in `doc/`
(reStructuredText, start at `doc/index.rst`). The run records are in
`runs/`, and `runs/runs.rst` holds the table of runs.

## Status

**The design is not signed off.** The figures below come from commit
a4702cb (RTL) with the testbench of 660db03, laid out and signed off by the flow of adc1c99 and the whole sign-off runs named in the table.

* `fft_engine`: **SIGNOFF PASS** (whole run on the final RTL, recorded in
  `runs/fft_engine_route_3.rst`).
* `masvingo_fft`: **SIGNOFF FAIL**: 27 checks pass, including levels (the engine's
  PASS), bench, gate-level simulation, coverage, mutants, equivalence,
  timing, clocks, electrical, IR drop, power and LVS. DRC fails on 26 V7
  enclosure markers, and the cell count is open (both below). Recorded in
  `runs/masvingo_fft_route_2.rst`.

The exchange was redesigned in this revision after a second review of the
plan found two deadlocks and a workload that could not show them
(`runs/exchange_deadlock.rst`, and R11 to R27 in the design review):
every pencil now has a rotating home pair, each slot a landing record for
two passes, and the link four VCs. The change added about 14,000 cells to
the top's own logic, which now exceeds sign-off's size limit (see below).

Open items, each in `signoff/pending` with its figure:

* **Top DRC**: 26 markers of rule V7.M7.EN.1 in the 157 windows that the
  deck sampled. The power grid trims each single-track M7 strap at the far
  edge of its last M8 stripe, and the last row of the via array then lies 4
  nm from the strap's end against 11 nm. A via array shorter than the
  stripe, or straps run to the core's edge, should mend it; it needs a new
  grid, a new layout and a whole run, which did not fit in this revision.
* **Top size**: 49,886 cells in the top's own logic (buffers and ties
  aside) against sign-off's 45,000, which is 1.5 times the plan's 30,000.
  The exchange change added about 14,000 cells. A synthesis study on a
  scratch copy found no set of changes that keeps every documented figure
  and gets under 44,000. The best, 44,105 cells, takes the grid FIFOs to 4
  entries (against the 8 that the specification gives), one shared source
  pick for the four landing buffers, and arrival masks kept per home pair.
* **Top mutants**: the control-logic score is 14 of 20, exactly sign-off's
  70%. The six survivors need better tests.
* **Thin hold margins**: +5.9 ps inside the engines (flat timing too) and
  +8.8 ps at the top.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated.
Sign-off figures come from the `signoff` command, the rest from the
project's own scripts. Figures that rest on the SRAM's typical-only timing
view are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clk_core, setup | 1.0 GHz, 30 ps uncertainty | engine +62.2 ps, top +56.3 ps, flat +50.0 ps | whole runs (engine, top); `make flat-timing` |
| clk_grid, setup | 800 MHz, 37 ps uncertainty | included in the top's +56.3 ps | top whole run |
| hold, FF and SS | 10 ps uncertainty | engine +5.9 ps, top +8.8 ps, flat +5.9 ps | same runs |
| scan shift | 100 MHz | sign-off's shift mode passes at both levels; all 8 chains flush | whole runs; `make scan-shift` |
| insertion delay | at most 600 ps to every sink | 296 to 345 ps (clk_core, through the partitions), 117 to 120 ps (clk_grid) | flow's clock report, runs/masvingo_fft_route_2.rst |
| skew | at most 100 ps | 48.9 ps (clk_core through the partitions), engine 30.5 ps | same; runs/fft_engine_route_3.rst |
| port budgets | net 400 ps, grid 600 ps | sign-off's `sdc` and port skew checks pass | top whole run |
| SLVT share | at most 32% of cells | engine 11.4%, top 4.0% own, 7.2% with the engines | `make slvt-share` on the final netlists |
| partition outline | 53% utilization, 1.5:1 | 52.96%, 133.920 x 89.370 um (1.4985:1) | `flow/check_floorplan.py` |
| top outline | 3:2, plain channels at most 12 um | 333.720 x 222.480 um (1.500:1), 4.32 um channel | `flow/check_floorplan.py` |
| layers | M1-M6 in partitions, M7 at the top, M8-M9 power | routing checks pass at both levels | whole runs |
| static IR drop | 3%: 1% partition, 2% top | engine 0.77%; top 1.70% (VDD), 1.64% (VSS) | whole runs |
| dimension time | at most 1,700 cycles | 1,609 mean, 1,685 worst (1,536 and 1,681 by boundary); 1,536 with pencil maps alone | bench `test=workload`, `FIGURE dimension_cycles`; the schedule model gives 1,608 |
| credit return | at most 8 cycles without contention | met in every bench run (bench check) | bench |
| rule report | no low trunk, padding or reserved-track fault | 0 at both levels | `flow/rule_report.py` |
| DRC and LVS | no error beyond a stock block's | engine 0 DRC, **top 26 DRC** (V7.M7.EN.1); LVS clean at both levels | whole runs |

The bench has 12 runs, which pass from zeros, all ones and three random
starts, and at gate level. On the top it covers 99.9% of lines and 98.9% of
branches and catches 28 of 30 mutants (14 of 20 in control logic), and on
the engine 100% and 100%, 28 of 30 (18 of 20). A single transform takes
6,836 cycles from grid in to grid out, of which its last pass 1,912
(`FIGURE transform_cycles`, `FIGURE last_pass_cycles`). Power in the
sustained workload is 257.5 mW at TT for the top, and 50.6 mW for one
engine in its own run.

Cells: 11,132 synthesized per engine, 49,886 in the top's own logic, 94,402
in all levels together (sign-off's `all_levels_cells`).

## Building and testing

The test command is `.ci/run`. It needs the installed tools listed in
`tools/README.rst` and the sign-off command `signoff`, which the project
needs as a tool and does not contain. It runs, on each level, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants`; the engine's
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
| `make readback` | reads the committed views into an empty node, places, feeds, routes and times it, then its broken copies |
| `make views` | hand-off views under `build/views/`: GDS, LEF, Liberty, netlist, SPEF, SDC, rule report |
| `make bench` | the top-level testbench, every run |
| `make model` | the reference model's tests and the exchange models (Murphi, outside CI) |
| `make model-throughput` | the schedule model of the sustained workload |
| `make scan-shift` | scan shift simulation of both routed levels |
| `make flat-timing` | flat timing of both levels at the slow and fast corner |
| `make slvt-share` | the SLVT share of both levels' final netlists |
| `make signoff` | every level to GDS, the whole sign-off and the project's own scripts |

`build/` may be a link to a cache folder. Stages are redone when the
content of their inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM model |
| `model/` | the bit-exact reference model, the schedule model and the exchange models |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | one layout script per stage, the manufacturability rules and the project's checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `tests/` | unit tests, test cases and the tests of the project's own checks |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `doc/` | the specification, interface, exchange models, design review and integration notes |
| `views/` | the top's release LEF and Liberty, which the sign-off compares with a rebuild |
