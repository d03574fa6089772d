Releases
========

Releases 1.5 and 1.6 are on offer. Release 1.5 is the 1.0 GHz product and
release 1.6 speed grade 1100, with ``clk_core`` at 1.1 GHz. Both carry the
same RTL: the released sources with the changes of ECO 1, ECO 2 and ECO 3,
so that a write clears the drop counters, a grid reset reaches the
``clk_core`` logic only at a clock edge and opens the lap gate only for a
lap that it cut, and the grid input FIFO keeps its words through a grid
reset (:doc:`interface`, Grid port and Resets). Both keep the abstract
``views/masvingo_fft.lef`` of every earlier release byte for byte, so a
node that placed any earlier release takes either without a change of its
floorplan. Releases 1.0 to 1.4 are withdrawn (see Withdrawn releases).

Release 1.5
-----------

Release 1.5 is the 1.0 GHz product, laid out with spare cells in both
levels so that a later fix can be made in the metal layers alone. Its
engine is release 1.3's, whose RTL no ECO changes, and it rebuilds to the
same layout. Its top is placed and routed anew from the patched RTL at
1.0 GHz on the outline and pins of every earlier release. Its design is
that of commit c933957.

``make SPARES=1`` picks its design files (``designs/fft_engine_spare.json``
and ``designs/masvingo_fft_spare.json``), sign-off configurations
(``signoff/fft_engine_spare.toml`` and ``signoff/masvingo_fft_spare.toml``)
and build folders. Its top reads ``rtl/`` with ``eco/eco1/rtl.patch``,
``eco/eco2/rtl.patch`` and ``eco/eco3/rtl.patch`` applied in a copy under
``build/masvingo_fft_spare/src/``, and its bench ``tb/`` with the three
bench patches.

=========================================  =========================================
item                                       where
=========================================  =========================================
abstract                                   ``views/masvingo_fft.lef``, unchanged
timing views of ``func`` and ``shift`` at  ``views/masvingo_fft_spare_MODE_CORNER.lib``
SS, TT and FF
merged GDS, netlists of both levels, SPEF  ``build/masvingo_fft_spare/handoff/`` after
of each level and corner, SDC of each      ``make SPARES=1 views``
mode, the engine's abstract and timing
views, rule report of both levels
spare stage and spare report               ``flow/spares.tcl``, ``flow/spares/``,
                                           ``flow/spare_report.py``
=========================================  =========================================

=======================  ============================
level                    verdict
=======================  ============================
``fft_engine_spare``     SIGNOFF PASS, 29 checks
``masvingo_fft_spare``   SIGNOFF PASS, 31 checks
=======================  ============================

The top's rows in ``runs/signoff.csv`` were written by a run with
``--record``, and the whole run then passed the record check against
them. The project's own checks passed on both levels' layouts (*Releases
1.5 and 1.6* in ``runs/``). These runs come from the committed scripts in
a working build folder, not from one ``make signoff`` from a clean
checkout.

========================================  ==========================================
figure of release 1.5                     result
========================================  ==========================================
spare groups and cells                    engine 13 groups, 195 cells; top 43
                                          groups (12 weighted), 837 cells
reach, worst                              logic 27.94 um engine and 28.40 um top;
                                          flip-flops 26.84 um (``clk_core``,
                                          engine), 27.00 um (``clk_core``, top),
                                          26.95 um (``clk_grid``)
ECO 1 capacity within 60 um               85 cells on 85 of 210 free spares
utilization against the reference,        engine +0.22 points, top -0.06 points
placed
setup slack, SS                           engine +57.1 ps, top +47.5 ps
hold slack                                engine +5.2 ps, top +7.6 ps
flat timing, setup at SS and hold at FF   +46.7 ps, +5.1 ps
insertion delay and skew, clk_core        310.1 to 372.9 ps, 62.8 ps
static IR drop                            engine 0.69%, top 1.66% (VDD) and 1.51%
                                          (VSS)
power, sustained workload, TT             258.3 mW (engine alone 50.7 mW)
SLVT share                                engine 12.9%, top own 4.0%, whole 7.8%
dimension time                            1,609 cycles mean, 1,685 worst, with a
                                          router that grants 15 credits per VC and
                                          returns each 10 cycles after its flit
cells synthesized                         11,132 per engine, 48,131 at the top
bench coverage, patched copy              99.86% of lines, 99.31% of branches
mutants caught, sign-off's draw           engine 29 of 30 and 18 of 20 in control
                                          logic; top 30 of 30 and 17 of 20
========================================  ==========================================

Open in release 1.5: nothing in ``signoff/pending``. The design rule draws
are sampled, as the README's weaknesses say.

Release 1.6
-----------

Release 1.6 is speed grade 1100 of the block, with ``clk_core`` at 1.1 GHz
(909 ps). Its engine is release 1.2's, laid out from the released engine
RTL at 909 ps, and it rebuilds to the same layout. Its top is placed and
routed anew at 909 ps from the same patched RTL as release 1.5's, on the
same outline and pins. It has no spare cells. Its design is that of commit
c933957.

``make GRADE=1100`` picks its design files (``designs/fft_engine_1100.json``
and ``designs/masvingo_fft_1100.json``), sign-off configurations
(``signoff/fft_engine_1100.toml`` and ``signoff/masvingo_fft_1100.toml``)
and build folders. Its bench runs at ``+period_ns=0.909``. The constraints
take the period as their one input, so the grade has no constraint file of
its own.

=========================================  =========================================
item                                       where
=========================================  =========================================
abstract                                   ``views/masvingo_fft.lef``, unchanged
timing views of ``func`` and ``shift`` at  ``views/masvingo_fft_1100_MODE_CORNER.lib``
SS, TT and FF
merged GDS, netlists of both levels, SPEF  ``build/masvingo_fft_1100/handoff/`` after
of each level and corner, SDC of each      ``make GRADE=1100 views``
mode at 909 ps, the engine's abstract and
timing views, rule report of both levels
=========================================  =========================================

