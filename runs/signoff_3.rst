Sign-off of release 1.1 with the grown testbench
================================================

The testbench gained tests for surviving mutants at both levels
(:doc:`mutants_engine`, :doc:`mutants_top`), and the ECO's bench patch was
rebased on it. The RTL, the layout scripts, the ECO stage and the sign-off
configurations did not change. Because the bench is part of each level's
sign-off, ``make signoff`` ran again on commit 8791f77, in a fresh clone
with an empty ``build/``, at the Makefile's pinned 8 layout threads. It
rebuilt both release levels and the ECO, wrote the views, and ran the whole
sign-off and the project's own checks on ``fft_engine``, ``masvingo_fft``
and ``masvingo_fft_eco1``. It took 118 minutes on a machine shared with
design rule draws and a CI run, and ended with no failed step::

   SIGNOFF PASS fft_engine-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS masvingo_fft_eco1: 32 passed; not applicable: antenna, faults

The routed DEFs of ``fft_engine``, ``masvingo_fft`` and the ECO are the
same, byte for byte, as those of :doc:`signoff_2`, so the layout figures
are unchanged. Every level's record check passed against
``runs/signoff.csv`` (20, 21 and 21 figures), so no row was renewed.

Bench, gate level and mutants
-----------------------------

The bench lines of the three runs::

   PASS  bench        14 of 14 items passed        (fft_engine)
   PASS  gatesim      22 of 22 items passed
   PASS  bench        16 of 16 items passed        (masvingo_fft)
   PASS  gatesim      24 of 24 items passed
   PASS  gatesim      24 of 24 items passed        (masvingo_fft_eco1)
   PASS  mutants      2 of 2 items passed

=======================  ====================  ====================  =====================
figure                   ``fft_engine``        ``masvingo_fft``      ``masvingo_fft_eco1``
=======================  ====================  ====================  =====================
lines covered            100%                  99.86%                99.86%
branches covered         100%                  98.95%                99.30%
mutants, all             29 of 30              30 of 30              30 of 30
mutants, control         18 of 20              15 of 20              15 of 20
=======================  ====================  ====================  =====================

The mutant scores are those of the sign-off's own draw, as before the new
tests, whose survivors were already argued. The new tests catch survivors
of the review draws with seeds 2 and 3.

Project checks
--------------

On the released top::

   slvt_share: masvingo_fft   own     71907 cells, SLVT   4045 (  5.6%)
   slvt_share: masvingo_fft   whole  126147 cells, SLVT  10221 (  8.1%)
   scan: 8 passed, 0 failed
   scan: 3 passed, 0 failed           (self-test on broken copies)
   xprop: 2758 output samples checked, 0 unknown
   flat_timing: func SS, worst setup slack 61.4 ps, TNS 0.0 ps
   flat_timing: func FF, worst hold slack 5.9 ps, TNS 0.0 ps
   clock_report: skew 49.4 ps, limit 100.0 ps; insertion limit 600.0 ps
   rule_report: PASS 0 violations          (both levels)
   check_floorplan: PASS 18 passed, 0 missed   (fft_engine)
   check_floorplan: PASS 16 passed, 0 missed   (masvingo_fft)

On the ECO's layout::

   slvt_share: masvingo_fft   own     71992 cells, SLVT   4045 (  5.6%)
   scan: 8 passed, 0 failed
   xprop: 2758 output samples checked, 0 unknown
   flat_timing: shift FF, worst hold slack 5.9 ps, TNS 0.0 ps
   clock_report: 3010 boundary registers -23.8 to -5.6 ps from it, window -34 to +0 ps
   rule_report: PASS 0 violations
   check_floorplan: PASS 16 passed, 0 missed
   readback: net_in_valid hold at fast, node side 63.0 ps, slack 107.9 ps, 45.0 ps left at the 0 ps budget
   read-back tests: 8 passed, 0 failed

``make views`` and ``make eco-handoff`` wrote both hand-offs.

Figures
-------

========================================  ====================  ====================
figure                                    ``masvingo_fft``      ``masvingo_fft_eco1``
========================================  ====================  ====================
setup slack, SS                           +69.8 ps              +69.8 ps
hold slack, FF                            +8.4 ps               +8.4 ps
IR drop, worst net                        1.65%                 1.65%
power, sustained workload, TT             257.5 mW              257.5 mW
cells placed at the top, fill aside       71,907                71,992
cells added, moved, removed, resized                            85, 0, 0, 0
nets rerouted                                                   176
========================================  ====================  ====================

The engine gives +62.2 ps, +5.9 ps, 0.77% and 50.6 mW, as in
:doc:`signoff_1`.

Not checked
-----------

The deck ran on 157 of the top's 782 windows in each top run and on 36 of
the engine's 126, the sign-off's own draws. The ECO's change has its own
coverage in :doc:`masvingo_fft_eco1`. Figures that rest on the staging
SRAM's typical-only timing view, and the top's timing through the engine's
Liberty views, are estimates.
