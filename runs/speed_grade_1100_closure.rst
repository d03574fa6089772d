Speed grade 1100, closure
=========================

The grade's closure is the layout of its trial, routed by the flow at 909
ps from the scripts, constraints and design files of e9b6bf8, which no
later commit has changed (see :doc:`speed_grade_1100_place_1` and
:doc:`speed_grade_1100_signoff_1`). The trial met every target with the
margins below at its first attempt, so no other attempt was made, and the
constraints, flow scripts and design files of the grade are frozen as they
stand. The routed DEFs are ``7d835dbf...`` (engine) and ``70abdbde...``
(top) by SHA-256. The testbench is the one of d2560b4 that the
specification's lock holds.

.. image:: masvingo_fft_1100_route.png
   :width: 480
   :alt: Routed top of speed grade 1100, the same floorplan as the release

Sign-off with the record
------------------------

Both configurations were run whole with ``--record`` on these layouts
(``signoff run signoff/fft_engine_1100.toml -j 5 --record``, then the top
with ``-j 6``), beside the design rule draws below::

   SIGNOFF FAIL fft_engine_1100-7_final (not signed off): 28 passed; failed: record
           fail pending/*: nothing fails under the pending row fft_engine_1100:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL masvingo_fft_1100 (not signed off): 29 passed; failed: record; open: levels
           fail fft_engine: build/signoff/fft_engine_1100-7_final/report.json says FAIL [open: follows from fft_engine_1100:record alone ...]
           fail pending/*: nothing fails under the pending row masvingo_fft_1100:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared

Each failed only where ``signoff/pending`` still held the grade's rows,
which the command asks to remove once the figures are written. The rows
were committed (2079507 and e71ddd3) and the pending rows
removed. The ``make signoff`` of :doc:`signoff_5` then ran both
configurations again from a clean checkout, with every check passing.

Worst setup paths
-----------------

Functional mode at SS, from ``timing/func/SS/setup.rpt`` of each run:

==========  ================================================  ============  =========  ===============
level       path                                              clocks        slack      cells (logic)
==========  ================================================  ============  =========  ===============
engine      ``u_butterfly.wr_two[8]`` to ``real_sum_q[35]``   clk_core      +43.2 ps   12 (9)
top         ``u_out_fifo.entries[0][8]`` to                   clk_core to   +49.4 ps   5 (3)
            ``grid_out_data[8]``, under the 909 ps bound      clk_grid
top         ``u_cfg.grid_kmask[0]`` to                        clk_core      +55.8 ps   18 (13)
            ``u_grid_if.header_low[9]``
top         ``u_out_fifo.rd_bin[0]`` to ``grid_out_data[0]``  clk_grid      +136.5 ps  14 (4)
==========  ================================================  ============  =========  ===============

Every engine endpoint under 60 ps lies in the butterfly (17). At the top,
50 of the 51 endpoints under 60 ps are FIFO words into ``grid_out_data``,
and the other is the header arithmetic, which the review's finding G2
expected near -41 ps with the release's cells and which closed at +55.8
ps with SLVT and sizing. The FIFO words keep +49.4 ps in shift mode too,
because their bound is one ``clk_core`` period whatever the mode. Paths
across the engine boundary have +88 to +106 ps.

::

   Startpoint: u_grid_if.u_out_fifo.entries[0][8]$_SDFFE_PP0P_ (... clocked by clk_core)
   Endpoint: grid_out_data[8] (output port clocked by clk_grid)
                        0.9090  0.9090   max_delay
                       -0.6000  0.3090   output external delay
                                0.0494   slack (MET)

Worst hold paths
----------------

Hold is worst at FF at both levels and in both modes, +6.6 ps in the
engine and +5.2 ps at the top (+20.0 and +20.2 ps at SS). At every corner
the worst path is a scan stitch, the QN pin of one scan flip-flop wired to
the SI pin of the next with no cell between them. Functional mode times
these too, since the SI pin's hold check in the kit's scan flip-flop has no
condition on the scan enable::

   Startpoint: u_rx_steer.read_ptr[0][1]$_SDFFE_PP0P_ (... clocked by clk_core)
   Endpoint: u_rx_steer.entry_pair[0][2]$_SDFFE_PP0P_ (... clocked by clk_core)
      4  3.1326  0.0113  0.0239  0.1881 v u_rx_steer.read_ptr[0][1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
                 0.0113  0.0002  0.1883 v u_rx_steer.entry_pair[0][2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                                 0.0052   slack (MET)

The twelve worst hold endpoints at FF sit as follows. A boundary path
starts or ends at a port of the level, and a crossing path at a register
of an asynchronous FIFO or a synchronizer. The hold check between the two
clocks is cut, so each crossing path here lies within one clock.

==========  ========  ========  ======  ==============================================
level       boundary  crossing  inside  paths
==========  ========  ========  ======  ==============================================
engine      0         0         12      scan stitches, 10 in ``u_butterfly``, 2 into
                                        ``token[]``
top         0         3         9       scan stitches, 3 in the output FIFO's read
                                        pointer and its synchronizer (+7.7 to +9.4
                                        ps), 5 in ``u_rx_steer``, 2 in ``u_cfg``
==========  ========  ========  ======  ==============================================

The worst hold paths that are not stitches have more: SRAM write data at
+14.5 ps and the engine's ports at +17.2 and +24.7 ps; at the top the
``net_in_flit[85]`` input at +12.8 ps, the reset synchronizer into
``clk_grid`` at +16.2 ps and the engine pins at +39.1 ps.

The hold repair had room. The flow repairs hold to a 5 ps margin after the
clock tree and again on the global routes, and input ports to 20 ps. It
inserted 976 and 393 buffers in the engine and 250 and 287 at the top, and
each round ended at its margin (+5.0 and +7.2 ps, +5.3 and +5.4 ps) with
no sign of running short (no RSZ-0060 or RSZ-0064 in any log). Standard
cells fill 29.5% of the engine's free rows and 45.9% of the top's after
repair. The worst paths carry no hold buffer, no budget binds them, and
their SI pins keep about 780 to 810 ps of setup slack at SS, so one
``BUFx2`` (12 to 25 ps at FF in these layouts) would raise any of them. The
figures are the flow's 5 ps target plus what routing and extraction added,
as in release 1.1, whose worst hold paths are stitches too (+5.9 and +8.4
ps). The shorter period does not enter a hold check.

Flat timing agrees: +43.2 ps setup on the butterfly in all four engine
copies, and +5.2 ps hold on the top's stitch, with the twelve worst flat
hold endpoints all stitches inside a level. The worst path across the
levels is the engine's ``res_tag[1]`` into ``u_out_path.formed_tag[1]``,
+37.9 ps hold at FF (a side run of the timer on the sign-off's netlists
and parasitics, which matches the sign-off on the worst paths).

Design rule draws
-----------------

The deck runs on a sample of 10 um windows, so each level was drawn five
times: the whole sign-off run's own draw and ``signoff run CONFIG --only
drc --seed N`` with seeds 2 to 5, each with its own output folder. The
engine's own draw is that of the ``make signoff`` of :doc:`signoff_5`,
whose routed DEF is the same file, because the record run's folder was
emptied later by a partial run of the same name. ``flow/drc_windows.py``
placed every window of each draw on the die's grid::

   draw                             windows of die  new judged  stock
   fft_engine_1100-7_final               36    126   36      0  14389
   g_drc_engine_s2                       36    126   15      0  14484
   g_drc_engine_s3                       36    126    4      0  14996
   g_drc_engine_s4                       36    126    7      0  13017
   g_drc_engine_s5                       36    126    2      0  13620
   drc_windows: 64 of the die's 126 windows drawn by 5 draws, 62 never drawn

   masvingo_fft_1100                    157    782  157      0  74598
   g_drc_top_s2                         157    782   56      0  77314
   g_drc_top_s3                         157    782   29      0  75113
   g_drc_top_s4                         157    782   22      0  74698
   g_drc_top_s5                         157    782   15      0  76460
   drc_windows: 279 of the die's 782 windows drawn by 5 draws, 503 never drawn

No draw found a judged marker. The stock markers lie in the rule classes
that stock blocks break too, which the command does not judge. Together
the draws took 64 of the engine's 126 windows and 279 of the top's 782,
against about 81 and 281 for release 1.0's five draws, whose counts were
estimated from window centres on another engine layout. The draws favour
windows with logic. A count of the cells in each window of the DEFs (a
one-off query, not a project check) places the windows never drawn:

=======  =====  ==================================================================
level    count  where
=======  =====  ==================================================================
engine   62     34 over the six bank SRAMs, 22 with no logic cell (the lower west
                block and the lower east corner), 6 with 2 to 86 logic cells
top      503    460 over the engine partitions, which the engine's draws sample,
                22 over the staging SRAMs of the spine, 21 elsewhere, mostly empty
                windows at the die's edges, of which 4 hold top logic (2 to 176
                cells)
=======  =====  ==================================================================

The windows never drawn are not shown clean, only the ones drawn.

The project's own checks
------------------------

Each ran through make on the grade's routed layouts and views at f88043a
(``make GRADE=1100 CHECK``), and again with the same figures in the ``make
signoff`` of :doc:`signoff_5`:

=======================  =======================================================  =======
check                    result                                                   verdict
=======================  =======================================================  =======
``scan-shift``           8 of 8 chains flush at 100 MHz, the engine's 2 alone     PASS
                         and all 6 through the top; 3 of 3 broken copies fail
``xprop``                0 of 2,340 samples unknown on the routed netlists after  PASS
                         reset; the copy with ``net_out_valid`` cut fails
``flat-timing``          +43.2 ps setup at SS, +5.2 ps hold at FF, in both        PASS
                         modes, each engine copy on its own parasitics
``clock-report``         ``clk_core`` 299.9 to 347.9 ps with 48.0 ps skew,        PASS
                         ``clk_grid`` 123.8 to 130.4 ps with 6.6 ps, engine
                         191.5 to 219.2 ps with 27.7 ps
``slvt-share``           engine 11.3%, top own 7.3%, whole block 9.0%             PASS
``rule-report``          0 violations at both levels                              PASS
``floorplan-final``      18 of 18 items at the engine, 16 of 16 at the top        PASS
``readback``             the views read into the node with 8 of 8 cases as        PASS
                         expected; 297.0, 23.9, 171.6 and 162.7 ps left
=======================  =======================================================  =======

In the netlist, ``scan_out`` shows the last flip-flop of each chain, which
no reset clears, so the four-state check watches it in the RTL only. The
scan shift check covers it in the netlists.

Against the trial
-----------------

=============================  =================  =================
figure                         trial              closure
=============================  =================  =================
setup slack, engine            +43.2 ps           +43.2 ps
setup slack, top               +49.4 ps           +49.4 ps
hold slack, engine             +6.6 ps            +6.6 ps
hold slack, top                +5.2 ps            +5.2 ps
IR drop, engine and top        0.76%, 1.81%       0.76%, 1.81%
power, top, TT                 283.1 mW           283.2 mW
=============================  =================  =================

The layouts did not change, so neither did their timing. The power moved
by 0.1 mW. The trial's activity came from the testbench of 86e45fe, whose
clock ran at 910 ps, and the closure's from the locked testbench, which
holds 909 ps exactly. The difference was not traced further.

Not run
-------

The gate-level bench and the bench from non-zero starts at periods other
than 909 ps and 1,000 ps. Flat timing at TT. The design rule deck on the
windows that no draw took (62 of the engine's, 503 of the top's).
