Releases 1.5 and 1.6
====================

Releases 1.5 and 1.6 carry ECO 3, which keeps the grid input FIFO's words
through a grid reset, into new layouts of the 1.0 GHz product with spare
cells and of speed grade 1100, and releases 1.0 to 1.4 are withdrawn. This
record gives the fault, the change, the test that fails before it, the
layout runs with the flow changes that they needed, and the sign-off.

Fault
-----

ECO 2 (release 1.4) takes the grid reset's ``clk_core`` copy through two
more flip-flops, so the ``clk_core`` side of the grid input FIFO reads on
for two or three cycles after ``rst_grid_n`` falls. ``async_fifo`` cleared
every word with its write side's reset at the first ``clk_grid`` edge of
the reset, while the read side still compared its pointer with the old
synchronized write pointer. A fragment whose first beat had been taken
before that edge took a cleared word as its second beat, left on the link
with a payload flit of zeros, and landed. When the tiles gave the lap
again, the right copy was dropped as a duplicate, so the transform's
results were wrong.

The new part ``drain`` of ``test=grid_reset_in`` gives the case: one node
in loopback, the router granting 15 credits per VC and returning each in
the next cycle, so that a grid fragment leaves every 3 cycles and the
input FIFO stays nearly full, and 40 grid resets at random phases of both
clocks, 1 ps to three ``clk_grid`` periods long, each followed by the lap
given again from beat 0. Every fragment that leaves is checked flit by
flit against the beats that the tiles gave. On ECO 1 and ECO 2's RTL with
the new bench it failed in every one of seeds 1 to 8, for example seed 8::

   ERROR at 35847.5 ns, core cycle 35848: grid reset 7: fragment 36, formed before the fall, left 3 cycles after it: payload flit 2 is 00000000000000000000000000000000, the tiles gave 01d8ee2b1faf948decb453a3fec628b3 as beat 73
   cycle 35862: grid reset 7 at 35842136 ps, 636 ps after a clk_core edge and 386 ps after a clk_grid edge, low for 2995 ps, after 35 fragments; 2 of 4 formed before it left after it
   summary of part drain: 6 errors; 7345 receive credits held to the bound (longest 5 cycles), 3092 under contention
   BENCH FAIL: 6 errors

Releases 1.0 to 1.3 keep the two faults that ECO 2 mends (*ECO 2 on
release 1.3*), and release 1.2, the only 1.1 GHz release, has release 1.1's
RTL. Releases 1.0 to 1.2 have no spare cells, so ECO 3 cannot be made on
them in the metal layers alone, and on release 1.4 it would rewire the
clear of 1,024 flip-flops. Both grades are therefore laid out again, each
with the three ECOs in one layout.

Change
------

``eco/eco3/rtl.patch`` gives ``async_fifo`` the parameter ``RESET_WORDS``.
At 0 the words keep their values through a reset of the write side, and
none is written during it; the pointers reset as before. ``grid_if`` sets
it to 0 for the input FIFO alone. The output FIFO clears its words as
before: its read side, on ``clk_grid``, stops at once on either reset and
is held by ``u_grid_rst_back`` until the ``clk_core`` side has taken and
left a grid reset, so it never reads a word that its write side clears.
``eco/eco3/tb.patch`` adds the part ``drain``. The releases apply the
patches of ECO 1, ECO 2 and ECO 3 in that order to a copy of the released
sources (``eco/source.sh``).

With ECO 3, ``test=grid_reset_in`` passed at seeds 1 to 20, and the other
eleven runs passed. In every one of the 800 resets some fragments formed
before the fall still left after it and others were dropped, so both
outcomes that the interface allows were seen and checked. Seed 8::

   cycle 41085: grid reset 40 at 41064632 ps, 132 ps after a clk_core edge and 882 ps after a clk_grid edge, low for 2455 ps, after 32 fragments; 2 of 4 formed before it left after it
   cycle 48082: the transform is complete and matches the reference
   cycle 48096: DROP_DUP reads 1898, 1898 fragments of the lap had left before it was sent again
   summary of part drain: 0 errors; 7345 receive credits held to the bound (longest 5 cycles), 3092 under contention
   BENCH PASS

The reset reach check fails on ECO 3's sources, because the grid reset
now reaches the input FIFO's words through their write enable without
resetting them::

   resets: u_grid_rst_sync.rst_out_n on clk_grid: resets 8 registers (32 bits), clears u_grid_if.u_grid_rst_to_core
   resets:   u_grid_if: 1 registers (1024 bits) in its fan-out are not reset by it
   resets:     u_grid_if.u_in_fifo.entries[0:7][127:0]
   resets:     first via grid_rst_n > u_grid_if.grid_run

