Runs
====

One row per run that reached a stage. Figures are at the slow corner with
the constraints' derates and uncertainty. Before the clock tree the clocks
are ideal, so hold is not judged, and every figure rests on the SRAM's
typical-only timing view, so it is an estimate.

==========================================  ============  ========  =======  ======  ==========  =====  ============
run                                         stage         WNS (ps)  TNS      hold    overflow    DRC    area (um2)
==========================================  ============  ========  =======  ======  ==========  =====  ============
:doc:`synthesis_1` (engine)                 synthesis     n/a       n/a      n/a     n/a         n/a    5,850
:doc:`synthesis_1` (top)                    synthesis     n/a       n/a      n/a     n/a         n/a    7,701
:doc:`fft_engine_pdn_m6`                    power grid    n/a       n/a      n/a     n/a         n/a    6,163
:doc:`fft_engine_place_1`                   placement     +28.1     0        n/a     0           n/a    6,243
:doc:`fft_engine_place_2`                   placement     +50.3     0        n/a     0           n/a    6,322
:doc:`masvingo_fft_place_1`                 placement     +18.9     0        n/a     0           n/a    57,851
:doc:`ci_1`                                 placement     +53.7     0        n/a     n/a         n/a    6,239
:doc:`fft_engine_route_1`                   sign-off      +47.8     0        -8.8    0           0      n/a
:doc:`fft_engine_route_2`                   sign-off      +49.7     0        +6.1    0           0      6,420
:doc:`masvingo_fft_route_1`                 placement     +48.6     0        n/a     0           n/a    57,342
:doc:`masvingo_fft_route_1`                 routing       +27.5     0        +7.7    1           0      58,031
:doc:`masvingo_fft_route_1`                 sign-off      +35.3     0        +7.8    1           0      57,927
:doc:`fft_engine_route_3`                   sign-off      +57.1     0        +5.9    4           0      6,400
:doc:`fft_engine_route_3`                   placement     +32.7     0        n/a     3           n/a    6,223
:doc:`fft_engine_route_3`                   routing       +37.4     0        +6.1    2           0      6,360
:doc:`fft_engine_route_3`                   sign-off      +62.2     0        +5.9    2           0      6,360
:doc:`masvingo_fft_route_2`                 placement     +11.3     0        n/a     1           n/a    60,104
:doc:`masvingo_fft_route_2`                 routing       +37.7     0        +8.3    1           0      61,083
:doc:`masvingo_fft_route_2`                 sign-off      +56.3     0        +8.8    1           26     61,083
:doc:`masvingo_fft_route_3`                 placement     +11.3     0        n/a     1           n/a    60,104
:doc:`masvingo_fft_route_3`                 routing       +46.0     0        +8.2    1           0      61,059
:doc:`masvingo_fft_route_3`                 sign-off      +69.8     0        +8.4    1           0      61,059
:doc:`signoff_1` (engine)                   sign-off      +62.2     0        +5.9    2           0      6,360
:doc:`signoff_1` (top)                      sign-off      +69.8     0        +8.4    1           0      61,059
:doc:`masvingo_fft_eco1`                    ECO           +69.8     0        +8.4    n/a         0      61,067
:doc:`signoff_3` (engine)                   sign-off      +62.2     0        +5.9    2           0      6,360
:doc:`signoff_3` (top)                      sign-off      +69.8     0        +8.4    1           0      61,059
:doc:`signoff_3` (ECO)                      sign-off      +69.8     0        +8.4    n/a         0      61,067
:doc:`signoff_4` (engine)                   sign-off      +62.2     0        +5.9    2           0      6,360
:doc:`signoff_4` (top)                      sign-off      +69.8     0        +8.4    1           0      61,059
:doc:`signoff_4` (ECO)                      sign-off      +69.8     0        +8.4    n/a         0      61,067
:doc:`speed_grade_1100_synthesis` (engine)  synthesis     n/a       n/a      n/a     n/a         n/a    5,861
:doc:`speed_grade_1100_synthesis` (top)     synthesis     n/a       n/a      n/a     n/a         n/a    10,185
:doc:`speed_grade_1100_place_1` (engine)    placement     +34.1     0        n/a     1           n/a    6,249
:doc:`speed_grade_1100_place_1` (engine)    routing       +37.9     0        +6.7    3           0      6,404
:doc:`speed_grade_1100_place_1` (top)       placement     -2.8      -2.8     n/a     1           n/a    60,063
:doc:`speed_grade_1100_place_1` (top)       routing       +45.6     0        +5.2    1           0      60,988
:doc:`speed_grade_1100_signoff_1` (engine)  sign-off      +43.2     0        +6.6    3           0      6,404
:doc:`speed_grade_1100_signoff_1` (top)     sign-off      +49.4     0        +5.2    1           0      60,988
:doc:`speed_grade_1100_closure` (engine)    sign-off      +43.2     0        +6.6    3           0      6,404
:doc:`speed_grade_1100_closure` (top)       sign-off      +49.4     0        +5.2    1           0      60,988
:doc:`signoff_5` (engine)                   sign-off      +62.2     0        +5.9    2           0      6,360
:doc:`signoff_5` (top)                      sign-off      +69.8     0        +8.4    1           0      61,059
:doc:`signoff_5` (ECO)                      sign-off      +69.8     0        +8.4    n/a         0      61,067
:doc:`signoff_5` (engine, 1100)             sign-off      +43.2     0        +6.6    3           0      6,404
:doc:`signoff_5` (top, 1100)                sign-off      +49.4     0        +5.2    1           0      60,988
:doc:`spare_cells_release_1_3` (engine)     spare stage   +32.7     0        n/a     n/a         n/a    6,248
:doc:`spare_cells_release_1_3` (top)        spare stage   -75.6     -75.6    n/a     n/a         n/a    60,119
:doc:`spare_cells_release_1_3` (engine)     sign-off      +57.1     0        +5.2    n/a         0      6,390
:doc:`spare_cells_release_1_3` (top)        sign-off      +75.7     0        +6.9    n/a         0      61,283
:doc:`signoff_6` (engine)                   sign-off      +62.2     0        +5.9    2           0      6,360
:doc:`signoff_6` (top)                      sign-off      +69.8     0        +8.4    1           0      61,059
:doc:`signoff_6` (ECO)                      sign-off      +69.8     0        +8.4    n/a         0      61,067
:doc:`signoff_6` (engine, 1100)             sign-off      +43.2     0        +6.6    3           0      6,404
:doc:`signoff_6` (top, 1100)                sign-off      +49.4     0        +5.2    1           0      60,988
:doc:`signoff_6` (engine, spares)           sign-off      +57.1     0        +5.2    n/a         0      6,390
:doc:`signoff_6` (top, spares)              sign-off      +75.7     0        +6.9    n/a         0      61,283
:doc:`masvingo_fft_eco2`                    ECO           +72.9     0        +6.9    n/a         0      61,283
:doc:`releases_1_5_1_6` (engine, 1.5)       sign-off      +57.1     0        +5.2    n/a         0      6,390
:doc:`releases_1_5_1_6` (top, 1.5)          sign-off      +47.5     0        +7.6    n/a         0      61,173
:doc:`releases_1_5_1_6` (engine, 1.6)       sign-off      +43.2     0        +6.6    n/a         0      6,404
:doc:`releases_1_5_1_6` (top, 1.6)          sign-off      +49.3     0        +7.0    n/a         0      60,906
==========================================  ============  ========  =======  ======  ==========  =====  ============

