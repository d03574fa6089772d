Integration notes
=================

This chapter is for you if you place Masvingo-FFT in a node. It lists what
the block expects from the node and what it gives, beyond the port tables
in :doc:`interface`.

Views
-----

The release views of ``masvingo_fft`` are committed in ``views/``. They are
written from the routed layout alone by ``make top-views``, which ``make
all`` runs, and the sign-off fails when a committed view differs from the one
just rebuilt. A view holds no date and no path of the machine that wrote it,
so the same layout gives the same bytes.

=============================  ==================================================
file                           contents
=============================  ==================================================
``masvingo_fft.lef``           the abstract: outline, pins, obstructions and
                               supply pins
``masvingo_fft_func_ss.lib``   timing view of the functional mode at the slow
                               corner, and likewise ``_tt`` and ``_ff``
``masvingo_fft_shift_ss.lib``  timing view of scan shift at the slow corner, and
                               likewise ``_tt`` and ``_ff``
=============================  ==================================================

Each timing view is written in a session of its own with one corner loaded,
from constraints without a driving cell on the ports, so that no driver
delay is counted twice. Its header gives the mean clock arrival at the
block's registers at that corner, measured from the clock pin, which the
port budgets count from. The early delays of a clock-to-output arc stand in
its timing group with ``sdf_cond "1'b1"``. The staging SRAMs have a typical
timing view only, so the header names every figure that rests on it as an
estimate, such as a minimum period whose worst internal path starts or ends
at a staging bank. It also names the arcs that start or end inside an
engine, which take the engine's own view.

``make views`` adds the rest of the hand-off under ``build/views/``, once
the sign-off has judged the present layout of both levels:

=================  ============================================================
view               contents
=================  ============================================================
GDS                the merged layout, partitions included, with each kit
                   cell's shapes once
LEF, Liberty       copies of the release views
netlist            the routed Verilog netlist of the top and of ``fft_engine``
SPEF               parasitics of each level at each corner, as the sign-off
                   extracted them
SDC                the constraints of each mode, ``masvingo_fft_func.sdc`` and
                   ``masvingo_fft_shift.sdc``, with the register that the port
                   budgets count from named
rule report        the manufacturability rule report of both levels
=================  ============================================================

The SDC files are written for timing the routed netlist with its
parasitics, so they set the clocks propagated and keep the block's own
driving cell and load on the ports. They need no procedures of their own.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0. A write of any
value to ``DROP_DUP``, ``DROP_RANGE``, ``DROP_BAD`` or ``DROP_STATUS`` now
clears that counter, as the register map in :doc:`interface` gives. Nothing
else changes for the node. The abstract is the same file, byte for byte,
because the ECO moves no pin, adds no obstruction and keeps the outline,
and the sign-off compares the abstract written from the ECO's layout with
the committed ``views/masvingo_fft.lef``. Only the timing views are new.

==================================  ===========================================
release 1.1 view                    use
==================================  ===========================================
``masvingo_fft.lef``                unchanged, keep the one you placed
``masvingo_fft_eco1_func_ss.lib``   functional mode at SS, and likewise
                                    ``_tt`` and ``_ff``, in place of
                                    ``masvingo_fft_func_*.lib``
``masvingo_fft_eco1_shift_ss.lib``  scan shift at SS, and likewise ``_tt`` and
                                    ``_ff``, in place of
                                    ``masvingo_fft_shift_*.lib``
==================================  ===========================================

Each ECO view has the release view's cell and pins under a library name of
its own (``masvingo_fft_eco1_func_ss`` and so on), so that you can load both
while you compare them. The ECO adds 85 cells inside the configuration unit
and reroutes the nets around them, and no value of the slow views moves by
more than 1.9 ps from release 1.0. ``make eco-handoff`` writes the rest of the
release 1.1 hand-off under ``build/views_masvingo_fft_eco1/``: the merged
GDS, the netlists, the SPEF of each level and corner, the SDC of each mode
and the rule report, with the engine's files as released. Software that
must also run on release 1.0 can clear a counter by a reset of
``clk_core`` only.

Release 1.2, speed grade 1100
-----------------------------

