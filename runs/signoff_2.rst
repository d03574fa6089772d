Sign-off of releases 1.0 and 1.1 from a clean checkout
======================================================

``make signoff`` ran on commit 93eb298 in a fresh clone with an empty
``build/``, at the Makefile's pinned 8 layout threads. It rebuilt release
1.0 (both levels to GDS and the top's views), made ECO 1 on the released
top's routed database, wrote the ECO's views, and ran the whole sign-off
and the project's own checks on ``fft_engine``, ``masvingo_fft`` and
``masvingo_fft_eco1`` in turn. It took 72 minutes::

   SIGNOFF PASS fft_engine-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF FAIL masvingo_fft_eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The routed DEFs of both release levels are the same, byte for byte, as
those of the release 1.0 sign-off (:doc:`signoff_1`), so its figures are
unchanged. The ECO's routed DEF is the same as that of the working build
that its record (:doc:`masvingo_fft_eco1`) describes.

The ECO's only miss was the record check, which wants a row of the
configuration's figures in ``runs/signoff.csv`` and had none, as for any
first run. The bench patch then gained the ``duplicate_count`` part
(58ad0e8, which changes nothing but ``eco/eco1/tb.patch``), so the ECO's
whole sign-off ran again on the same clean build at 58ad0e8, with
``--record``::

   PASS  frozen       6 of 6 items passed, 442 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masvingo_fft_eco1: 31 passed; not applicable: antenna, faults, record

``runs/signoff.csv`` holds the row that it wrote. The ECO's configuration
then ran with the release bars on the same build, at 964bf2c, which adds
only records and documents, with its own output folder::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS masvingo_fft_eco1: 32 passed; not applicable: antenna, faults

A second design rule draw on the ECO's layout (``--only drc --seed 2``, in
the working build, whose ECO DEF is the same byte for byte) found no
judged marker either, in another 157 windows.

Project checks
--------------

Each ran in the same ``make signoff``, on both top layouts. On the
released top::

   slvt_share: masvingo_fft   own     71907 cells, SLVT   4045 (  5.6%)
   scan: 8 passed, 0 failed
   scan: 3 passed, 0 failed           (self-test on broken copies)
   xprop: 2758 output samples checked, 0 unknown
   flat_timing: func SS, worst setup slack 61.4 ps, TNS 0.0 ps
   flat_timing: func FF, worst hold slack 5.9 ps, TNS 0.0 ps
   clock_report: skew 49.4 ps, limit 100.0 ps; insertion limit 600.0 ps
   rule_report: PASS 0 violations          (both levels)
   check_floorplan: PASS 18 passed, 0 missed   (fft_engine)
   check_floorplan: PASS 16 passed, 0 missed   (masvingo_fft)

On the ECO's layout, with its patched RTL for the four-state check and its
views for the read-back::

   slvt_share: masvingo_fft   own     71992 cells, SLVT   4045 (  5.6%)
   slvt_share: masvingo_fft   whole  126232 cells, SLVT  10221 (  8.1%)
   scan: 8 passed, 0 failed
   xprop: 2758 output samples checked, 0 unknown
   flat_timing: func SS, worst setup slack 61.4 ps, TNS 0.0 ps
   flat_timing: shift FF, worst hold slack 5.9 ps, TNS 0.0 ps
   clock_report: 3010 boundary registers -23.8 to -5.6 ps from it, window -34 to +0 ps
   clock_report: skew 49.4 ps, limit 100.0 ps; insertion limit 600.0 ps
   rule_report: PASS 0 violations
   check_floorplan: PASS 16 passed, 0 missed
   readback: net_in_valid hold at fast, node side 63.0 ps, slack 107.9 ps, 45.0 ps left at the 0 ps budget
   readback: grid_out_valid setup at slow, node side 14.3 ps, slack 760.4 ps, 174.6 ps left at the 600 ps budget
   read-back tests: 8 passed, 0 failed

``make views`` and ``make eco-handoff`` wrote both hand-offs.

Figures
-------

========================================  ====================  ====================
figure                                    ``masvingo_fft``      ``masvingo_fft_eco1``
========================================  ====================  ====================
setup slack, SS                           +69.8 ps              +69.8 ps
hold slack, FF                            +8.4 ps               +8.4 ps
flat setup (SS) and hold (FF)             +61.4 ps, +5.9 ps     +61.4 ps, +5.9 ps
IR drop, worst net                        1.65%                 1.65%
power, sustained workload, TT             257.5 mW              257.5 mW
cells placed at the top, fill aside       71,907                71,992
wire length                               538,431 um            539,455 um
DRC, judged markers                       0 (157 of 782         0 (157 of 782
                                          windows)              windows)
frozen: cells added, moved, removed,                            85, 0, 0, 0
resized
nets rerouted                                                   176
dimension time, sustained workload        1,609 mean, 1,685     1,609 mean, 1,685
                                          worst                 worst
========================================  ====================  ====================

The engine's figures are those of :doc:`signoff_1`.

Not checked
-----------

The deck ran on 157 of the top's 782 windows in each run, the same draw for
both top layouts, and one more draw on the ECO's.
Figures that rest on the staging SRAM's typical-only timing view, and the
top's timing through the engine's Liberty views, are estimates.
