Sign-off of releases 1.0 to 1.3 from a clean checkout
=====================================================

``make signoff`` builds and signs off every release: release 1.0's engine
and top, ECO 1 on them (release 1.1), speed grade 1100 at both levels
(release 1.2), and release 1.3 with its spare cells at both levels. It ran
on commit 5d9c251, in a fresh clone with an empty ``build/``, at the
Makefile's pinned 8 layout threads. After the release's engine floorplan,
which the grade and release 1.3 keep, the release with ECO 1 and the grade
ran side by side, and release 1.3 started once the release's layouts
stood, each giving the sign-off command 5 cores. At most two top
sign-offs ran at a time: each waited for one of two lock files, since in
the first clean run of this target three tops side by side ran out of
memory and one was killed. Two design rule draws of release 1.3's top
(seeds 2 and 3, ``-j 2``) shared the machine from the 56th to the 154th
minute. The whole target took 168 minutes and ended with no failed step::

   make: release
   SIGNOFF PASS fft_engine-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS masvingo_fft_eco1: 32 passed; not applicable: antenna, faults
   make: 1100
   SIGNOFF PASS fft_engine_1100-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft_1100: 31 passed; not applicable: frozen, antenna, faults
   make: spare
   SIGNOFF PASS fft_engine_spare-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft_spare: 31 passed; not applicable: frozen, antenna, faults

Every record check passed against ``runs/signoff.csv``: 20, 21 and 21
figures for the release, 20 and 21 for the grade, and 20 and 21 for
release 1.3, whose rows :doc:`spare_cells_release_1_3` wrote. No row was
renewed. The routed DEFs of releases 1.0 to 1.2 are byte for byte those of
:doc:`signoff_5`: ``524a6e7e...`` and ``59f81125...`` for release 1.0,
``601164bf...`` for ECO 1, and ``7d835dbf...`` and ``70abdbde...`` for the
grade. Release 1.3's are ``80d95678...`` (engine) and ``6ffadb9f...``
(top). The working-tree build that wrote release 1.3's rows is no longer
on the machine, so its layouts are held to that build by the record
check's figures, not by the DEF hash; later clean runs compare with the
two hashes above.

The project's own checks passed on all four top layouts in the same run:

========================  ====================  ====================  ====================  ======================
check                     release 1.0           ECO 1 (1.1)           grade (1.2)           spares (1.3)
========================  ====================  ====================  ====================  ======================
SLVT share (engine, top   11.4%, 5.6%, 8.1%     11.4%, 5.6%, 8.1%     11.3%, 7.3%, 9.0%     12.9%, 4.9%, 8.3%
own, whole)
scan shift                8 of 8 chains         8 of 8 chains         8 of 8 chains         8 of 8 chains, 26 and
                                                                                            80 free spare flip-
                                                                                            flops outside
four-state reset check    RTL, 0 unknown        patched RTL, 0        routed netlists, 0    routed netlists, 0
                                                unknown               unknown               unknown
flat timing, setup at SS  +61.4, +5.9 ps        +61.4, +5.9 ps        +43.2, +5.2 ps        +57.1, +5.1 ps
and hold at FF
clock skew (clk_core,     49.4, 3.6, 30.5 ps    49.4, 3.6, 30.5 ps    48.0, 6.6, 27.7 ps    60.0, 9.8, 42.3 ps
clk_grid, engine)
rule report               0 violations          0 violations          0 violations          0 violations
floorplan and scan        pass                  pass                  pass                  pass, placed and
                                                                                            routed
read-back of the views    8 of 8                8 of 8                8 of 8                8 of 8
hand-off                  written               written               written               written
========================  ====================  ====================  ====================  ======================

The hand-offs stand in ``build/views/``, ``build/views_masvingo_fft_eco1/``,
``build/masvingo_fft_1100/handoff/`` and ``build/masvingo_fft_spare/handoff/``.

Release 1.3's own checks beyond those: the spare report passed on both
routed levels (engine 13 groups, 195 cells; top 40 groups, 776 cells;
worst reach of logic 27.94 and 28.78 um, of flip-flops 26.84, 27.00 and
24.73 um; ECO 1's 85 cells mapped onto 85 of the 162 free spare gates
within 60 um of the drop counters), and its self-test failed each broken
copy for its reason. The utilization with the spares rose by +0.22 and
+0.02 points placed and +0.25 and +0.31 points routed over release 1.1,
and the engine abstract equalled the release's. Flat timing of release
1.3 gave setup +57.1 ps at SS (``u_engine_nw`` butterfly) and hold +5.1
ps at FF (a scan stitch in ``u_engine_sw``'s butterfly), in both modes.

Each self-test with a broken copy failed as it must: the scan shift's 3
of 3 on the layouts of releases 1.0, 1.2 and 1.3, with release 1.3's
used spare as a fourth; the four-state check's cut output on the grade's
and release 1.3's routed netlists; the read-back's 7 cases on all four
tops.

The engine's mutant draws gave 29 of 30 and 18 of 20 for the release and
the grade, where mutant 5 (the datapath clock gate held open, power only)
was set aside by rule, and 28 of 30 and 18 of 20 for release 1.3, where
its proof did not finish and it counted as a survivor (see
:doc:`mutants_engine`). The tops' draws, the ECO's and release 1.3's
included, gave 30 of 30 and 15 of 20.

Release 1.3's top design rule draws, seeds 2 to 5, ran from this run's
build folder; :doc:`spare_cells_release_1_3` gives their windows.

The CI dry run from a clean clone of commit 5d9c251, with an empty ``HOME``,
passed 27 of 27 steps in 16
minutes, release 1.3's bench, spare stage, equivalence, early sign-off,
floorplan check and spare report among them. It ran after this target,
alongside two of the design rule draws.