Release 1.2 is a second grade of the block with ``clk_core`` at 1.1 GHz
(909 ps). It is a new synthesis, placement and routing of release 1.1's
RTL, ECO 1's change included, and it keeps the outline and every pin of
release 1.1. The abstract written from its routed layout is the committed
``views/masvingo_fft.lef`` byte for byte, and the grade's sign-off fails if
it is not, so one node floorplan takes either grade. Only the timing views
differ.

=====================================  ===========================================
release 1.2 view                       use
=====================================  ===========================================
``masvingo_fft.lef``                   unchanged, keep the one you placed
``masvingo_fft_1100_func_ss.lib``      functional mode at SS, and likewise
                                       ``_tt`` and ``_ff``, with ``clk_core`` at
                                       909 ps
``masvingo_fft_1100_shift_ss.lib``     scan shift at SS, and likewise ``_tt``
                                       and ``_ff``
=====================================  ===========================================

The grade's views have the release view's cell and pins under library names
of their own, so that you can load both grades side by side. ``make
GRADE=1100 views`` writes the rest of the hand-off under
``build/masvingo_fft_1100/handoff/``: the merged GDS, the routed netlists
of the top and of ``fft_engine``, the SPEF of each level and corner, the
SDC of each mode with ``CLK_CORE_PERIOD`` set to 909, the engine's
abstract and timing views as the top reads them, and the rule report of
both levels.

The node sees these changes at the boundary:

* ``clk_core`` is 909 ps. ``clk_grid`` stays at 800 MHz and scan shift at
  100 MHz, with the same uncertainties.
* The ``net_`` and ``grid_`` port budgets stay at 400 ps and 600 ps
  outside the block, so the node's own constraints change only in the
  clock period.
* The crossings between ``clk_core`` and ``clk_grid``, the Gray pointers,
  the reset lines and the output FIFO's words into ``grid_out_data``, are
  bounded by one ``clk_core`` period, 909 ps, in place of 1,000 ps.
* Inside the block, each engine partition's ports take 440 ps outside and
  439 ps inside, in place of 500 ps and 470 ps. This split is internal and
  needs nothing from the node.

The grade's clock arrives a few picoseconds later than the release's. The
mean arrival at the block's registers is 274.7 ps on ``clk_core`` and
91.6 ps on ``clk_grid`` at SS, and 170.8 ps and 57.3 ps at FF, as the
views' headers give. Balance the node's registers to those means when you
use the grade's views. The read-back of the grade's views (``make
GRADE=1100 readback``) leaves these margins when the node's side takes the
whole budget:

=================  ======  ===========  ===========
link               check   release 1.1  release 1.2
=================  ======  ===========  ===========
network input      setup   347.9 ps     297.0 ps
network input      hold    45.0 ps      23.9 ps
grid output        setup   174.6 ps     171.6 ps
grid output        hold    152.6 ps     162.7 ps
=================  ======  ===========  ===========

The release 1.1 column was read from ``views/masvingo_fft_eco1_*`` with the
same script, and equals release 1.0's. The grade's power in the sustained
workload is 283.2 mW at TT, about 10% more than release 1.1's 257.5 mW.
Its static IR drop is 0.76% inside an engine and 1.81% (VDD) and 1.65%
(VSS) at the top, with each SRAM counted at 4.4 mW, within the same 1% and
2% split and with the same feed pattern (see Power).

Release 1.3, spare cells
------------------------

Release 1.3 is the 1.0 GHz product laid out again with spare cells in both
levels, so that a later functional fix can be made in the metal layers
alone. Its function is release 1.1's, ECO 1 included, and it keeps the
outline and every pin of release 1.1. The abstract written from its routed
layout is the committed ``views/masvingo_fft.lef`` byte for byte, and its
sign-off fails if it is not. It behaves as release 1.1 at the ports and
takes the same node floorplan, and only it can be changed without new base
layers. For a new tape-out at 1.0 GHz take release 1.4, which is release
1.3 with ECO 2 in its metal layers. Releases 1.0 and 1.1 stay valid for
the nodes that have placed them, with the grid reset faults that release
1.4 mends.