A memory that a reset stops writing is held, not reset, and its words are
read only between the FIFO's pointers, which the same reset clears. The
check now takes a list of such memories with their reasons
(``tests/resets/held.txt``) and passes a listed memory only where every
write enable that the reset reaches is 0 under it. On the releases'
sources it reports the words as held by each of the three reset outputs
that reach them and passes. Its self-test fails on a listed memory that
the reset still writes and on a listed name that the design lacks, and
passes a held memory that is listed.

Layouts
-------

Both engines rebuild to the released layouts, release 1.3's with spares
(DEF ``80d95678``) and release 1.2's at 909 ps (``7d835dbf``), since no ECO
changes the engine's RTL. The tops are laid out anew from the patched
netlists with the committed flow. Each problem below stopped a run or
failed a check, and the flow was mended before the next run:

* The first top with spares stopped at scan stitching: timing-driven
  placement had put a buffer (``rebuffer543``) between the tie cell that
  holds ``u_engine_sw``'s ``scan_en`` low in the RTL and the pin.
  Stitching now removes such a buffer with the tie cell behind it.
* Its tree left the 3,010 boundary registers +4.0 to +17.5 ps from the
  partitions' mean, outside the window of -34 to 0 ps, where release 1.3's
  tree had left them at -18.5 to -3.9 ps. The tree builder balances them
  to the engine view's clock path, not to the mean of the engine's
  registers, so where they land moves with the netlist. The clock tree
  stage now puts one delay buffer before each partition's clock pin while
  they stand within 5 ps of the window's late end, trying six kinds and
  keeping the one nearest the window's middle; one BUFx4_ASAP7_75t_SL
  stage brought them inside.
* Its spare report failed on capacity: 3 of ECO 1's 61 AND2 did not map.
  The drop counters had moved to (140.09, 211.27) um, near the die's north
  edge, and reach alone weighted only four groups within 57.5 um of them.
  The spare stage now adds weighted groups at the nearest free sites until
  seven stand there. Three were added (groups 40 to 42), 210 free gates lie
  within 60 um and every one of the 85 cells maps directly.
* The first top at 909 ps failed the rule report with 17 trunk segments
  below the trunk layers: the root buffer ``clkbuf_1_0__f_clk_core`` had
  found no clear place within 12 rows and 24 sites of the M6 straps in the
  channel between the partitions, so its pin access ran 0.296 um outside
  the cell against a 0.268 um margin, and ``clknet_4_3_0_clk_core`` jogged
  on M4 and M5 under a wire in its way. Routing that net again by hand
  with the signal nets within 1 um taken off cleared its segments; routing
  again did not clear the stuck buffer. Trunk cells that find no clear
  place now look within 24 rows and 240 sites, and the route stage routes
  again, trunk first, every trunk net that the rule report's trunk rule
  fails, for up to three rounds. In the final layouts no trunk cell is
  left without a clear place and the first listing finds no failing net,
  so the repair rounds did not run.

==================================  ====================  ====================
final stage, flow's own timing      release 1.5 top       release 1.6 top
==================================  ====================  ====================
setup, SS                           +39.0 ps              +41.0 ps
hold, FF                            +8.1 ps               +7.0 ps
boundary registers                  -27.5 to -6.3 ps,     -17.2 to -5.5 ps,
                                    one delay stage       none
trunk cells without a clear place   0                     0
rule and antenna violations         0, 0                  0, 0
DEF                                 ``383f94d5``          ``21df66b6``
==================================  ====================  ====================

Release 1.5's routed top, with its spare groups marked (``make SPARES=1
spare-picture``), and release 1.6's (``make GRADE=1100 route-picture``):

.. image:: release_1_5_route.png
   :width: 480

.. image:: release_1_6_route.png
   :width: 480

Sign-off
--------

Each level's whole sign-off ran once the layouts above stood, one at a
time: the engines, then each top first with ``--record``, which wrote its
rows of ``runs/signoff.csv``, and then again, when the record check passed
against those rows. An earlier try of release 1.5's top failed its bench,
coverage, gate-level, power and IR checks on a missing source file,
because a make target had replaced the patched copy of the sources while
the run read it; ``eco/source.sh`` now leaves an unchanged copy in place.
That try also failed ``levels``: the engine had been rebuilt to the same
DEF but a new GDS, which no engine run had judged, so both engines were
signed off again.

::

   SIGNOFF PASS fft_engine_spare-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fft_engine_1100-7_final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masvingo_fft_spare: 30 passed; not applicable: frozen, antenna, faults, record      (with --record)
   SIGNOFF PASS masvingo_fft_spare: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS masvingo_fft_1100: 30 passed; not applicable: frozen, antenna, faults, record       (with --record)
   SIGNOFF PASS masvingo_fft_1100: 31 passed; not applicable: frozen, antenna, faults

Excerpts of release 1.5's top run::

   PASS  slack        42 of 42 items passed, 412 s
   ir drop/VDD 1.6551 % (at most 2), 11.6 mV at u_engine_nw (69.331, 139.284)
   ir drop/VSS 1.5116 % (at most 2), 10.6 mV at u_out_path.u_stage2.u_ram (166.472, 115.824)
   power total 258.3 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  drc          3 of 3 items passed, 2186 s
   note: the deck ran on 157 of the die's 782 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2249 s
   PASS  record       21 of 21 items passed, 0 s

