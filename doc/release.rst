Releases
========

Release 1.4
-----------

Release 1.4 is release 1.3 changed in the metal layers of its top alone by
ECO 2, with eight of its spare cells. It mends two faults of the grid reset
that releases 1.0 to 1.3 keep:

* A grid reset opened the lap gate for whatever lap came next, so a lap
  that the tiles had started early left before the ``LAST`` pass that it
  must wait for, its fragments were dropped as duplicates, and the next
  transform was lost. A grid reset now opens the gate only for a lap that
  it cut (:doc:`interface`, Grid port).
* The ``clk_core`` copy of the grid reset clears at once and gated the
  transmit arbiter and the staging records, which a grid reset does not
  clear, at any phase of ``clk_core``. It now passes two ``clk_core``
  flip-flops first (:doc:`plan`, Clocks, resets and modes).

ECO 2's RTL is ``rtl/`` with ``eco/eco1/rtl.patch`` and
``eco/eco2/rtl.patch`` applied in a copy, and its bench ``tb/`` with both
ECOs' bench patches. ``make SPARES=1 eco`` makes the change on release
1.3's routed top with ``eco/eco2/eco.tcl`` and runs the flow's finishing
stage on it (*ECO 2 on release 1.3* in ``runs/``). The engine is release
1.3's.

=========================================  =========================================
item                                       where
=========================================  =========================================
abstract                                   ``views/masvingo_fft.lef``, unchanged
timing views of ``func`` and ``shift`` at  ``views/masvingo_fft_eco2_MODE_CORNER.lib``
SS, TT and FF
merged GDS, netlists of both levels, SPEF  ``build/views_masvingo_fft_eco2/`` after
of each level and corner, SDC of each      ``make SPARES=1 eco-handoff``
mode, rule report of the top
spares used                                ``build/masvingo_fft_eco2/spares_used.txt``
=========================================  =========================================

=======================  ============================
level                    verdict
=======================  ============================
``fft_engine_spare``     SIGNOFF PASS, 29 checks
``masvingo_fft_eco2``    SIGNOFF PASS, 32 checks
=======================  ============================

The ECO's rows in ``runs/signoff.csv`` were written by a run with
``--record`` of the checks that give them, and the whole run above then
passed the record check against them. The engine's run is release 1.3's
engine signed off again in the same build. These runs did not come from a
``make signoff`` from a clean checkout. The project's own checks passed on
the ECO's layout (*ECO 2 on release 1.3*, Results).