=====================================  ===========================================
release 1.3 view                       use
=====================================  ===========================================
``masvingo_fft.lef``                   unchanged, keep the one you placed
``masvingo_fft_spare_func_ss.lib``     functional mode at SS, and likewise
                                       ``_tt`` and ``_ff``
``masvingo_fft_spare_shift_ss.lib``    scan shift at SS, and likewise ``_tt``
                                       and ``_ff``
=====================================  ===========================================

``make SPARES=1 views`` writes the rest of the hand-off under
``build/masvingo_fft_spare/handoff/``: the merged GDS, the routed netlists
of the top and of ``fft_engine``, the SPEF of each level and corner, the
SDC of each mode, the engine's abstract and timing views, and the rule
report of both levels. The mean clock arrival at the block's registers is
169.5 ps on ``clk_core`` and 58.7 ps on ``clk_grid`` at FF and 281.4 ps and
93.7 ps at SS, as the views' headers give. The read-back of these views
(``make SPARES=1 readback``) leaves 351.0 ps of setup and 45.3 ps of hold
at the network input, and 185.6 ps of setup and 135.8 ps of hold at the grid
output, against 347.9, 45.0, 174.6 and 152.6 ps for release 1.1.

Spare inventory
~~~~~~~~~~~~~~~

Each engine copy holds 13 groups and the top's own logic 40, 12 of them
weighted toward the cells of a control fix. The kinds of each group, the
way their inputs are tied and the rules that set their number are in
:doc:`plan` (Spare cells). Every spare is named ``spare_<group>_<kind>_<index>``
(for example ``spare_20_and2_3``), its group's ties ``spare_<group>_tiehi``
and ``spare_<group>_tielo``, and ``make SPARES=1 spare-report`` lists every
group with its place, kinds, ties and clocks. A group's place is the centre
of its cells in the level's own frame, so add the partition's place and
orientation for an engine copy.

=======  ===========================================================  ======  ==================
level    groups (place in um)                                         cells   flip-flops
=======  ===========================================================  ======  ==================
engine   0 (40.5, 2.8), 1 (91.8, 2.8), 2 (108.0, 2.8), 3 (5.4,        15      2 on ``clk_core``,
         19.0), 4 (124.2, 21.7), 5 (72.9, 24.4), 6 (32.4, 35.2),              ahead of the
         7 (75.6, 43.3), 8 (108.0, 43.3), 9 (21.6, 48.7), 10 (67.2,           datapath gate
         64.9), 11 (21.6, 67.6), 12 (110.7, 67.6)
top      weighted: 16 (140.4, 137.8), 17 (186.3, 145.9), 18 (151.2,   31      2 on ``clk_core``
         162.1), 27 (280.8, 202.6), 31 (270.0, 205.3), 37 (159.3,
         218.8)
top      weighted: 20 (143.1, 186.4), 25 (94.5, 199.9), 26 (83.7,     31      1 on ``clk_core``,
         202.6), 30 (110.7, 205.3), 34 (121.5, 208.0)                         1 on ``clk_grid``
top      22 (48.6, 189.1), 36 (51.6, 218.8)                           15      1 on ``clk_core``,
                                                                              1 on ``clk_grid``
top      the other 27 groups: 12 along the spine (x 143 to 192        15      2 on ``clk_core``
         um), 6 in the channels between the partitions (y 92.9
         um) and 9 across the north strip
=======  ===========================================================  ======  ==================

The drop counters of ``cfg`` are centred at (129.5, 204.2) um, and 162
free spare gates lie within 60 um of them, enough for ECO 1's 85 cells with
about a fifth to spare.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change is made on the routed database of the level that
changes (``build/fft_engine_spare/7_final.odb`` or
``build/masvingo_fft_spare/7_final.odb``) and touches nothing but wires
and vias. ECO 2 (release 1.4, ``eco/eco2/eco.tcl``) is made this way:

#. Pick free spares near the logic that changes from the spare report,
   and list them, one instance name a line, in the change's list of used
   spares.
#. Clear ``dont_touch`` on each spare gate and tie before you connect it
   (``$inst setDoNotTouch 0``). The database refuses to disconnect a pin of
   a ``dont_touch`` cell. Clearing the flag changes no layer.