Excerpts of release 1.6's top run::

   PASS  slack        42 of 42 items passed, 493 s
   ir drop/VDD 1.8167 % (at most 2), 12.7 mV at u_engine_nw (69.331, 139.284)
   ir drop/VSS 1.7056 % (at most 2), 11.9 mV at u_out_path.u_stage1.u_ram (166.472, 70.464)
   mutants control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  record       21 of 21 items passed, 0 s

==================================  ==========================  ==========================
figure                              release 1.5                 release 1.6
==================================  ==========================  ==========================
setup slack, SS                     engine +57.1 ps, top        engine +43.2 ps, top
                                    +47.5 ps                    +49.3 ps
hold slack                          engine +5.2 ps, top +7.6    engine +6.6 ps, top +7.0
                                    ps                          ps
static IR drop, top                 1.66% (VDD), 1.51% (VSS)    1.82% (VDD), 1.71% (VSS)
power, TT                           258.3 mW                    283.2 mW
cells synthesized, top              48,131                      50,954
dimension time                      1,609 mean, 1,685 worst     1,609 mean, 1,685 worst
coverage of the patched copy        99.86% lines, 99.31%        99.86% lines, 99.31%
                                    branches
                                    branches
mutants, top                        30 of 30, 17 of 20          30 of 30, 16 of 20
mutants, engine                     29 of 30, 18 of 20          29 of 30, 18 of 20
==================================  ==========================  ==========================

Design rule draws beside the whole runs, with ``--only drc --seed N``,
found no judged marker. ``flow/drc_windows.py`` counts the windows that
they covered: engine 62 of 126 in 5 draws for release 1.5 and 64 for
release 1.6; top 207 of 782 in 2 draws for release 1.5 and 215 for
release 1.6.

Project checks
--------------

Each ran on the final layouts above with ``SPARES=1`` or ``GRADE=1100``:

================================  ==========================================  ==========================================
check                             release 1.5                                 release 1.6
================================  ==========================================  ==========================================
``make slvt-share``               engine 12.9%, top own 4.0%, whole 7.8%      engine 11.3%, top own 6.7%, whole 8.7%
``make scan-shift``               8 chains flushed; 26 and 86 free spare      8 chains flushed
                                  flip-flops outside them
``make xprop``                    2,758 samples, 0 unknown, and the cut       the same
                                  copy fails
``make reset-reach``              passes, the input FIFO's words held as      the same sources
                                  listed; self-test passes
``make clock-report``             clk_core 310.1 to 372.9 ps, skew 62.8 ps;   clk_core 313.8 to 362.8 ps, skew 49.1 ps;
                                  boundary -30.1 to -11.3 ps; clk_grid        boundary -21.8 to -9.3 ps; clk_grid
                                  141.0 to 151.6 ps, skew 10.6 ps             122.5 to 124.9 ps, skew 2.4 ps
``make rule-report``              0 at both levels                            0 at both levels
``make floorplan-final``          passes at both levels                       passes at both levels
``make readback``                 margins 363.5, 38.6, 214.0, 107.6 ps        margins 287.6, 26.0, 211.0, 130.2 ps
``make spare-report``             reach 28.40 um logic, 27.00 um and 26.95    no spares
                                  um flip-flops at the top, 27.94 and 26.84
                                  um in the engine; capacity 85 of 85 on 210
                                  free gates; self-test passes
``make spares-placed``            engine +0.22, top -0.06 points              no spares
``make abstract-as-released``     the engine abstract equals the reference's  not run
``make flat-timing``              setup +46.7 ps at SS, hold +5.1 ps at FF,   setup +43.2 ps at SS, hold +6.6 ps at FF,
                                  both modes                                  both modes
================================  ==========================================  ==========================================

The read-back margins are, in order, network input setup and hold and grid
output setup and hold. The top's utilization with spares falls below the
reference's because the patched RTL synthesizes fewer cells than release
1.0's.

Not checked
-----------

* No ``make signoff`` from a clean checkout ran on these releases. The
  layouts came from the committed scripts in a working build folder, and
  the sign-off runs above judged them there.
* The route stage's trunk repair rounds did not run on either release, so
  they are tested only by hand, on the first layout at 909 ps, and by the
  flow tests' listing of failing trunk nets.
* The reference build without spares no longer rebuilds release 1.0's
  routed top byte for byte (``c0a2daad`` against ``59f81125``), since the
  tree now moves the three trunk cells that release 1.0 left under straps.
  Its placed layouts, which release 1.5's utilization is judged against,
  are unchanged.
* Neither the bench nor the reset reach check judges a grid reset that
  falls inside a register's setup window, where some bits of the input
  FIFO's write pointer could take the reset and others the write.
