Sign-off of releases 1.1 and 1.2 from a clean checkout
=======================================================

``make signoff`` now builds and signs off every release: release 1.0's
engine and top, ECO 1 on them (release 1.1), and speed grade 1100 at both
levels (release 1.2). It ran on commit e71ddd3, in a fresh clone with an
empty ``build/``, at the Makefile's pinned 8 layout threads. After the
release's engine floorplan, which the grade keeps, the release with ECO 1
and the grade ran side by side, each giving the sign-off command 7 cores.
Design rule draws of the grade's layout in the working tree (``-j 2``)
and a CI dry run shared the machine for part of the time. The whole target
took 144 minutes and ended with no failed step::

   SIGNOFF PASS fft_engine-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS masvingo_fft_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fft_engine_1100-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft_1100: 31 passed; not applicable: frozen, antenna, faults

Every record check passed against ``runs/signoff.csv`` (20, 21 and 21
figures for the release, 20 and 21 for the grade, whose rows
:doc:`speed_grade_1100_closure` wrote), so no row was renewed. The routed
DEFs are byte for byte those of the working tree: ``524a6e7e...`` and
``59f81125...`` for release 1.0, ``601164bf...`` for ECO 1, and
``7d835dbf...`` and ``70abdbde...`` for the grade.

The project's own checks passed on all three top layouts in the same run:

=======================  ==================  ==================  ==================
check                    release 1.0         ECO 1 (1.1)         grade (1.2)
=======================  ==================  ==================  ==================
SLVT share               11.4%, 5.6%, 8.1%   11.4%, 5.6%, 8.1%   11.3%, 7.3%, 9.0%
scan shift               8 of 8 chains       8 of 8 chains       8 of 8 chains
four-state reset check   RTL, 0 unknown      patched RTL, 0      routed netlists, 0
                                             unknown             unknown
flat timing (setup,      +61.4, +5.9 ps      +61.4, +5.9 ps      +43.2, +5.2 ps
hold)
clock reports            pass                pass                pass
rule report              0 violations        0 violations        0 violations
floorplan and scan       pass                pass                pass
read-back of the views   8 of 8              8 of 8              8 of 8
hand-off                 ``build/views/``    ``build/views_``    ``build/masvingo_``
                                             ``masvingo_fft_``   ``fft_1100/``
                                             ``eco1/``           ``handoff/``
=======================  ==================  ==================  ==================

Each self-test with a broken copy failed as it must (scan 3 of 3, the
four-state check's cut output on the grade, the read-back's 7 cases).

The engine's mutant draws gave 28 of 30 and 18 of 20 at both grades, with
mutant 5 (the datapath clock gate held open, power only) among the
survivors as in :doc:`signoff_4` (see :doc:`mutants_engine`). The tops'
draws, the ECO's included, gave 30 of 30 and 15 of 20.

The CI dry run from a clean clone with an empty ``HOME`` passed 18 of 18
steps at e71ddd3, in about 11 minutes, and again at 0f16807, where the
design rule window tests joined the flow checks, in 11 minutes.
