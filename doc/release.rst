Releases
========

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0: a configuration
write now clears each of the four drop counters (:doc:`interface`, Register
map). It is the design of commit 58ad0e8. One ``make signoff`` from a clean
checkout of 93eb298, with an empty ``build/``, rebuilt release 1.0 first and
then made the ECO on its routed database, and the ECO's whole sign-off ran
again at 58ad0e8 on the same build, after its bench gained one test. Every
figure below comes from those runs, whose record is *Sign-off of releases
1.0 and 1.1 from a clean checkout* in ``runs/``. The ECO itself is recorded
in *ECO 1 on the released top*.

The RTL and the testbench of release 1.0 stay as released. The ECO's
changes to them are the patches in ``eco/eco1/``, which ``make`` applies to
a copy, and the ECO is made by ``eco/eco1/eco.tcl`` on the released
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
``masvingo_fft_eco1``    SIGNOFF PASS, 31 checks; with
                         ``--release``, 32 checks
=======================  ============================

The engine's and the top's verdicts come from the ``make signoff`` at
93eb298, the ECO's from its whole sign-off at 58ad0e8. In the ``make
signoff`` the ECO had failed only the record check, for want of a row of
its figures. The project's own checks passed on both top layouts there. The
ECO's run with the release bars (``signoff run --release``), on the same
build after its figures were recorded, passed too, the record among its 32
checks.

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
========================================  ==========================================

Open in release 1.1: nothing in ``signoff/pending``. The same-cycle clear
is driven at the ports on ``DROP_BAD`` alone, and the clear at 0xFFFF too,
as the README's weaknesses say. The weaknesses of release 1.0 below still hold,
but for the read-back, which now routes on one partition's reserved M6
tracks and checks hold.

Release 1.0
-----------

Release 1.0 of ``masvingo_fft`` is the design of commit 8823151, built and
signed off by one ``make signoff`` from a clean checkout with an empty
``build/``. Every figure below comes from that run, whose record is
*Sign-off from a clean checkout* in ``runs/``. Later commits keep its RTL,
testbench and layout scripts, and ``make`` still rebuilds its database byte
for byte, as the sign-off of release 1.1 showed.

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
