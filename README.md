# Masvingo-FFT

Masvingo-FFT is the pencil-decomposed 3D FFT block of a molecular dynamics
node ASIC, built on ASAP7 for 1.0 GHz. It takes the node's share of the
charge grid (2,048 complex points) from the compute tiles, exchanges it with
the other nodes as 64-point pencils over a 128-bit credit-based link, and
runs forward or inverse 64-point transforms along x, y and z in four
hardened engine partitions (`fft_engine`, placed four times) under a top
(`masvingo_fft`) with 28 SRAM macros in all.

<img src="runs/masvingo_fft_route.png" alt="Routed top" width="480">

The specification, the interface and the integration notes are in `doc/`
(reStructuredText, start at `doc/index.rst`). The run records are in
`runs/`, and `runs/runs.rst` holds the table of runs.

## Status

**The design is not signed off.** Both levels reach GDS, and the last whole
sign-off runs pass most checks, but the items in `signoff/pending` are
open. The main ones:

* The engine's last whole run is older than the RTL, so the top's `levels`
  check cannot pass until the engine is run again on the final RTL.
* Sign-off's equivalence and RTL checks at the top compare the engines'
  scan inputs, which the RTL ties low and stitching joins to the chains.
* The top's static IR drop read 18.4% in its whole run, because the drop
  analysis loaded each engine's current at the middle of its narrow M6
  ports. With an engine abstract whose ports are cut at the strap pitch and
  bumps on a 25 um grid, sign-off's drop check, run alone, gives 1.73%
  against the 2% share; no whole run has confirmed it yet.
* The rule report finds 3 clock trunk segments below M5 in the routed
  engine, at two clock buffers under an M5 strap pair.
* The final netlists are not yet held to the SLVT limit by a script (the
  placement stage is).

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated.
Sign-off figures come from the `signoff` command, the rest from the
project's own scripts. Figures that rest on the SRAM's typical-only timing
view are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clk_core, setup | 1.0 GHz, 30 ps uncertainty | engine +49.7 ps, top +35.3 ps | whole runs at df97bc6 (engine) and 33a3544 (top) |
| clk_grid, setup | 800 MHz, 37 ps uncertainty | included in the top's +35.3 ps | whole run at 33a3544 |
| hold, FF and SS | 10 ps uncertainty | engine +6.1 ps, top +7.8 ps (FF) | same runs |
| scan shift | 100 MHz | setup +38.4 ps, hold +7.8 ps (shift mode); every chain flushes | whole run at 33a3544; `make scan-shift` |
| insertion delay | at most 600 ps to every sink | 293 to 337 ps (clk_core, through the partitions), 130 to 134 ps (clk_grid) | `flow/clock_report_top.tcl`, run masvingo_fft_route_1 |
| skew | at most 100 ps | 44.1 ps (clk_core through the partitions), engine 30.0 ps | same; fft_engine_route_2 |
| port budgets | net 400 ps, grid 600 ps | constraints pass sign-off's `sdc` check | whole run at 33a3544 |
| SLVT share | at most 32% of cells | top 4.5%, engine 9.6% | masvingo_fft_route_1; placement at cb07fee |
| partition outline | 53% utilization, 1.5:1 | 53.05%, 134.136 x 89.370 um (1.501:1) | `flow/check_floorplan.py` |
| top outline | 3:2, plain channels at most 12 um | 320.76 x 213.84 um (1.500:1), 4.32 um channel | `flow/check_floorplan.py` |
| layers | M1-M6 in partitions, M7 at the top, M8-M9 power | routing checks pass at both levels | whole runs |
| static IR drop | 3%: 1% partition, 2% top | engine 0.64%; top 1.73% (VDD), 1.78% (VSS) | engine whole run at df97bc6; top drop check alone on the layout of f0bf913 (whole run: 18.4%, see runs) |
| dimension time | at most 1,700 cycles | 1,536 cycles, every steady-state interval | bench workload, `FIGURE dimension_cycles` |
| credit return | at most 8 cycles without contention | met in every bench run (bench assertion) | bench |
| rule report | no low trunk, padding or reserved-track fault | top 0; engine **3 trunk segments** | `flow/rule_report.py` |
| DRC and LVS | no error beyond a stock block's | 0 DRC errors, LVS clean at both levels | whole runs |

The RTL is frozen at fd878ff (`runs/rtl_freeze.rst`). The bench passes all
11 runs, covers 99.8% of lines and 99.1% of branches, and catches 29 of 30
mutants at the top and 28 of 30 at the engine (CI at 8c92383).

Cells: 10,955 synthesized per engine, 34,031 at the top's own level, 77,831
in all levels together (sign-off's `all_levels_cells`).

## Building and testing

The test command is `.ci/run`. It needs the installed tools listed in
`tools/README.rst` and the sign-off command `signoff`, which the project
needs as a tool and does not contain. It runs, on each level, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants`; the engine's
flow through placement with its placement, macro and supply checks; the
equivalence of the engine's synthesized and placed netlists with the RTL;
the early sign-off of both levels; the floorplan and scan check; the rule,
floorplan and layout checks on their test cases; and a four-state check
that no control output is unknown after reset.

| command | result |
|---|---|
| `make synth-engine`, `make synth-top` | netlists under `build/LEVEL/1_synth.v` |
| `make final-engine`, `make final-top` | routed layouts and GDS, one checkpoint a stage |
| `make views` | hand-off views under `build/views/`: GDS, LEF, Liberty, netlist, SPEF, SDC, rule report |
| `make bench` | the top-level testbench, every run |
| `make model` | the reference model's tests and the exchange models (Murphi, outside CI) |
| `make scan-shift` | scan shift simulation of both routed levels |
| `make flat-timing` | flat timing of both levels at the slow and fast corner |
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