========================================  ==========================================
figure of release 1.4                     result
========================================  ==========================================
cells added, moved, removed, resized      0, 0, 0, 0 (the ECO's goals: 0)
nets rerouted                             135, 28 of them touched by the change
                                          (the ECO's goal: at most 150)
setup slack, SS                           engine +57.1 ps, top +72.9 ps
hold slack, FF                            engine +5.2 ps, top +6.9 ps
flat timing, setup at SS and hold at FF   +57.1 ps, +5.1 ps
insertion delay and skew, clk_core        305 to 365 ps, 60.0 ps
static IR drop                            engine 0.69%, top 1.65% (VDD) and 1.50%
                                          (VSS)
power, sustained workload, TT             258.4 mW
dimension time                            1,609 cycles mean, 1,685 worst, with a
                                          router that grants 15 credits per VC and
                                          returns each 10 cycles after its flit
reset reach                               every reset copy reaches only logic that
                                          it resets (releases 1.0 to 1.3: the grid
                                          reset's reaches 10 registers of
                                          ``u_net_tx`` and 8 of ``u_out_path``)
spare reach                               logic 28.78 um, ``clk_core`` flip-flops
                                          27.00 um, ``clk_grid`` 24.73 um (top)
abstract                                  equal to release 1.1's, byte for byte
========================================  ==========================================

Open in release 1.4: the design rule draw of the whole run checked 31 of
the 55 windows that the change touches, and the rest rest on the router's
own rule check. The rules of use for a grid reset stand as in release 1.3:
a reset that comes after a lap's pass has started can stall the exchange,
and the tiles must assert it only between beat 0 and beat 1023 of a lap
(:doc:`integration`, Grid port).

Release 1.3
-----------

Release 1.3 is the 1.0 GHz product laid out again with spare cells in both
levels, the base on which a later fix can be made in the metal layers
alone. Its function is release 1.1's: the released RTL with ECO 1's change
read as ordinary source, on the outline and pins of release 1.1, with the
same constraints and flow stages and a spare stage between placement and
the clock tree. Its design is that of commit 44c280c. One ``make
signoff`` from a clean checkout of commit 5d9c251, which changes only how
that target schedules the top sign-offs, signed it off beside releases
1.0, 1.1 and 1.2 (*Sign-off of releases 1.0 to 1.3 from a clean checkout*
in ``runs/``). Its spare stage and its figures against release
1.1 are recorded in *Spare cells of release 1.3*. ECO 2, which makes
release 1.4, is the first metal-only change made on it.

``make SPARES=1`` picks its design files (``designs/fft_engine_spare.json``
and ``designs/masvingo_fft_spare.json``), sign-off configurations
(``signoff/fft_engine_spare.toml`` and ``signoff/masvingo_fft_spare.toml``,
which include the specification's ``fft_engine`` and ``masvingo_fft``
limits) and build folders.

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

The counts are those of the clean run, in which the record check also
passed against the rows that the run with ``--record`` wrote (28 and 30
checks there, the record check not applying).

The project's own checks passed on release 1.3's layout in the same run,
the spare report and the placed floorplan and utilization check among
them.

========================================  ==========================================
figure of release 1.3                     result
========================================  ==========================================
spare groups and cells                    engine 13 groups, 195 cells; top 40
                                          groups (11 weighted), 776 cells
reach, worst                              logic 27.94 um engine and 28.78 um top;
                                          flip-flops 26.84 um (``clk_core``,
                                          engine), 27.00 um (``clk_core``, top),
                                          24.73 um (``clk_grid``)
ECO 1 capacity within 60 um               85 cells on 85 of 162 free spares
utilization rise, placed                  engine +0.22 points, top +0.02 points
setup slack, SS                           engine +57.1 ps, top +75.7 ps
hold slack, FF                            engine +5.2 ps, top +6.9 ps
flat timing, setup at SS and hold at FF   +57.1 ps, +5.1 ps
insertion delay and skew, clk_core        305 to 365 ps, 60.0 ps
static IR drop                            engine 0.69%, top 1.65% (VDD) and 1.50%
                                          (VSS)
power, sustained workload, TT             258.4 mW
abstract                                  equal to release 1.1's, byte for byte,
                                          at both levels
========================================  ==========================================

Open in release 1.3: nothing in ``signoff/pending``. The design rule draws
are sampled, as for the other releases (*Spare cells of release 1.3*,
Design rule draws). The speed grade has no spare cells in this release.
The weaknesses of release 1.1 hold for release 1.3 as well, and so do the
two faults of the grid reset that release 1.4 mends.

Release 1.2
-----------

Release 1.2 is speed grade 1100 of the block, with ``clk_core`` at 1.1 GHz
(909 ps). It is a new synthesis, placement and routing of release 1.1's
RTL, ECO 1's change read as ordinary source, on the outline and pins of
release 1.1. Its design is that of commit e71ddd3, and one ``make
signoff`` from a clean checkout of that commit signed it off beside
releases 1.0 and 1.1 (*Sign-off of releases 1.1 and 1.2 from a clean
checkout* in ``runs/``). Its closure is recorded in *Speed grade 1100,
closure*.

The grade's RTL is ``rtl/`` with ``eco/eco1/rtl.patch`` applied in a copy
under ``build/masvingo_fft_1100/src/``, and its testbench runs at
``+period_ns=0.909``. The constraints take the period as their one input,
so the grade has no constraint file of its own. ``make GRADE=1100`` picks
its design files (``designs/fft_engine_1100.json`` and
``designs/masvingo_fft_1100.json``), sign-off configurations
(``signoff/fft_engine_1100.toml`` and ``signoff/masvingo_fft_1100.toml``)
and build folders.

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

The project's own checks passed on the grade's layout in the same run:
scan shift through all 8 chains, the four-state reset check on the routed
netlists, flat timing at SS and FF in both modes, the clock reports
through the hierarchy, the SLVT share, the rule report and the floorplan
and scan check of both levels, the read-back of the grade's views and the
hand-off.

========================================  ==========================================
figure of release 1.2                     result
========================================  ==========================================
setup slack, SS                           engine +43.2 ps, top +49.4 ps, flat
                                          +43.2 ps
hold slack, FF                            engine +6.6 ps, top +5.2 ps, flat +5.2 ps
insertion delay and skew, clk_core        299.9 to 347.9 ps, 48.0 ps
static IR drop                            engine 0.76%, top 1.81% (VDD) and 1.65%
                                          (VSS)
power, sustained workload, TT             283.2 mW (engine alone 55.7 mW)
SLVT share                                engine 11.3%, top own 7.3%, whole 9.0%
dimension time                            1,609 cycles mean, 1,685 worst
cells synthesized                         11,492 per engine, 50,068 at the top
========================================  ==========================================

Open in release 1.2: nothing in ``signoff/pending``. Five design rule
draws at each level found no judged marker and covered 64 of the engine's
126 windows and 279 of the top's 782. The hold margins are the thinnest,
+6.6 ps in the engine and +5.2 ps at the top, both on scan stitches that
carry no hold buffer. The weaknesses of release 1.1 hold for release 1.2
as well.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0: a configuration
write now clears each of the four drop counters (:doc:`interface`, Register
map). Its design is that of commit 58ad0e8, the released RTL with the
patch in ``eco/eco1/`` and the ECO's stage on the released database. It
was first signed off at 58ad0e8, in the runs of *Sign-off of releases 1.0
and 1.1 from a clean checkout* in ``runs/``. The testbench then gained
tests for the surviving mutants of both levels, with the RTL, the layout
scripts and the ECO unchanged, and one ``make signoff`` from a clean
checkout of 8791f77 signed off all three configurations again. Its record
is *Sign-off of release 1.1 with the grown testbench*, and every figure
below comes from it. The ECO itself is recorded in *ECO 1 on the released
top*.

The RTL of release 1.0 stays as released. The testbench in ``tb/`` has
grown since, and the release's sign-off runs it on that RTL. The ECO's
changes to both are the patches in ``eco/eco1/``, which ``make`` applies
to a copy, and the ECO is made by ``eco/eco1/eco.tcl`` on the released
database. The engines are reused as built.

=========================================  =========================================
item                                       where
=========================================  =========================================
abstract                                   ``views/masvingo_fft.lef``, unchanged
timing views of ``func`` and ``shift`` at  ``views/masvingo_fft_eco1_MODE_CORNER.lib``
SS, TT and FF
merged GDS, netlists of both levels, SPEF  ``build/views_masvingo_fft_eco1/`` after
of each level and corner, SDC of each      ``make eco-handoff``
mode, rule report
RTL and testbench changes                  ``eco/eco1/rtl.patch``,
                                           ``eco/eco1/tb.patch``
ECO stage and sign-off configuration       ``eco/eco1/eco.tcl``,
                                           ``signoff/masvingo_fft_eco1.toml``
=========================================  =========================================

=======================  ============================
level                    verdict
=======================  ============================
``fft_engine``           SIGNOFF PASS, 29 checks
``masvingo_fft``         SIGNOFF PASS, 31 checks
``masvingo_fft_eco1``    SIGNOFF PASS, 32 checks
=======================  ============================

The project's own checks passed on both top layouts in the same run.

========================================  ==========================================
figure of release 1.1                     result
========================================  ==========================================
cells added, moved, removed, resized      85, 0, 0, 0 (goals at most 137, 0, 0, 0)
nets rerouted                             176 (goal at most 180)
abstract                                  equal to release 1.0's, byte for byte
setup and hold slack, top                 +69.8 ps and +8.4 ps, as in release 1.0
flat setup and hold                       +61.4 ps and +5.9 ps, as in release 1.0
static IR drop, top                       1.65% (VDD) and 1.52% (VSS), as in release
                                          1.0
dimension time                            1,609 cycles mean, 1,685 worst
bench coverage, patched copy              99.9% of lines, 99.3% of branches
mutants caught, sign-off's draw           30 of 30, 15 of 20 in control logic
========================================  ==========================================

Open in release 1.1: nothing in ``signoff/pending``. Eight design rule
draws on the ECO's layout checked 19 of the 20 windows that the change
touches, all clean, and the last rests on the router's own rule check
(*ECO 1 on the released top*, Design rule coverage of the change). The same-cycle clear
is driven at the ports on ``DROP_BAD`` alone, and the clear at 0xFFFF too,
as the README's weaknesses say. The weaknesses of release 1.0 below still hold,
but for the read-back, which now routes on one partition's reserved M6
tracks and checks hold, and for the mutants, whose survivors now all have
an argument (*Surviving mutants of the top* and *of the engine* in
``runs/``).

Release 1.0
-----------

Release 1.0 of ``masvingo_fft`` is the design of commit 8823151, built and
signed off by one ``make signoff`` from a clean checkout with an empty
``build/``. Every figure below comes from that run, whose record is
*Sign-off from a clean checkout* in ``runs/``. Later commits keep its RTL
and layout scripts, and ``make`` still rebuilds its database byte for byte,
as the sign-offs of release 1.1 showed. Its testbench has grown since.

Contents
~~~~~~~~

The release views are committed in ``views/``. The sign-off's rebuilt check
holds them to the layout, so a view that no longer matches a rebuilt layout
fails the sign-off. ``make views`` writes the rest of the hand-off from the
same layouts into ``build/views/``. :doc:`integration` describes each file
and how to place the block.

=========================================  =========================================
item                                       where
=========================================  =========================================
abstract                                   ``views/masvingo_fft.lef``
timing views of ``func`` and ``shift`` at  ``views/masvingo_fft_MODE_CORNER.lib``
SS, TT and FF
merged GDS, netlists of both levels, SPEF  ``build/views/`` after ``make views``
of each level and corner, SDC of each
mode, rule report of both levels
RTL, testbench, constraints, flow,         this repository at 8823151
models and the sign-off configuration
=========================================  =========================================

Sign-off
~~~~~~~~

==================  ============================  ============================
level               ``make signoff``              ``signoff run --release``
==================  ============================  ============================
``fft_engine``      SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
``masvingo_fft``    SIGNOFF PASS, 31 checks       SIGNOFF PASS, 31 checks
==================  ============================  ============================

The project's own checks passed in the same run: scan shift through all 8
chains, the four-state reset check, flat timing at SS and FF in both modes,
the clock reports through the hierarchy, the rule report and the floorplan
and scan check of both levels, and the SLVT share. The ``signoff/pending``
list is empty.

Main figures
~~~~~~~~~~~~

=================================  ===============================================
figure                             result
=================================  ===============================================
setup slack, SS                    engine +62.2 ps, top +69.8 ps, flat +61.4 ps
hold slack, FF                     engine +5.9 ps, top +8.4 ps, flat +5.9 ps
insertion delay, clk_core          296.9 to 346.3 ps through the partitions
skew, clk_core                     49.4 ps
static IR drop                     engine 0.77%, top 1.65%
power, sustained workload, TT      257.5 mW (229.9 mW in the engines and
                                   staging banks, as macros)
dimension time                     1,609 cycles mean, 1,685 worst
die                                333.720 x 222.480 um, engines 133.920 x
                                   89.370 um
cells                              49,886 at the top, 11,129 per engine, 94,402
                                   in all
=================================  ===============================================

Timing figures on paths through an SRAM rest on its typical-only view,
derated by 10%, and are estimates.

Open
~~~~

No sign-off item is open. The README lists the known weaknesses: the
design rule check draws a sample of the die's windows, the hold margins are
thin (+5.9 ps in the engines), five control mutants survive at the top
(four shown to change no port, one needing 8,192 passes), the bench checks
landing credits loosely, and the read-back of the views routes no node
signal on the partitions' reserved M6 tracks and checks no hold.

Building the releases
---------------------

Each release is rebuilt from this repository by ``make``. The targets below
write its layouts, views and checks under ``build/``.

============================================  ============================================================
target                                        result
============================================  ============================================================
``make synth-engine``, ``make synth-top``     netlists under ``build/LEVEL/1_synth.v``
``make final-engine``, ``make final-top``     routed layouts and GDS, one checkpoint a stage
``make top-views``                            the top's release views, LEF and Liberty at three corners in
                                              both modes, under ``build/masvingo_fft/views/``
``make release-views``                        copies the built release views over the committed ones in
                                              ``views/``
``make readback``                             reads the committed views into an empty node, routes across
                                              it on M7 and over one partition on M6, times setup and hold
                                              at a link pin each way, then fails on its broken copies
``make views``                                hand-off views under ``build/views/``: GDS, LEF, Liberty,
                                              netlist, SPEF, SDC, rule report
``make bench``                                the top-level testbench, every run
``make model``                                the reference model's tests and the exchange models (Murphi,
                                              outside CI)
``make model-throughput``                     the schedule model of the sustained workload
``make scan-shift``                           scan shift simulation of both routed levels
``make xprop``                                four-state simulation of the RTL: no control output unknown
                                              after reset
``make flat-timing``                          flat timing of both levels at the slow and fast corner
``make slvt-share``                           the SLVT share of both levels' final netlists
``make rule-report``                          the rule report of both routed levels
``make floorplan-final``                      the floorplan and scan check of both routed levels
``make clock-report``                         the clock reports through the hierarchy
``make eco``                                  ECO 1: the patched copy of the sources, its synthesis, and
                                              the change on the released routed top, under
                                              ``build/masvingo_fft_eco1/``
``make eco-views``                            the ECO's abstract and timing views
``make release-eco-views``                    copies them over the committed ones in ``views/``
``make eco-delta``                            the cells that synthesis of the patched unit puts behind the
                                              new decode, which bound the ECO's cells
``make eco-handoff``                          the release 1.1 hand-off under
                                              ``build/views_masvingo_fft_eco1/``
``make eco-CHECK``                            the project's check CHECK (``slvt-share``, ``scan-shift``,
                                              ``xprop``, ``flat-timing``, ``clock-report``,
                                              ``rule-report``, ``floorplan-final``, ``readback``) on the
                                              ECO's layout and views
``make signoff``                              every level of every release to GDS and the ECO on the
                                              released top, the whole sign-off of the engine, the top and
                                              the ECO of releases 1.0 and 1.1 and of both levels of release
                                              1.2, and every project check above on the three top layouts;
                                              the release with the ECO and the grade run side by side, with
                                              their output in ``build/signoff_release.log`` and
                                              ``build/signoff_1100.log``; fails if any step failed
``make route-picture``                        the picture of the routed top for the run records
============================================  ============================================================

Any of these targets builds release 1.2 instead, with ``GRADE=1100`` on
make's command line, under ``build/fft_engine_1100`` and
``build/masvingo_fft_1100``, from the same scripts. ``make GRADE=1100
signoff`` signs off release 1.2 alone. Its views are named
``masvingo_fft_1100_*``, its hand-off goes to
``build/masvingo_fft_1100/handoff/``, and its four-state check runs on the
routed netlists. ECO 1's targets belong to release 1.1 alone, since the
grade reads its change as source.
