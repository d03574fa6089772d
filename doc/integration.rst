Integration notes
=================

This chapter is for you if you place Masvingo-FFT in a node. It lists what
the block expects from the node and what it gives, beyond the port tables
in :doc:`interface`.

Views
-----

The release views of ``masvingo_fft`` are committed in ``views/``. They are
written from the routed layout alone by ``make top-views``, which ``make
all`` runs for both releases, and each release's sign-off fails when a
committed view differs from the one just rebuilt. A view holds no date and
no path of the machine that wrote it, so the same layout gives the same
bytes.

=====================================  ==================================================
file                                   contents
=====================================  ==================================================
``masvingo_fft.lef``                   the abstract of both releases: outline, pins,
                                       obstructions and supply pins
``masvingo_fft_spare_func_ss.lib``     release 1.5, timing view of the functional mode at
                                       the slow corner, and likewise ``_tt`` and ``_ff``
``masvingo_fft_spare_shift_ss.lib``    release 1.5, timing view of scan shift at the slow
                                       corner, and likewise ``_tt`` and ``_ff``
``masvingo_fft_1100_func_ss.lib``      release 1.6, the same with ``clk_core`` at 909 ps
``masvingo_fft_1100_shift_ss.lib``     release 1.6, scan shift
=====================================  ==================================================

Each release's views have the cell and pins of the abstract under library
names of their own (``masvingo_fft_spare_func_ss`` and so on), so that you
can load both side by side. Each timing view is written in a session of
its own with one corner loaded, from constraints without a driving cell on
the ports, so that no driver delay is counted twice. Its header gives the
mean clock arrival at the block's registers at that corner, measured from
the clock pin, which the port budgets count from. The early delays of a
clock-to-output arc stand in its timing group with ``sdf_cond "1'b1"``.
The staging SRAMs have a typical timing view only, so the header names
every figure that rests on it as an estimate, such as a minimum period
whose worst internal path starts or ends at a staging bank. It also names
the arcs that start or end inside an engine, which take the engine's own
view.

``make SPARES=1 views`` and ``make GRADE=1100 views`` add the rest of each
release's hand-off under ``build/masvingo_fft_spare/handoff/`` and
``build/masvingo_fft_1100/handoff/``, once the sign-off has judged the
present layout of both levels:

=================  ============================================================
view               contents
=================  ============================================================
GDS                the merged layout, partitions included, with each kit
                   cell's shapes once
LEF, Liberty       copies of the release views, and the engine's abstract and
                   timing views as the top reads them
netlist            the routed Verilog netlist of the top and of ``fft_engine``
SPEF               parasitics of each level at each corner, as the sign-off
                   extracted them
SDC                the constraints of each mode, with the register that the
                   port budgets count from named, and ``CLK_CORE_PERIOD`` at
                   1,000 or 909
rule report        the manufacturability rule report of both levels
=================  ============================================================

The SDC files are written for timing the routed netlist with its
parasitics, so they set the clocks propagated and keep the block's own
driving cell and load on the ports. They need no procedures of their own.

Releases
--------

Two releases are on offer, with the same function and the same abstract:

* **Release 1.5**, at 1.0 GHz, laid out with spare cells in both levels so
  that a later fix can be made in the metal layers alone. Take it for a
  new tape-out at 1.0 GHz, and in place of releases 1.0, 1.1, 1.3 and 1.4.
* **Release 1.6**, speed grade 1100, with ``clk_core`` at 1.1 GHz (909 ps)
  and no spare cells. Take it in place of release 1.2.

Releases 1.0 to 1.4 are withdrawn, because each can lose or corrupt grid
data at a grid reset alone (:doc:`release`, Withdrawn releases). Both
releases on offer keep their abstract byte for byte, and their sign-offs
fail if it is not, so a node that placed one of them keeps its floorplan
and loads the new timing views. For the node, the function differs from
release 1.0's in three ways, which :doc:`interface` gives in full:

* A write of any value to ``DROP_DUP``, ``DROP_RANGE``, ``DROP_BAD`` or
  ``DROP_STATUS`` clears that counter (Register map).
* The ``clk_core`` side takes a grid reset two or three cycles after the
  fall, at a clock edge, and a grid reset keeps the lap gate shut unless it
  cut a lap (Grid port, Resets).
* Beats that the ``clk_core`` side takes from the grid input FIFO in those
  cycles are the ones that the tiles gave (Grid port).

