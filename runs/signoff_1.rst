Sign-off from a clean checkout
==============================

``make signoff`` ran on commit 8823151 in a fresh clone with an empty
``build/``, at the Makefile's pinned 8 layout threads. It synthesized both
levels, laid them out to GDS, wrote the views, ran the whole sign-off on
``fft_engine`` and then on ``masvingo_fft`` in both modes, and then the
project's own checks. It took 53 minutes and ended with no failed step::

   SIGNOFF PASS fft_engine-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft: 31 passed; not applicable: frozen, antenna, faults

The routed DEF of each level is the same, byte for byte, as that of the
build in :doc:`masvingo_fft_route_3`, from which the release views were
written, so the rebuilt check found the committed views equal to the ones
just written::

   PASS  rebuilt      7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
           1609 (at most 1700)
           74246 (at most 75000)

.. image:: masvingo_fft_route.png

Project checks
--------------

Each ran in the same ``make signoff``, on the routed layouts and the
sign-off's netlists and parasitics::

   slvt_share: fft_engine     own     13560 cells, SLVT   1544 ( 11.4%)
   slvt_share: masvingo_fft   own     71907 cells, SLVT   4045 (  5.6%)
   slvt_share: masvingo_fft   whole  126147 cells, SLVT  10221 (  8.1%)
   scan: 8 passed, 0 failed
   xprop: 2758 output samples checked, 0 unknown
   flat_timing: func SS, worst setup slack 61.4 ps, TNS 0.0 ps
   flat_timing: func FF, worst hold slack 5.9 ps, TNS 0.0 ps
   flat_timing: shift SS, worst setup slack 61.4 ps, TNS 0.0 ps
   flat_timing: shift FF, worst hold slack 5.9 ps, TNS 0.0 ps
   clock_report: 3010 boundary registers -23.8 to -5.6 ps from it, window -34 to +0 ps
   clock_report: skew 49.4 ps, limit 100.0 ps; insertion limit 600.0 ps
   rule_report: PASS 0 violations          (both levels)
   check_floorplan: PASS 18 passed, 0 missed   (fft_engine)
   check_floorplan: PASS 16 passed, 0 missed   (masvingo_fft)

The scan shift flushed all 8 chains (2 in the engine, 6 at the top) and
then failed, as it must, on its broken copies of both netlists. The credit
return bound is checked by the bench in every run, inside the sign-off's
bench check.

Figures
-------

=======================================  ===================  ===================
figure                                   ``fft_engine``       ``masvingo_fft``
=======================================  ===================  ===================
setup slack, SS (func and shift)         +62.2 ps             +69.8 ps
hold slack, FF (SS)                      +5.9 ps (+17.5)      +8.4 ps (+25.9)
flat setup (SS) and hold (FF)                                 +61.4 ps, +5.9 ps
clk_core insertion, through the levels   179.6 to 210.1 ps    296.9 to 346.3 ps
clk_core skew, flow's report             30.5 ps              49.4 ps
clk_grid insertion and skew                                   117.0 to 120.7 ps,
                                                              3.6 ps
port skew (clk_core, clk_grid)           7.6 ps               11.9 ps, 2.1 ps
IR drop, worst net                       0.77%                1.65% (VDD), 1.52%
                                                              (VSS)
power, sustained workload, TT            50.6 mW              257.5 mW
DRC, judged markers                      0 (36 of 126         0 (157 of 782
                                         windows)             windows)
cells (sign-off's count)                 11,129               49,886 own, 94,402
                                                              all levels
die                                      133.920 x 89.370 um  333.720 x 222.480
                                         (11,968 um2)         um (74,246 um2)
SLVT share                               11.4%                5.6% own, 8.1%
                                                              whole
dimension time, sustained workload                            1,609 cycles mean,
                                                              1,685 worst
=======================================  ===================  ===================

The top's setup slack rose from +56.3 ps (:doc:`masvingo_fft_route_2`) to
+69.8 ps with the mended grid. The worst setup path is now the grid
output's FIFO into ``grid_out_data``, and the worst hold paths are scan
inputs inside the engines, at +5.9 ps in flat timing as in the engine's
own run.

Release runs
------------

After the ``make signoff``, each level was run again with the release bars
(``signoff run signoff/NAME.toml --release``, each with its own output
folder), in the same build, on which nothing may be open::

   SIGNOFF PASS fft_engine-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft: 31 passed; not applicable: frozen, antenna, faults

A first try asked for ``--release`` and ``--record`` together, which the
command refuses, so the top's figures were recorded in a partial run of
their own on the same layout (``--only slack,ir,routing,power,placement
--record``).

Not checked
-----------

The deck ran on a sample of windows in each run: 36 of the engine's 126 and
157 of the top's 782 here, and four more draws at each level in
:doc:`masvingo_fft_route_3`. Every figure that rests on a staging or
engine bank uses the SRAM's typical-only timing view, derated by 10%, and
the top is timed through the engine's Liberty views, so those figures are
estimates. The IR drop assumes the feed pattern of the top's sign-off
configuration (12 um pads on a 25 um grid).
