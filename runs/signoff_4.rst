Sign-off of release 1.1 after the constraints took the period
=============================================================

The constraints now take the ``clk_core`` period as their input, the top's
sign-off settings were split so that each configuration includes only its
own limits, make gained the speed grade, and the testbench was corrected
for other periods (:doc:`constraints_period`, :doc:`bench_periods`).
``make signoff`` therefore ran again on commit 86e45fe, in a fresh clone
with an empty ``build/``, at the Makefile's pinned 8 layout threads. It
took 134 minutes on a machine shared with the speed grade's sign-off runs
and the bench sweeps, and ended with no failed step::

   SIGNOFF PASS fft_engine-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS masvingo_fft_eco1: 32 passed; not applicable: antenna, faults

Every record check passed against ``runs/signoff.csv`` (20, 21 and 21
figures), so no row was renewed, and the routed DEFs are those of
:doc:`signoff_3`, byte for byte. The project's own checks passed on both
top layouts: SLVT share, scan shift through every chain, the four-state
reset check, flat timing in both modes at SS and FF, the clock reports,
the rule reports (0 violations), the floorplan checks and the read-back.

The engine's mutant draw gave 28 of 30 and 18 of 20, one fewer than in
:doc:`signoff_3`: the proof that mutant 5 (the datapath clock gate held
open) changes no output did not finish in its time on the loaded machine
(see :doc:`mutants_engine`). The top's and the ECO's draws gave 30 of 30
and 15 of 20 as before.

The testbench changed once more after 86e45fe (dd43ff9), placing each
``clk_core`` edge at an exact multiple of half the period. At 1.0 ns it
prints what it printed before, and ``signoff run CONFIG --only
bench,gatesim,coverage,mutants`` passed on it for all three configurations
(``bp_engine``, ``bp_top``, ``bp_eco1``, see :doc:`bench_periods`).