#. Disconnect the spare's inputs from its group's tie nets and connect them
   and its output to the logic. An input that the fix does not need stays
   on its tie. A spare flip-flop is already on a leaf of its clock's
   ungated tree. Once used, it is held to the chain rules like any
   register, so link its SI and SE into the nearest chain as well.
#. Route the touched nets again: global routing from the database with
   ``-start_incremental``, ``odb::dbWire_destroy`` on every net whose pins
   changed, ``-end_incremental``, detailed routing, then the flow's final
   stage. Change no cell's place or master.
#. Sign the change off with a configuration whose ``[frozen]`` table
   starts from release 1.3's routed DEF and keeps ``base_layers``,
   ``ports``, ``pins``, ``pin_order`` and ``outline``, so that only wires
   and vias may differ.
#. Run the spare report on the changed layout with the list of used spares
   (``make SPARES=1 SPARES_USED=FILE spare-report`` for a layout in the
   release's build folders, or ``flow/spare_report.py LEVEL DUMP --used
   FILE`` on the dump that ``flow/spare_dump.tcl`` writes from the
   changed database). It holds each listed spare to the rules of ordinary
   logic, fails on any spare that drives a load but is not listed, and
   still demands reach and kinds of the spares left free. Take a spare
   flip-flop from a group that keeps another one on the same clock, or
   check the reach before you route: the first try of ECO 2 took the only
   ``clk_core`` spare flip-flop of two neighbouring groups, and 351
   flip-flops were left beyond 30 um of a free one.

The speed grade has no spare cells in this release.

Release 1.4, ECO 2
------------------

Release 1.4 is release 1.3 changed in its metal layers alone by ECO 2,
with eight of its top's spare cells. It mends two faults of the grid
reset that releases 1.0 to 1.3 share:

* Every grid reset opened the lap gate for the next lap, so a lap that
  the tiles had started early left at once and the next transform could
  be lost. A grid reset now opens the gate only for a lap that it cut
  (see Grid port).
* The ``clk_core`` copy of the grid reset clears at once, and it gated the
  transmit arbiter and the staging records, which it does not reset, at
  any phase of ``clk_core``. A credit count, a packet on the link or a
  staging record could then take the fall in some registers and not in
  others. The copy now passes two ``clk_core`` flip-flops first, so the
  ``clk_core`` side takes a grid reset two or three cycles after the fall
  and only at a clock edge.

Take release 1.4 wherever release 1.3 would go. It keeps release 1.3's
outline, pins, cells and places, so the abstract is the committed
``views/masvingo_fft.lef`` byte for byte, the engine is release 1.3's,
and only the top's wires, vias and timing views change:

=====================================  ===========================================
release 1.4 view                       use
=====================================  ===========================================
``masvingo_fft.lef``                   unchanged, keep the one you placed
``masvingo_fft_eco2_func_ss.lib``      functional mode at SS, and likewise
                                       ``_tt`` and ``_ff``
``masvingo_fft_eco2_shift_ss.lib``     scan shift at SS, and likewise ``_tt``
                                       and ``_ff``
=====================================  ===========================================

``make SPARES=1 eco-handoff`` writes the rest of the hand-off under
``build/views_masvingo_fft_eco2/``. The mean clock arrival at the block's
registers is release 1.3's (169.5 ps on ``clk_core`` and 58.7 ps on
``clk_grid`` at FF, 281.4 ps and 93.7 ps at SS), and the read-back of the
views (``make SPARES=1 eco-readback``) leaves 351.0 ps of setup and
45.3 ps of hold at the network input, and 185.5 ps of setup and 135.8 ps
of hold at the grid output.

The two spare flip-flops that now carry the grid reset are on scan chain
0, which holds 4,491 flip-flops instead of 4,489. The spares that ECO 2
used are listed in ``build/masvingo_fft_eco2/spares_used.txt``, and every
flip-flop and logic cell of the top is still within 30 um of a free spare
of its kind.

Placement
---------

