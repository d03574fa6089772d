Constraints derived from the clock period
=========================================

The constraints of both levels used to state the ``clk_core`` period and
every share of it as numbers: the engine's boundary budgets of 500 ps, and
the top's bounds of 1,000 ps on the resets and on both crossings between
``clk_core`` and ``clk_grid``. For the speed grade they now take the
functional period as their one input and derive the rest from it (see the
specification, Speed grade 1100). This record shows that release 1.1 is
unchanged by it.

Constraints
-----------

``tests/constraints/run.sh`` reads each level's synthesized netlist with the
timer, with the engines as black boxes at the top, reads the constraints in
each mode and writes them out expanded. At 1,000 ps the result is compared
with that of release 1.1's constraints, which ``tests/cases/constraints``
keeps as they stood at c9f5916. At 909 ps the grade's budgets and bounds are
counted. At e9b6bf8::

   PASS fft_engine func: at 1000 ps the constraints equal those of release 1.1
   PASS fft_engine shift: at 1000 ps the constraints equal those of release 1.1
   PASS masvingo_fft func: at 1000 ps the constraints equal those of release 1.1
   PASS masvingo_fft shift: at 1000 ps the constraints equal those of release 1.1
   PASS fft_engine func: boundary budgets of 440 ps (239)
   PASS masvingo_fft func: three crossing and reset bounds of 909 ps (3)
   PASS masvingo_fft func: no bound of 1,000 ps (0)
   constraints: PASS

Its self-test runs the comparison at 999 ps, where it must fail, and does:
the engine's functional clock and the top's bounds differ. The engine's
shift mode still compares equal there, which is right, because its budgets
round to the same 500 ps.

Release rebuilt
---------------

With the constraints, make and the floorplan scripts changed, ``make
final-engine final-top eco`` rebuilt every released stage from a clean
checkout of e9b6bf8 on 8 threads, in about 12 minutes. The three routed
DEFs are byte for byte those that the last sign-off judged
(:doc:`signoff_3`):

====================================  ====================================================================
DEF                                   SHA-256, at the last sign-off and rebuilt at e9b6bf8
====================================  ====================================================================
``build/fft_engine/7_final.def``      ``524a6e7ed1ba5d27080a5c7e7ab1cd1be75da8e6d44ec9a39e46ac007110f8b3``
``build/masvingo_fft/7_final.def``    ``59f81125155178d2755e1ae9a0e926e9ba74aeadd1433f2a902466bdb025bb78``
``build/masvingo_fft_eco1/8_eco.def`` ``601164bf30bf053ce27ec06f94f6dbad9553f4448267401253bb1056049aab2a``
====================================  ====================================================================

Sign-off was not run again on these layouts, since they are the ones that
it passed.
