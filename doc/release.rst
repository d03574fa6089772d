Release 1.0
===========

Release 1.0 of ``masvingo_fft`` is the design of commit 8823151, built and
signed off by one ``make signoff`` from a clean checkout with an empty
``build/``. Every figure below comes from that run, whose record is
*Sign-off from a clean checkout* in ``runs/``. Commits after 8823151 change
only documents and run records.

Contents
--------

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
--------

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
------------

=================================  ===============================================
figure                             result
=================================  ===============================================
setup slack, SS                    engine +62.2 ps, top +69.8 ps, flat +61.4 ps
hold slack, FF                     engine +5.9 ps, top +8.4 ps, flat +5.9 ps
insertion delay, clk_core          296.9 to 346.3 ps through the partitions
skew, clk_core                     49.4 ps
static IR drop                     engine 0.77%, top 1.65%
power, sustained workload, TT      257.5 mW (229.9 mW in the 28 SRAMs)
dimension time                     1,609 cycles mean, 1,685 worst
die                                333.720 x 222.480 um, engines 133.920 x
                                   89.370 um
cells                              49,886 at the top, 11,129 per engine, 94,402
                                   in all
=================================  ===============================================

Timing figures on paths through an SRAM rest on its typical-only view,
derated by 10%, and are estimates.

Open
----

No sign-off item is open. The README lists the known weaknesses: the
design rule check draws a sample of the die's windows, the hold margins are
thin (+5.9 ps in the engines), five control mutants survive at the top
(four shown to change no port, one needing 8,192 passes), the bench checks
landing credits loosely, and the read-back of the views routes no node
signal on the partitions' reserved M6 tracks and checks no hold.
