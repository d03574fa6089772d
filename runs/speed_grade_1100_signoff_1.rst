Speed grade 1100, first whole sign-off runs
===========================================

The layouts of :doc:`speed_grade_1100_place_1`, routed by the flow at 909
ps, were given to the whole sign-off of both grade configurations, to learn
what the grade's closure still has to do. The layouts are those of e9b6bf8.

The first runs, with the testbench of c9f5916, failed only where the
testbench failed: ``test=grid_reset_in,seed=8`` at 909 ps, and with it
``coverage``, ``mutants`` and ``gatesim``, which rerun the bench (see
:doc:`bench_periods`). With the corrected testbench of 86e45fe every check
passed at both levels but ``record``, and at the top ``levels``, which
reads the engine's verdict::

   SIGNOFF FAIL fft_engine_1100-7_final (not signed off): 28 passed; failed: record
   SIGNOFF FAIL masvingo_fft_1100 (not signed off): 28 passed; failed: levels, record
           error run: runs/signoff.csv has no row for masvingo_fft_1100: run once with --record, and commit it
           fail fft_engine: build/signoff/fft_engine_1100-7_final/report.json says FAIL

The testbench changed once more after those runs (002b586), to place
every ``clk_core`` edge at an exact multiple of half the period, so that
909 ps is simulated as 909 ps and not 910 ps. ``signoff run CONFIG --only
bench,gatesim,coverage,mutants``, with ``--out build/signoff/g_bench_engine``
and ``g_bench_top``, passed again on both grade configurations with it.

The grade is not released, so its figures are not recorded yet: that
happens once its closure and testbench are frozen. The two ``record``
items and the top's ``levels`` stand in ``signoff/pending`` until then.

===============================  ================  ================  ================  ================
figure                           engine, 1,000 ps  engine, 909 ps    top, 1,000 ps     top, 909 ps
===============================  ================  ================  ================  ================
setup slack, slow corner         +62.2 ps          +43.2 ps          +69.8 ps          +49.4 ps
hold slack, worst corner         +5.9 ps           +6.6 ps           +8.4 ps           +5.2 ps
static IR drop                   0.77%             0.76%             1.65%             1.81%
power (sustained workload, TT)   50.6 mW           55.7 mW           257.5 mW          283.1 mW
clock skew at the registers      15.1 ps           11.4 ps           20.2 ps           16.2 ps
synthesized cells                11,132            11,492            49,952            50,068
mutants, all and control         28/30, 18/20      28/30, 18/20      30/30, 15/20      30/30, 15/20
line and branch coverage         100%, 100%        100%, 100%        99.9%, 98.9%      99.9%, 99.3%
===============================  ================  ================  ================  ================

The 1,000 ps columns are release 1.1's sign-off in the ``make signoff``
of 86e45fe from a clean checkout, which passed at both levels. The grade's
figures of setup, hold, IR drop, power and skew come from its whole runs
on the testbench of 86e45fe, and its mutant and coverage figures from the
runs on that of 002b586. The grade's mutant draws hold the same survivors
as the release's, which :doc:`mutants_engine` and :doc:`mutants_top`
answer. The
grade's power grows with the clock, about 10% at both levels, and the IR
drop stays within the specification's split (1% and 2%) with each SRAM at
4.4 mW. Its worst paths are those of the flow's final stage: the header
arithmetic and the FIFO words at the top, the butterfly in the engine.

The project's flat timing of the grade (``make GRADE=1100 flat-timing``),
from these runs' netlists and parasitics, passes in both modes at both
corners: functional setup +43.2 ps at SS, hold +5.2 ps at FF, with each
engine copy on its own parasitics. The grade's other own checks (scan
shift, four-state simulation, rule report, floorplan check on the routed
layouts, read-back) and its views were not run.
