Spare cells of release 1.3
==========================

Release 1.3 lays the 1.0 GHz product out again with spare cells, by the
spare stage that ``make SPARES=1`` puts between placement and the clock
tree. These runs were made in the working tree at the pinned 8 layout
threads, on the scripts of commit 32d2976 with the views and sign-off rows
of 44c280c. The whole sign-off of both levels ran with ``--record``, at
``-j 7``.

The stage
---------

The stage read the placed and stitched layouts, cut the rows by the macros
and partitions, and covered every free row within 27.0 um::

   spares: 649 rows, 649 free spans, 6561.8 um2 of free rows
   spares: 24543 samples, 896 candidate sites on a 2.70 um grid
   spares: 13 groups reach every free row within 27.0 um
   spares: 13 groups, 0 weighted, 195 cells
   spares: a spare stands at most 1.51 um from its group's site (margin 2.5 um)

   spares: 64 drop counter registers centred at 129.53 204.21 um
   spares: 1472 rows, 1472 free spans, 20401.6 um2 of free rows
   spares: 40 groups reach every free row within 27.0 um
   spares: clk_grid, 1062 flops, spare flops in 7 groups
   spares: 40 groups, 11 weighted, 776 cells
   spares: a spare stands at most 1.94 um from its group's site (margin 2.5 um)

The placed top's worst path at ideal clocks, -75.6 ps from
``u_net_rx.head_flag[2]`` to ``head_flag[0]``, was there before the spares
went in, in the placement stage's own report. The clock stage's repair
closed it (+46.5 ps once the tree was built). The engine kept its placed
+32.7 ps.

The first layout legalized the spares together with the placed cells, and
one group of the top then spread 2.83 um from its site, past the margin,
which the stage refused. The spares are now put in their rows fixed, clear
of the taps and with the padding of the rules, and only the placed cells
are legalized around them. A first weighting closed ECO 1's mapping with no
AND2, AND4 or AO22 left over, so the weighted groups took more of each
(see the specification, Spare cells) before anything was signed off.

The clock tree
--------------

The first routed top missed the project's boundary window by 5.1 ps: 440
boundary registers stood up to +5.1 ps after the partitions' mean, where
the window is -34 to 0 ps. The cause was in the engine. As sinks of the
tree, its 26 spare flip-flops stretched the ungated branch over every
group, the tree grew from 125 to 196 nets and the mean insertion from
190.2 to 201.3 ps, and the top, balanced to the engine's later view, put
its registers later too. The clock stage now takes the spare flip-flops
off the clock net before the tree is built and hangs each on the nearest
register leaf of its own clock's ungated tree afterwards, as it does with
the SRAM clock pins. With no spare in the database it does nothing, and
the released engine and top rebuilt to the same DEFs (``524a6e7e...`` and
``59f81125...``)::

   clock_report: cts_built, 125 nets, 123 repeaters, 1 gates, 2248 sinks
   clock_report: insertion delay 181.9 to 224.2 ps, mean 193.4 ps
   clock_report: partitions' mean 325.2 ps, top sinks -18.5 to +3.1 ps from it, window -50 to +20 ps
   clock_report: 3010 boundary registers -18.5 to -3.9 ps from it, window -34 to +0 ps
   clock_report: PASS 0 missed

The spare report
----------------

``make SPARES=1 spare-report`` on the routed layouts::

   spare_report: fft_engine: 13813 cells of the level, 195 spares in 13 groups, 0 listed as used
   spare_report: reach of logic: 13618 cells, worst 27.94 um (_15190_ at 49.57, 20.66, to group 5), 0 beyond 30 um
   spare_report: reach of clk_core flops: 2216 (1210 behind a clock gate), 26 free spare flip-flops, worst 26.84 um
   spare_report: PASS: fft_engine, 13 groups
   spare_report: masvingo_fft: 73795 cells of the level, 776 spares in 40 groups, 0 listed as used
   spare_report: reach of logic: 73019 cells, worst 28.78 um (rebuffer6608 at 72.66, 185.62, to group 22), 0 beyond 30 um
   spare_report: reach of clk_core flops: 11370 (0 behind a clock gate), 73 free spare flip-flops, worst 27.00 um
   spare_report: reach of clk_grid flops: 1062 (0 behind a clock gate), 7 free spare flip-flops, worst 24.73 um
   spare_report: capacity: counters' centre (129.53, 204.20) um, 162 free spare gates within 60 um
   spare_report:   cell         needed  direct  equivalent  unmapped
   spare_report:   AND2             61      60           1         0
   spare_report:   AND4              8       8           0         0
   spare_report:   AO22              4       4           0         0
   spare_report:   NOR2              4       4           0         0
   spare_report:   NOR3              1       1           0         0
   spare_report:   INV               3       3           0         0
   spare_report:   INV strong        4       4           0         0
   spare_report:   free left: AND4x1 4, AO22x1 7, AOI21x1 6, BUFx4 6, INVx1 9, INVx4 2, NAND2x1 18, NOR2x1 2, NOR3x1 5, OAI21x1 6, OR2x2 6, XOR2x1 6
   spare_report: capacity mapping closes: ECO 1's 85 cells on 85 spares
   spare_report: PASS: masvingo_fft, 40 groups

