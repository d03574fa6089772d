ECO 2 on release 1.3
====================

ECO 2 mends two faults of the grid reset in ``grid_if``, both reached by
``rst_grid_n`` alone, and makes release 1.4. It is made on the routed top
of release 1.3 (``build/masvingo_fft_spare/7_final``) in the metal layers
alone, with eight of its spare cells. The engines are release 1.3's.

Faults
------

*The lap gate.* Every grid reset set the gate's register, because it was
reset with ``core_run``, the AND of both resets on ``clk_core``. A lap that
the tiles had started early, which waits behind the gate until the
transform's ``LAST`` pass starts, therefore left at once after a grid
reset. The bench's new part ``lap_gate`` of ``test=grid_reset_in`` gives
the case: one node in loopback, a three-entry loop with ``LAST`` on entry
2, lap 1 waiting, and a pulse on ``rst_grid_n``. On release 1.3's RTL::

   cycle 11019: rst_grid_n low for 975 ps between the laps, after 512 grid fragments; the tiles offer the lap again from beat 0
   ERROR at 11034.5 ns, core cycle 11034: the first fragment of lap 1 left in cycle 11032, before pencil 0 of the last pass 2 had its input
   ERROR at 29226.5 ns, core cycle 29226: the second transform: pass 5 gave 0 of its 1024 grid beats in 12000 cycles
   ERROR at 29240.5 ns, core cycle 29240: DROP_DUP reads 64, expected 0
   ERROR at 29268.5 ns, core cycle 29268: PASS_COUNT reads 3, expected 6

*The reset's assertion.* The ``clk_core`` copy of the grid reset comes from
a ``reset_sync``, whose asynchronous clear makes it fall at any phase of
``clk_core``. ``core_run`` gated ``gp_valid``, ``go_ready`` and the input
FIFO's pop with it, and ``gp_valid`` and ``go_ready`` step registers of
``net_tx`` and ``out_path`` that a grid reset does not clear. Near a clock
edge those registers can take different values of the fall: a credit
counter can count a start whose header never leaves, a header can leave
without its payload, and a staging record can be taken in some registers
and not in others. Simulation cannot show this. The sign-off's crossing
check cannot either: it judges crossings between clocks, and the paths
here run from one ``clk_core`` register to others. Run on release 1.3 with
the release's reset entry narrowed, it reported only the crossing into the
``clk_grid`` synchronizer ``u_grid_rst_back``. The project's own reset
reach check (``tests/resets/run.sh``, ``make reset-reach``) follows each
``reset_sync`` output through the logic and fails where it reaches a
register that it does not reset. On release 1.3's RTL::

   resets: u_grid_if.u_grid_rst_to_core.rst_out_n on clk_core: resets 19 registers (1360 bits), clears u_grid_if.u_grid_rst_back
   resets:   u_net_tx: 10 registers (409 bits) in its fan-out are not reset by it
   resets:     first via u_grid_if.grid_rst_at_core_n > u_grid_if.core_run > gp_valid > u_net_tx.gp_go > gp_ready > u_net_tx.start
   resets:   u_out_path: 8 registers (273 bits) in its fan-out are not reset by it
   resets:     first via u_grid_if.grid_rst_at_core_n > u_grid_if.core_run > go_ready > u_out_path.held_taken > u_out_path.can_fetch > u_out_path.stage_read

The other four ``reset_sync`` outputs reset everything that they reach, in
every release.

Change
------

``eco/eco2/rtl.patch`` changes ``grid_if`` alone. The grid reset's
``clk_core`` copy now passes a ``sync_2ff`` (``u_grid_rst_core_sync``)
before ``core_run`` and before ``u_grid_rst_back`` read it, so the
``clk_core`` side takes a grid reset two or three cycles after the fall,
at a clock edge, and leaves it two cycles later than before. The lap gate
is now set by the core reset alone. During a grid reset it opens only for
a lap that the reset cut, whose fragment 0 had left and whose fragment 511
had not, or for a ``LAST`` pass that starts during the reset. The first
cycle of the reset still sees the fragment registers as they were, so the
cut is judged from them. ``eco/source.sh eco1 eco2`` applies release 1.3's
patch and this one to a copy, and synthesis of the copy is the ECO's
reference netlist.

Stage
-----

``make SPARES=1 eco`` runs ``eco/eco2/eco.tcl`` on release 1.3's routed
database and then the flow's finishing stage. It finds the registers by
their RTL names and the released zero test of fragment bits 0 to 5 by its
structure, and makes the change from spares:

===================================  ====================  =======================================
logic                                spare                 inputs
===================================  ====================  =======================================
first stage of the grid reset        ``spare_37_flop_0``   the ``reset_sync`` output (QN)
second stage, and its buffer for     ``spare_25_flop_0``,  the first stage's QN
the lap gate and the scan link       ``spare_25_buf4_0``
fragment count zero                  ``spare_30_and4_0``   the released test of bits 0 to 5, bits
                                                           6 to 8