The node sees these differences between the two releases at the boundary:

* ``clk_core`` is 1,000 ps or 909 ps. ``clk_grid`` stays at 800 MHz and
  scan shift at 100 MHz, with the same uncertainties.
* The ``net_`` and ``grid_`` port budgets stay at 400 ps and 600 ps
  outside the block, so the node's own constraints change only in the
  clock period.
* The crossings between ``clk_core`` and ``clk_grid``, the Gray pointers,
  the reset lines and the output FIFO's words into ``grid_out_data``, are
  bounded by one ``clk_core`` period.
* Inside the block, each engine partition's ports take 500 ps outside and
  470 ps inside at 1.0 GHz, and 440 ps and 439 ps at 1.1 GHz. This split is
  internal and needs nothing from the node.

The mean clock arrival at the block's registers, as the views' headers
give it, is:

=========  ==========  ============  ============
release    corner      ``clk_core``  ``clk_grid``
=========  ==========  ============  ============
1.5        SS          284.2 ps      124.2 ps
1.5        FF          168.1 ps      77.7 ps
1.6        SS          287.1 ps      88.7 ps
1.6        FF          182.1 ps      55.6 ps
=========  ==========  ============  ============

Balance the node's registers to those means. Release 1.6's power in the
sustained workload is 283.2 mW at TT, against 258.3 mW
for release 1.5. Its static IR drop is 0.76% inside an engine and 1.82% (VDD) and 1.71% (VSS) at the top, with each SRAM counted at 4.4 mW, within the same 1% and
2% split and with the same feed pattern (see Power).

Spare inventory
~~~~~~~~~~~~~~~

Release 1.5's engine copies hold 13 groups each and its top's own logic
43, 12 of them weighted toward the cells of a control fix. The kinds of
each group, the way their inputs are tied and the rules that set their
number are in :doc:`plan` (Spare cells). Every spare is named
``spare_<group>_<kind>_<index>`` (for example ``spare_20_and2_3``), its
group's ties ``spare_<group>_tiehi`` and ``spare_<group>_tielo``, and
``make SPARES=1 spare-report`` lists every group with its place, kinds,
ties and clocks. A group's place is the centre of its cells in the level's
own frame, so add the partition's place and orientation for an engine
copy.

=======  ===========================================================  ======  ==================
level    groups (place in um)                                         cells   flip-flops
=======  ===========================================================  ======  ==================
engine   0 (40.5, 2.8), 1 (91.8, 2.8), 2 (108.0, 2.8), 3 (5.4,        15      2 on ``clk_core``,
         19.0), 4 (124.2, 21.7), 5 (72.9, 24.4), 6 (32.4, 35.2),              ahead of the
         7 (75.6, 43.3), 8 (108.0, 43.3), 9 (21.6, 48.7), 10 (67.2,           datapath gate
         64.9), 11 (21.6, 67.6), 12 (110.7, 67.6)
top      weighted: 6 (145.8, 91.9), 14 (153.9, 118.9), 30 (110.7,     31      2 on ``clk_core``
         205.3), 35 (213.3, 208.0), 38 (210.6, 218.8), 39 (234.9,
         218.8)
top      weighted: 20 (143.1, 186.4), 34 (121.5, 208.0), 37 (159.3,   31      1 on ``clk_core``,
         218.8), 40 (140.4, 210.7), 41 (143.1, 213.4), 42 (135.0,             1 on ``clk_grid``
         210.7)
top      18 (151.2, 162.1), 22 (48.6, 189.1), 25 (94.5, 199.9), 26    15      1 on ``clk_core``,
         (83.7, 202.6), 33 (13.5, 208.0), 36 (51.6, 218.8)                    1 on ``clk_grid``
top      the other 25 groups: 12 along the spine (x 140 to 192        15      2 on ``clk_core``
         um), 6 in the channels between the partitions (y 92.9
         um) and 7 across the north strip
=======  ===========================================================  ======  ==================

The drop counters of ``cfg`` are centred at (140.1, 211.3) um, and 210
free spare gates lie within 60 um of them, enough for a change of ECO 1's
85 cells with more than half to spare. Groups 40 to 42 stand beside them
because reach alone weighted too few groups there. The engine keeps 26
free spare flip-flops and the top 86, all outside the scan chains.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change on release 1.5 is made on the routed database of the
level that changes (``build/fft_engine_spare/7_final.odb`` or
``build/masvingo_fft_spare/7_final.odb``) and touches nothing but wires
and vias. ECO 2, whose script ``eco/eco2/eco.tcl`` runs at commit 77ae74d,
was made this way on release 1.3:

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
   starts from release 1.5's routed DEF and keeps ``base_layers``,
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