The block is a 3:2 rectangle of 333.72 x 222.48 um. The ``net_`` pins and
``clk_core`` are in the middle of the north edge, next to the router, on
M5. The ``grid_`` pins and ``clk_grid`` are on the west edge, toward the
compute tiles, on M4. Place the block in R0 with its origin at a multiple
of 0.192 um in x and 0.048 um in y from the kit's track origin, so that its
pins and its reserved tracks fall on your tracks.

Routing inside the block uses M1 to M7. Every fourth M7 track over the
block is left empty for node-level routing, starting at x = 0.016 um in the
block's frame with a pitch of 0.256 um. Every fourth M6 track over each
partition is left empty too. The block's M6 tracks run 4 nm above the
kit's (y = 0.020 um plus a multiple of 0.064 um in the block's frame), so
that the mirrored partitions land on them, and your M6 tracks must be moved
the same way before you route on those. The abstract blocks M1 to M7 over
the whole block but for these tracks, and blocks M8 where the block's
supply mesh runs. Its obstructions around the reserved tracks carry a
design rule width of 0.032 um, the width of every shape of those layers
inside the block. Without it the router spaces a wire from them as from a
wide shape, and no reserved track is usable.

M8 and M9 carry the block's power mesh. The VDD and VSS pins are the M9
straps, 1.6 um wide, so connect the node's supply to them from above,
through V9 from your Pad straps.

Read-back
~~~~~~~~~

``make readback`` reads the committed LEF and the functional Liberty at SS
and FF into an empty node of 460.8 x 331.2 um with the kit's views alone,
as you would. It places the block at (64.32, 51.84) um and feeds it from Pad
straps through its M9 pins. It moves the node's M6 tracks 4 nm up onto the
block's, then routes two sets of node signals on M2 to M7:

* eight signals from north to south across the block, on the reserved M7
  tracks
* four signals from west to east along ``u_engine_nw``, whose outline is
  (1.104, 94.848) to (135.024, 184.218) um in the block's frame, on the
  reserved M6 tracks over it

Walls on M1 to M7 stand in for the node's neighbours in the strips north
and south of the block, from 3 um inside the partition's west end to 3 um
inside its east end, so that the second set can pass them only over the
block. The script then times two links with the node's registers clocked at
the block's mean arrival, setup with the slow view and hold with the fast
one:

=================  =========  =============  ======================================
link               clock      budget         path
=================  =========  =============  ======================================
network input      clk_core   0 to 400 ps    node register into ``net_in_valid``
grid output        clk_grid   0 to 600 ps    ``grid_out_valid`` into node register
=================  =========  =============  ======================================

The clocks have periods of 1.0 and 1.25 ns with the specification's
uncertainty (30 and 37 ps for setup, 10 ps for hold) and are propagated,
because the timer takes the block's own clock tree delay out of its arcs on
an ideal clock. The margin is what is left when the node's side takes the
whole budget, its most for setup and its least, 0 ps, for hold. The
read-back of the release 1.0 views at 9d50907 (``make readback``, view set
``release``) gave:

=================  ======  ==========  ==========  ===========
link               check   node side   slack       margin
=================  ======  ==========  ==========  ===========
network input      setup   137.5 ps    610.4 ps    347.9 ps
network input      hold    63.0 ps     108.0 ps    45.0 ps
grid output        setup   14.3 ps     760.4 ps    174.6 ps
grid output        hold    -0.8 ps     151.8 ps    152.6 ps
=================  ======  ==========  ==========  ===========

The same run found 1,304 open M7 tracks over the block and 349 open M6
tracks over each partition, routed with no rule violation, and took each
west-to-east signal over 130 to 131 um of ``u_engine_nw`` on two to four of
its reserved tracks, with short M7 jogs between them.

The script fails when a link pin lies off its edge, when fewer than every
fourth M7 track over the block or M6 track over a partition is open, when
the signals do not route, when a north-to-south signal does not cross on an
open M7 track, when a west-to-east signal does not pass the walls on M6 or
runs over the block on an M6 track that is not open, or when a margin or
slack is negative. The same target runs it on broken copies of the
abstract and of the fast view, which the scripts in ``tests/cases/`` write,
and expects each to fail:

=================  ===================================================
case               copy
=================  ===================================================
``blocked``        M7 blocked over the whole block
``wide``           obstructions without their design rule width
``mispinned``      ``net_in_valid`` moved to the south edge
``closed``         the reserved M6 tracks closed over every partition
``closed_north``   the reserved M6 tracks closed over the north
                   partitions, so that the signals turn to ``u_engine_sw``
``hold_input``     the hold time of ``net_in_valid`` raised by 100 ps
``hold_output``    the delays to ``grid_out_valid`` cut to a tenth
=================  ===================================================

The views of an ECO are read back with ``make readback
READBACK_VIEWS=eco1``, which reads ``masvingo_fft_eco1_func_ss.lib`` and
``masvingo_fft_eco1_func_ff.lib`` with the same LEF and fails if either is
missing. Each view set writes its logs under ``build/readback/``. The
read-back routes on the M6 tracks of one partition only, and it times one
input and one output pin of each link.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_grid`` at 800 MHz, asynchronous to
each other. Scan shift runs both clocks at 100 MHz. The insertion delay
from each clock pin to every sink inside the block, SRAMs included, is at
most 600 ps at the slow corner with derates, so that you can balance it
with the router and the tiles. The routed layout of the release gives, at
SS on its extracted wires:

============  =====================  ==========  ===========================
clock         insertion delay        skew        sinks
============  =====================  ==========  ===========================
``clk_core``  296.9 to 346.3 ps      49.4 ps     11,374 at the top, 8,888 in
                                                 the partitions, 28 SRAMs
``clk_grid``  117.0 to 120.7 ps      3.6 ps      1,062
============  =====================  ==========  ===========================

These come from the flow's clock report through the partitions, in the
sign-off run of release 1.0 (see :doc:`release`). The port budgets count
from the mean arrival at the block's registers, which the header of each
timing view gives for its corner. Balance the node's launching and capturing registers to that
mean, not to the clock pin.

Network link
------------

``rst_core_n`` resets the link as well as the block. While it is low, the
router must clear its credit counts for this port and stop sending. After
release, the block grants 8 credits on each VC as 8 pulses and drops every
flit of a VC until a header flit arrives on it. The block's own credit
counters for the output start at 0, so the router must grant its credits
after the reset too, and must return none for a flit that the block sent
before the reset: a late one would add to the fresh grant, and a count
over 15 stalls the VC.

A reset of one node in the middle of a transform clears its landing records
and its landed pencils, while its peers go on sending fragments of that
transform. Those fragments would later count as duplicates of the restarted
transform's own. Reset every node of the exchange together, or only while
the exchange is quiet.

The block's network inputs are registered at the port and its outputs come
from registers. Each has a budget of 400 ps outside the block, counted from
the mean clock arrival at the block's registers.

The link has four VCs, each with its own credit line. Data fragments use
VCs 0 to 2 by their pass tag, and configuration and status packets VC 3.
The router and the network must keep the four VCs apart end to end,
because a fragment two passes ahead can wait at the head of its VC for a
long time, and the exchange stays free of deadlock only while the other
three VCs flow past it.

Without contention, the credit for a flit returns at most 8 cycles after the
flit arrives, so an 8-entry buffer per VC in the router keeps the link
busy. :doc:`interface` lists the contention cases.

All packets of one pass travel on one VC, so the block sends a flit in every
cycle only while the router's credits for that VC keep up. The block
registers each ``net_out_credit`` pulse at the port, counts it a cycle later
and starts a packet only with 3 credits, so a returned credit is usable 3
cycles after its pulse. The router must grant ``C`` credits per VC, at least
8 and at most the 15 that the block counts, and return each output credit
within ``C - 5`` cycles of the cycle in which its flit is on ``net_out_*``
(3 cycles with 8 credits, 10 with 15), without contention. A slower return
leaves the link idle and lengthens the dimension time, but loses nothing.

Grid port
---------

The grid port is a plain valid/ready interface on ``clk_grid`` with 600 ps
outside the block on each side. ``grid_in_ready`` and ``grid_out_valid``
stay low until both resets have been released in both domains.

The tiles send one lap of 2,048 points for each transform. A lap after the
first is taken only after the previous transform's last pass has started,
so ``grid_in_ready`` can stay low for a whole pass if the tiles start the
next lap early.