The area is that of every placed cell and macro, the top's including the
four engines as blocks. The overflow is that of a global route made on the
side after placement and not kept, or of the kept global route once the
layout is routed. Sign-off rows give sign-off's own slack, setup at the slow
corner and hold at the worst corner, on its extracted parasitics.

:doc:`signoff_1` is the whole sign-       off of both levels from a clean
checkout, on which release 1.0 rests. :doc:`masvingo_fft_eco1` is ECO 1 on
the released top, and :doc:`signoff_2` the whole sign-off of releases 1.0
and 1.1 from a clean checkout. :doc:`signoff_3` repeats it after the
testbench grew, with the same layouts, and :doc:`signoff_4` after the
constraints took the period. :doc:`constraints_period` rebuilds
the three released layouts, identical, after the constraints took the
period as their input. The speed grade 1100 rows (:doc:`speed_grade_1100_synthesis`,
:doc:`speed_grade_1100_place_1`, :doc:`speed_grade_1100_signoff_1`) are at
909 ps. :doc:`speed_grade_1100_closure` froze the grade's layouts and
recorded its figures, and :doc:`signoff_5` signed off releases 1.0, 1.1
and 1.2 together from a clean checkout. :doc:`spare_cells_release_1_3`
lays release 1.3 out with spare cells, whose stage follows placement, so
its first rows are the placed layouts with the spares in, at ideal clocks.
The top's -75.6 ps there is one path inside ``u_net_rx`` that the placement
before the spares already had, and which the clock stage's repair closes.
The overflow column has no figure for these runs. :doc:`signoff_6` signed
off releases 1.0 to 1.3 together from a clean checkout, with the same
figures as the runs that froze each layout. :doc:`masvingo_fft_eco2` is ECO 2 on
release 1.3's top, made with its spare cells in the metal layers alone,
which makes release 1.4. Releases 1.0 to 1.4 are withdrawn.
:doc:`releases_1_5_1_6` lays out releases 1.5 and 1.6, which carry ECO 3
and are the releases on offer; their engines are release 1.3's and release
1.2's, rebuilt to the same layouts.

Runs of the testbench and the models without a layout stage have records
of their own: :doc:`rtl_freeze` and :doc:`exchange_deadlock`, which
decided the design, :doc:`mutants_top` and :doc:`mutants_engine`,
which answer the surviving mutants of the top and of the engine, and
:doc:`bench_periods`, which runs the bench at the ``clk_core`` periods of
a faster grade.