Release 1.6 has no spare cells, so a change to it needs new base layers.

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
read-back of both releases' views (``make SPARES=1 readback`` and ``make
GRADE=1100 readback``, on the layouts of *Releases 1.5 and 1.6* in
``runs/``) gave:

=================  ======  ===========================  ===========================
link               check   release 1.5: node side,      release 1.6: node side,
                           slack, margin                slack, margin
=================  ======  ===========================  ===========================
network input      setup   87.6, 675.9, 363.5 ps        103.1, 584.4, 287.6 ps
network input      hold    41.7, 80.3, 38.6 ps          48.9, 74.9, 26.0 ps
grid output        setup   3.6, 810.4, 214.0 ps         14.0, 797.0, 211.0 ps
grid output        hold    -11.9, 95.7, 107.6 ps        -0.8, 129.3, 130.2 ps
=================  ======  ===========================  ===========================

Each run found 1,304 open M7 tracks over the block and 349 open M6 tracks
over each partition, routed with no rule violation, and took each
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

``make SPARES=1 readback`` reads ``masvingo_fft_spare_func_ss.lib`` and
``masvingo_fft_spare_func_ff.lib`` with the LEF, and ``make GRADE=1100
readback`` the grade's, and each fails if a file is missing. Each view set
writes its logs under ``build/readback/``. The
read-back routes on the M6 tracks of one partition only, and it times one
input and one output pin of each link.

Clocks
------

``clk_core`` runs at 1.0 GHz (1.1 GHz in release 1.6) and ``clk_grid`` at
800 MHz, asynchronous to each other. Scan shift runs both clocks at
100 MHz. The insertion delay from each clock pin to every sink inside the
block, SRAMs included, is at most 600 ps at the slow corner with derates,
so that you can balance it with the router and the tiles. The routed
layouts give, at SS:

=======  ============  =====================  ==========  ===========================
release  clock         insertion delay        skew        sinks
=======  ============  =====================  ==========  ===========================
1.5      ``clk_core``  310.1 to 372.9 ps      62.8 ps     11,450 at the top, 8,992 in
                                                          the partitions, 28 SRAMs
1.5      ``clk_grid``  141.0 to 151.6 ps      10.6 ps     1,074
1.6      ``clk_core``  313.8 to 362.8 ps      49.1 ps     11,376 at the top, 8,888 in
                                                          the partitions, 28 SRAMs
1.6      ``clk_grid``  122.5 to 124.9 ps      2.4 ps      1,062
=======  ============  =====================  ==========  ===========================

These come from the flow's clock report through the partitions (``make
clock-report``) on the layouts of *Releases 1.5 and 1.6* in ``runs/``;
release 1.5's counts include its spare flip-flops. The port budgets count
from the mean arrival at the block's registers, which the header of each
timing view gives for its corner. Balance the node's launching and
capturing registers to that mean, not to the clock pin.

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

A grid reset drops the lap in progress. The block sends the lap again at
once when the reset cut it, that is when its fragment 0 had left before the
``clk_core`` side took the reset and its fragment 511 had not, and
otherwise holds the next lap at the gate like any later lap. A lap that a
grid reset cuts must be given again in full, from beat 0, before its pass
starts: once that pass has started, resent fragments wait two passes ahead
or are dropped as out of range, and the exchange can stall. A reset after
beat 1023 of a lap has been taken cuts the lap only if its fragment 511 had
not left, which the ports do not show, so avoid a grid reset from then
until the lap's pass has started. A grid reset at other times, while the
tiles are idle, during the grid output, or after a lap has left and its
pass has started, has the outcome that the Resets section of
:doc:`interface` gives.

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
* A lap that a grid reset cuts is given again in full before its pass
  starts, and no grid reset comes from the taking of a lap's beat 1023
  until that lap's pass has started (Grid port).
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
check draws a sample of the die's windows. Five draws at each engine and
two at each top found no judged marker. They covered 62 of the engine's
126 windows of 10 um and 207 of the top's 782 in release 1.5, and 64 and
215 in release 1.6.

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