A grid reset drops the lap in progress, and the tiles give it again in
full. The block sends the copy at once when the reset cut the lap, that is
when its fragment 0 had left before the ``clk_core`` side took the reset
and its fragment 511 had not, and otherwise holds it at the gate like any
later lap. The tiles cannot see from the ports when fragment 511 leaves,
so assert ``rst_grid_n`` only while a lap is being given, after its beat 0
and before its beat 1023 has been taken, and then give that lap again from
beat 0. The copy also needs every pencil of the cut lap's pass still
waiting: once that pass has started, resent fragments wait two passes
ahead or are dropped as out of range, and the exchange can stall.

Reset and configuration
-----------------------

Bring the block up in this order:

#. Assert ``rst_core_n`` and ``rst_grid_n`` with both clocks running, and
   clear the router's credit counts for this port. Assertion acts at once,
   so the length of the pulse does not matter.
#. Release both resets. Each is released through a synchronizer in each
   domain. The block then grants 8 credits on each VC as 8 pulses, and
   ``grid_in_ready`` rises once both domains are out of reset.
#. Grant the block the router's credits, 8 to 15 per VC (see Network
   link).
#. Configure the block with configuration packets on VC 3: write
   ``NODE_ID``, the whole pass table (the reset values of ``NEXT`` break
   the rule on ``tag mod 3``), the grid map and ``GRID_TAG``, then set
   ``CTRL.RUN``. Writes and status reads are executed in arrival order,
   so a status read after the writes confirms them.
#. Send the first lap of grid input.

Every node of one exchange must be reset and configured before any of them
sends its first fragment. :doc:`interface` gives the register map, the
effects of each reset alone, and the outcome of an access in the first cycle
after a reset.

Rules of use
------------

The block is free of deadlock and gives the results of the reference model
only while the node keeps these rules. Each is stated in full under the
section named, in :doc:`interface` or in this chapter:

* Any three consecutive entries of a loop in the pass table have different
  values of ``tag mod 3``, and a loop holds at least three entries (Pass
  sequence).
* No node starts the next lap of grid input before every node has started
  the ``LAST`` pass of the transform before, and ``GRID_TAG`` is written at
  that point (Pass sequence, Grid port).
* ``NEXT`` and ``LAST`` of an entry change only while no pass of that entry,
  nor of the two before it, is running or landing (Pass sequence).
* The map of an entry is written only while no pass of that entry can
  start, because a pass takes its three registers as they stand when its
  first pencil starts (Pass sequence, Where requests meet).
* The router and the network keep the four VCs apart end to end (Network
  port, Network link).
* After a core reset the router returns no credit for a flit that the block
  sent before it (Network link).
* A grid reset comes only while a lap is being given, before its last beat
  and before its pass has started, and the tiles then give that lap again
  in full (Grid port).
* A reset of one node is a reset of its link, and every node of an exchange
  is reset together or only while the exchange is quiet (Network port,
  Resets).

Estimates
---------

The staging SRAM (``fakeram_256x64``) has a typical timing view only, which
the flow and the sign-off derate by 10% at every corner. Every figure whose
path starts or ends at a staging bank or an engine bank is an estimate to
that degree. The header of each timing view names the figures that rest on
it. The block's power comes from the sustained workload at TT with 4 mW
for each SRAM, and its IR drop from the feed pattern below. The design rule
check draws a sample of the die's windows. Five draws at each level found
no judged marker, and together they covered about 281 of the top's 782
windows of 10 um and 81 of the engine's 126. On release 1.2's layouts five
draws a level covered 279 and 64, with no judged marker.

Power
-----

The block has one supply pair, VDD and VSS. The specification's 3% static
IR drop is shared between the levels: 2% for the top's grid and 1% inside
each partition, with each SRAM counted at 4 mW. The node's grid above the
block's M9 straps is not part of that budget.

The top's drop is analysed with the supply fed from 12 um pads on a 25 um
grid, VDD and VSS alternating like a checkerboard, each pad landing on the
M9 straps of its own net beneath it. Your feed into the M9 straps must be at
least that dense, or the 2% no longer holds.