no lap cut                           ``spare_20_ao22_0``   zero and no fragment waiting, or
                                                           fragment 0 waiting
gate held in a grid reset            ``spare_20_and4_0``   grid reset, core reset released, gate
                                                           shut, no ``LAST`` pass starting
gate free                            ``spare_20_nand2_0``  the two above
lap_open's next state                ``spare_20_and2_0``   the released next state and gate free
===================================  ====================  =======================================

The second stage drives the released inverter that led from the
``reset_sync`` to every ``clk_core`` load, so the rest of the released
logic reads the synchronized level unchanged. Both stages are linked into
scan chain 0 between ``u_grid_if.gp_vc[0]`` and
``u_grid_if.u_out_fifo.entries[3][76]``, each with its scan enable from
the nearest chain register's, and the stage writes the chain list with
them. No cell is added, moved, removed or resized.

Three tries decided the spares:

==========================  ============  ==============  =============  ==================================
spares of the two stages    setup, SS     slew behind     spare report   cause
                            (final)       ``scan_en``
==========================  ============  ==============  =============  ==================================
groups 30 and 34, second    +30.3 ps      62.8 ps         not run        the small flip-flop drove three
stage on three loads                                                     loads to 35 um away; its slew
                                                                         cost 24 ps on the grid
                                                                         fragment registers behind
                                                                         ``core_run``
groups 30 and 34, with      +54.1 ps      62.8 ps         fails reach    the two groups' only ``clk_core``
group 34's buffer                                                        spare flip-flops were used, and
                                                                         351 flip-flops were left beyond
                                                                         30 um of a free one
groups 37 and 25, one       +54.1 ps      146.8 ps        passes         both stages on the link's scan
scan enable                                                              enable, 70 um apart
groups 37 and 25, nearest   +54.1 ps      62.8 ps         passes         this layout
scan enables
==========================  ============  ==============  =============  ==================================

Of the ``clk_core`` spare flip-flops near the reset synchronizer, only
group 25's can be taken with every flip-flop still in reach, so the
second stage stands there and the first in group 37, which holds two.
Release 1.3's top stands at +54.0 ps in the same stage's report.

The router takes 107 untouched nets along with the 28 that the change
touches, 135 in all, among them two clock leaf nets
(``clknet_6_10__f_clk_core`` and ``clknet_leaf_262_clk_core``). The
used spares stand packed in their groups, and the detailed router's repair
moves their neighbours' wires. The clock report of the layout passes with
release 1.3's figures.

Targets
-------

The configuration ``signoff/masvingo_fft_eco2.toml`` includes the top's
locked limits. Its ``[frozen]`` table starts from release 1.3's routed DEF
and keeps ports, pins, pin order, outline, base layers and the clock tree,
so only wires and vias may differ. Its goals: no cell added, moved, removed
or resized, and at most 150 nets rerouted (the 28 touched and the 107
that the router took along in the run that set the bound, with some room).
Its reset crossing entry names the second stage, from which the clock
domain crossing into ``u_grid_rst_back`` now starts, and its reason says
only what the crossing check judges.

Results
-------

The figures come from the ECO's whole sign-off on the layout of this
record, and release 1.3's from its own record.

========================  ==================  ==================
figure                    release 1.3         ECO 2
========================  ==================  ==================
cells added, moved,                           0, 0, 0, 0
removed, resized
nets rerouted                                 135
setup slack, SS           +75.7 ps            +72.9 ps
hold slack, FF            +6.9 ps             +6.9 ps
flat setup and hold       +57.1 ps, +5.1 ps   +57.1 ps, +5.1 ps
skew, clk_core through    60.0 ps             60.0 ps
the partitions
static IR drop            1.65% VDD,          1.65% VDD,
                          1.50% VSS           1.50% VSS
power, sustained          258.4 mW            258.4 mW
workload, TT
dimension time            1,609 mean, 1,685   1,609 mean, 1,685
                          worst (router: 8    worst (router: 15
                          credits, 1 cycle)   credits, 10 cycles)
wire length               558,887 um          559,537 um
router rule violations    0                   0
DRC, judged markers       0                   0
LVS                       clean               clean
========================  ==================  ==================

The first whole run (``signoff run signoff/masvingo_fft_eco2.toml -j 8``)
passed every check but ``record``, since ``runs/signoff.csv`` had no row
for the ECO::

   PASS  frozen       6 of 6 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 656 s
   PASS  crossings    5 of 5 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 3850 s
   PASS  drc          3 of 3 items passed, 4126 s
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for masvingo_fft_eco2: run once with --record, and commit it
   SIGNOFF FAIL masvingo_fft_eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The rows were written by a run of the checks that give the main figures
(``--only bench,size,placement,routing,slack,exceptions,power --record``),
and a second whole run judged the layout against them:

::

   PASS  frozen       6 of 6 items passed, 519 s
   PASS  equiv        6 of 6 items passed, 628 s
   PASS  crossings    5 of 5 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 3959 s
   PASS  drc          3 of 3 items passed, 4283 s
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... nets_rerouted=135 ... power_mw=258.39 ... setup_slack_ns=0.072894 hold_slack_ns=0.006921 ...
   SIGNOFF PASS masvingo_fft_eco2: 32 passed; not applicable: antenna, faults

Release 1.3's engine, signed off again in the same build, gave
``SIGNOFF PASS fft_engine_spare-7_final: 29 passed``. None of these runs
came from a ``make signoff`` from a clean checkout.

The mutant draw caught 30 of 30 and 15 of 20 in control logic. The five
survivors are the release's (90, 98, 99, 102 and 110), argued in
*Surviving mutants of the top*. The coverage is 99.86% of lines and 99.31%
of branches.

The project's own checks on the ECO's layout passed: the spare report with
the list of used spares (every cell within 30 um of a free spare of its
kind, worst ``clk_core`` flip-flop 27.00 um), the scan shift of all six
chains of the top (chain 0 with 4,491 flip-flops) and both of the engine,
the reset reach check on the ECO's RTL, the four-state reset check, flat
timing in both modes (setup +57.1 ps at SS, hold +5.1 ps at FF), the clock
report, the rule report (0 low trunk segments, padding or reserved-track
faults), the floorplan check against release 1.0's routed top (utilization
+0.31 points, as release 1.3), the SLVT share and the read-back of the
views (351.0 ps of setup and 45.3 ps of hold left at the network input,
185.5 ps and 135.8 ps at the grid output, as release 1.3). The abstract
written from the layout is ``views/masvingo_fft.lef`` byte for byte.

.. image:: masvingo_fft_eco2.png

The picture (``make SPARES=1 eco-picture``) shows the grid interface and
the lap gate, 80 x 48 um, with the eight used spares highlighted among the
released cells.

Router latency
--------------

The released benches model a router that grants 8 output credits per VC
and pulses each in the cycle after its flit. The corrected contract lets a
router grant ``C`` credits, 8 to 15, and take up to ``C - 5`` cycles, so
ECO 2's bench takes the grant and the latency as settings
(``+out_credit_grant``, ``+out_credit_latency``) and runs the workload at
the slowest router that the contract allows, 15 credits at 10 cycles. Each
credit is pulsed exactly that many cycles after its flit, later only where
the model's network is full. The workload on ECO 2's copy:

=======================  =====================  ====================  ======
credits, cycles          ``dimension_cycles``   pencil maps alone     result
                         (worst)                (worst)
=======================  =====================  ====================  ======
15, 10                   1,609 (1,685)          1,536 (1,536)         pass
13, 8                    1,609 (1,685)          1,536 (1,536)         pass
8, 3                     1,609 (1,685)          1,536 (1,536)         pass
8, 1                     1,609 (1,685)          1,536 (1,536)         pass
8, 8, outside the        2,929 (3,236)          2,805 (2,806)         fails
contract
=======================  =====================  ====================  ======

At 8 credits and 8 cycles the run fails on its first window::

   passes 2 to 3 took 2806 cycles, over the limit of 1700 a pass

The same bench on release 1.3's RTL gives 1,609 and 1,685 at 15 credits
and 10 cycles, so the figure holds for the earlier releases' transmit
path too. The sign-off's ``bench_dimension_cycles`` of ``masvingo_fft_eco2``
comes from the 15-credit, 10-cycle run.

Not checked
-----------

The bench's ``lap_gate`` part times the gate to about 13 cycles: it holds
the first fragment of lap 1 to pencil 0 of the ``LAST`` pass having its
input and reads ``PASS_COUNT`` 13 cycles after the fragment. A ``LAST``
pass that starts during the reset, other cut points and a sweep of pulse
lengths are not run. Its windows on ``grid_in_ready`` and
``grid_out_valid`` after a reset were drawn for two synchronizer edges and
are looser for the grid reset's four. The reset reach check reads the RTL,
not the layout's netlist, whose equivalence with the RTL the sign-off
proves.

The design rule draw of the whole run checked 31 of the 55 windows that
the change touches (``eco/eco1/drc_windows.py`` with ``--before``,
``--after`` and the ECO's change list, its spare lines read as cells, on
the run's ``drc`` folder). The other 24 rest on the router's own rule
check, which found no violation. No further draw was made.

The argument for survivor 102 assumes that a grid reset empties both
sides of the input FIFO at once. In ECO 2 the ``clk_core`` side reads on
for two or three cycles after the fall, and in that time it could read
the word that the mutant lets a beat offered during the reset overwrite.
No run offers a beat at that moment, so the mutant may change a fragment
in that window, and the argument holds only outside it.