Its self-test failed each broken copy of the routed dumps for its own
reason: a kind removed (XOR2 of group 0), an input untied, one spare given
a load and not listed, and at the top the weighted groups near ``cfg``
removed, after which none of ECO 1's 85 cells maps. The placed layouts
passed the same report (``spare_levels`` and ``spare_stage=4_spares``).

Against release 1.1
-------------------

Release 1.1's figures are those of :doc:`signoff_5`. Cells are the layouts'
own cells without fill, taps and decoupling cells, counted in the routed
DEFs. The utilization is every placed cell and macro over the core, as
the floorplan and scan check gives it.

==========================  ======================  ======================
figure                      release 1.1             release 1.3
==========================  ======================  ======================
engine cells                13,560                  13,813 (195 spares)
top own cells               71,992                  73,795 (776 spares)
engine utilization, placed  54.16%                  54.38% (+0.22 points)
top utilization, placed     82.28%                  82.30% (+0.02 points)
engine utilization, routed  55.35%                  55.61%
top utilization, routed     83.59%                  83.89%
setup slack, SS             engine +62.2 ps, top    engine +57.1 ps, top
                            +69.8 ps                +75.7 ps
hold slack                  engine +5.9 ps, top     engine +5.2 ps, top
                            +8.4 ps                 +6.9 ps
insertion delay, clk_core   297 to 346 ps           305 to 365 ps
skew, clk_core              49.4 ps                 60.0 ps
insertion and skew,         117 to 121 ps, 3.6 ps   125 to 134 ps, 9.8 ps
clk_grid
engine insertion and skew   180 to 210 ps, 30.5 ps  182 to 224 ps, 42.3 ps
static IR drop              engine 0.77%, top       engine 0.69%, top
                            1.65% (VDD), 1.52%      1.65% (VDD), 1.50%
                            (VSS)                   (VSS)
power, sustained workload   257.5 mW                258.4 mW
==========================  ======================  ======================

The engine's setup margin is 5.1 ps smaller and the top's 5.9 ps larger,
within what a new placement of the same netlist gives. The top's release
1.1 netlist is release 1.0's with ECO 1's 85 cells, and release 1.3's is
the patched RTL synthesized anew, which accounts for most of the 1,027
other new cells at the top.

Sign-off
--------

::

   SIGNOFF PASS fft_engine_spare-7_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS masvingo_fft_spare: 30 passed; not applicable: frozen, antenna, faults, record

Record is not applicable in a run that writes the rows. Equivalence of the
routed netlists with files.synth and the RTL passed at both levels, and the
rebuilt check held the top's abstract to ``views/masvingo_fft.lef``. The
mutant draws gave 29 of 30 and 18 of 20 in the engine and 30 of 30 and 15
of 20 at the top, as in the releases.

Design rule draws
-----------------

Each level was drawn five times: the whole run's own draw and ``signoff
run CONFIG --only drc --seed N`` with seeds 2 to 5, each with its own
output folder. ``flow/drc_windows.py`` placed every window on the die's
grid::

   draw                             windows of die  new judged  stock
   fft_engine_spare-7_final              36    126   36      0  13364
   s_drc_engine_s2                       36    126   15      0  13781
   s_drc_engine_s3                       36    126    2      0  13987
   s_drc_engine_s4                       36    126    6      0  12424
   s_drc_engine_s5                       36    126    3      0  12534
   drc_windows: 62 of the die's 126 windows drawn by 5 draws, 64 never drawn

The top's draws ran from the build folder of the clean run of
:doc:`signoff_6` (commit 5d9c251), whose routed top is the layout signed
off there, with seeds 2 and 3 at ``-j 2`` and seeds 4 and 5 at ``-j 7``::

   draw                             windows of die  new judged  stock
   masvingo_fft_spare                   157    782  157      0  77293
   s_drc_top_s2                         157    782   48      0  78975
   s_drc_top_s3                         157    782   26      0  76534
   s_drc_top_s4                         157    782   24      0  75590
   s_drc_top_s5                         157    782   16      0  77079
   drc_windows: 271 of the die's 782 windows drawn by 5 draws, 511 never drawn

The first draw is the clean run's own. The engine's draws ran in the
working tree, on the build that wrote the sign-off rows.

No draw found a judged marker. The windows never drawn are not shown
clean, only the ones drawn.

The project's own checks
------------------------

``make SPARES=1 RELEASE_BUILT=1`` ran every own check on these layouts, and
each passed: SLVT share, scan shift through all 8 chains with 26 and 80
free spare flip-flops outside them (and its self-test, the used spare
included), the four-state check on the routed netlists and its self-test,
the clock reports, the rule report, the floorplan and scan check placed
and routed, the spare report, the engine abstract against the release's,
and the read-back of the views (8 of 8). Flat timing and the hand-off need
the sign-off runs' netlists and parasitics, and ran in the ``make signoff``
of :doc:`signoff_6`: setup +57.1 ps at SS and hold +5.1 ps at FF, in
both modes, and the hand-off in ``build/masvingo_fft_spare/handoff/``.

Not run here: a metal-only change on release 1.3. The rules for a used
spare are exercised only on the report's broken copies and its small
cases.