=======================  ============================
level                    verdict
=======================  ============================
``fft_engine_1100``      SIGNOFF PASS, 29 checks
``masvingo_fft_1100``    SIGNOFF PASS, 31 checks
=======================  ============================

The top's rows in ``runs/signoff.csv`` were written and then checked as
for release 1.5, in the same working build folder.

========================================  ==========================================
figure of release 1.6                     result
========================================  ==========================================
setup slack, SS                           engine +43.2 ps, top +49.3 ps
hold slack                                engine +6.6 ps, top +7.0 ps
flat timing, setup at SS and hold at FF   +43.2 ps, +6.6 ps
insertion delay and skew, clk_core        313.8 to 362.8 ps, 49.1 ps
static IR drop                            engine 0.76%, top 1.82% (VDD) and 1.71%
                                          (VSS)
power, sustained workload, TT             283.2 mW (engine alone 55.7 mW)
SLVT share                                engine 11.3%, top own 6.7%, whole 8.7%
dimension time                            1,609 cycles mean, 1,685 worst, in
                                          ``clk_core`` cycles
cells synthesized                         11,492 per engine, 50,954 at the top
bench coverage, patched copy              99.86% of lines, 99.31% of branches
mutants caught, sign-off's draw           engine 29 of 30 and 18 of 20 in control
                                          logic; top 30 of 30 and 16 of 20
========================================  ==========================================

Open in release 1.6: nothing in ``signoff/pending``.

Withdrawn releases
------------------

Releases 1.0 to 1.4 are withdrawn. Releases 1.0 to 1.3 keep two faults of
the grid reset: it opens the lap gate for a lap that must still wait, so
the next transform can be lost, and its ``clk_core`` copy, which clears at
once, gates the transmit arbiter and the staging records at any phase of
the clock. Release 1.4 mends both, but a grid reset in the two or three
cycles in which its ``clk_core`` side still reads the grid input FIFO can
send a grid fragment with a payload flit of zeros, which lands and turns
the transform's results wrong. Take release 1.5 in place of releases 1.0,
1.1, 1.3 and 1.4, and release 1.6 in place of release 1.2. Each takes the
same abstract, so only the timing views change.

========  ==========================================  ===============  ============
release   what it was                                 design           take instead
========  ==========================================  ===============  ============
1.0       the first release at 1.0 GHz                commit 8823151   1.5
1.1       ECO 1 on release 1.0: a write clears the    commit 58ad0e8   1.5
          drop counters
1.2       speed grade 1100                            commit e71ddd3   1.6
1.3       release 1.1 laid out with spare cells       commit 44c280c   1.5
1.4       ECO 2 on release 1.3 in the metal layers    commit b18f61c   1.5
========  ==========================================  ===============  ============

Their views have left ``views/``. Their scripts, the ECO stages of
``eco/eco1/`` and ``eco/eco2/`` and their sign-off configurations build
them at commit 77ae74d, and their run records stay in ``runs/``.

Building the releases
---------------------

Each release is rebuilt from this repository by ``make`` with its
variable, ``SPARES=1`` for release 1.5 or ``GRADE=1100`` for release 1.6.
The targets below write its layouts, views and checks under ``build/``.
Without either variable, make lays out the released RTL without spares as
release 1.0 was placed, the reference whose outline both releases keep and
against which release 1.5's spare cells are judged; that build is no
release.

================================================  ============================================================
target                                            result
================================================  ============================================================
``make``                                          the top views of both releases
``make synth-engine``, ``make synth-top``         netlists under ``build/LEVEL/1_synth.v``
``make final-engine``, ``make final-top``         routed layouts and GDS, one checkpoint a stage
``make top-views``                                the release's timing views and abstract under
                                                  ``build/LEVEL/views/``
``make release-views``                            copies the built timing views over the committed ones in
                                                  ``views/``
``make readback``                                 reads the committed views into an empty node, routes across
                                                  it on M7 and over one partition on M6, times setup and hold
                                                  at a link pin each way, then fails on its broken copies
``make views``                                    the hand-off: GDS, LEF, Liberty, netlist, SPEF, SDC, rule
                                                  report
``make bench``                                    the top-level testbench of the released sources, every run
``make grade-source``                             the release's patched copy of the sources
``make model``                                    the reference model's tests and the exchange models (Murphi,
                                                  outside CI)
``make scan-shift``                               scan shift simulation of both routed levels
``make xprop``, ``make xprop-source``             four-state simulation of the routed netlists or of the
                                                  patched RTL: no control output unknown after reset
``make reset-reach``                              each asynchronously asserted reset reaches only logic that
                                                  it resets or memories that it holds as listed, on the
                                                  patched RTL, then the check's self-test
``make flat-timing``                              flat timing of both levels at the slow and fast corner
``make slvt-share``                               the SLVT share of both levels' final netlists
``make rule-report``                              the rule report of both routed levels
``make floorplan-final``                          the floorplan and scan check of both routed levels
``make clock-report``                             the clock reports through the hierarchy
``make spare-report``, ``make spares-placed`      ` release 1.5's spare report, and its floorplan, scan and
                                                  utilization check of both placed levels
``make signoff``                                  both releases to GDS, the whole sign-off of both levels of
                                                  each and every project check above, side by side with their
                                                  output in ``build/signoff_spare.log`` and
                                                  ``build/signoff_1100.log``; fails if any step failed
``make route-picture``, ``make spare-picture      `` the pictures of the routed top for the run records
================================================  ============================================================
