ECO 1 on the released top
=========================

ECO 1 makes a configuration write clear the four drop counters
(``DROP_DUP``, ``DROP_RANGE``, ``DROP_BAD`` and ``DROP_STATUS``), so that
node software can start a new count without a reset of ``clk_core``. It is
made on the routed database of release 1.0 (``build/masvingo_fft/7_final``),
which ``make`` rebuilds byte for byte from the released RTL and scripts.
The engines are not touched: their database, GDS and views are reused.

Change
------

``eco/eco1/rtl.patch`` adds a decode of the four addresses to ``cfg`` and
a clear branch to each counter, and ``eco/eco1/tb.patch`` adds the bench's
tests of it. ``eco/source.sh`` applies both to a copy under
``build/masvingo_fft_eco1/src/``, and synthesis of that copy is the ECO's
reference netlist.

Synthesis of the patched unit shows how the change is best brought in. It
folds each clear into the counter's synchronous reset term, so the
counters' input cones do not grow (263 cells released, 258 patched), but
127 cells of the patched cones lie behind the new decode (``make
eco-delta``). The ECO cannot restructure the released cones, so it gates
them at the registers' D pins instead:

=============================================  =====  ==========================
logic                                          cells  cells used
=============================================  =====  ==========================
decode of bit 6 set and bits 15 to 7 and 5     8      AND4x1, NOR2x1, INVx1
to 3 clear, with the write strobe, and the
inverted low address bits
select of each counter by bits 2 to 0          4      AND4x1
inverted clear, with a fanout of 16            4      INVx3
drop of the clear's cycle, out of reset        5      NOR2x1, NOR3x1, AND2x2
bit 0: the drop of the clear's cycle, else     4      AO22x1
the released D
bits 1 to 15: released D gated by the          60     AND2x2
inverted clear
=============================================  =====  ==========================

The scan flip-flops give only QN, so every source is taken from a
register's QN with its polarity turned in the logic. No register is added,
so the scan chains stay as they are.

Stage
-----

``make eco`` runs ``eco/eco1/eco.tcl`` on the released database and then
the flow's finishing stage (``flow/final.tcl``) on its result:

#. It finds the registers by their RTL names, starts an incremental global
   route, and adds the cells, each at the place of the register or the
   counter that it serves.
#. It removes the fillers in each new cell's row and the rows beside it,
   1 um either side, holds every released cell, and legalizes the new cells
   alone (1,648 fillers removed, 1.61 um the longest move).
#. It destroys the wires of every net whose pins changed, routes those nets
   globally and in detail, and writes ``8_eco_route.odb``.
#. The finishing stage fills the rows again, checks rules and antennas,
   and writes ``8_eco.odb``, DEF, netlist and GDS, with the timing and the
   clock report of the extracted layout.

The first build failed the equivalence check on bit 0 of every counter:
with a clear and a drop in one cycle during reset, the ECO's bit 0 took 1
where the RTL holds the reset. The drop of the clear's cycle is now gated
by the core reset, taken from the reset synchronizer's copy whose driver
is nearest the counters (2.1 um away). The netlist was then proved equal to
the patched RTL and to its synthesis.

Targets
-------

The ECO's configuration (``signoff/masvingo_fft_eco1.toml``) includes the
top's locked limits and sets these goals:

==================  =====  ====================================================
figure              bound  reason
==================  =====  ====================================================
``cells_added``     137    the 127 cells that synthesis puts behind the new
                           decode, with 10 for buffers that repair may need
``cells_moved``     0      no released cell moves
``cells_removed``   0      no released cell is removed
``cells_resized``   0      no released cell is resized
``nets_rerouted``   180    the 173 nets whose pins the change touches (two for
                           each counter bit, the new decode and its released
                           sources), with a few that the router may take along
==================  =====  ====================================================

The dimension time stays under the specification's goal of 1,700 cycles
through the locked limits. The ``[frozen]`` table starts from the released
routed DEF and keeps ports, pins, pin order, outline, placement and the
clock tree. It needs no exception, because the sign-off does not count the
fillers.

Results
-------

The figures come from the whole sign-off of the ECO on the clean build of
:doc:`signoff_2`, and those of release 1.0 from the same build.

========================  ==================  ==================
figure                    release 1.0         ECO 1
========================  ==================  ==================
cells added                                   85
cells moved, removed,                         0, 0, 0
resized
nets rerouted                                 176
setup slack, SS           +69.8 ps            +69.8 ps
hold slack, FF            +8.4 ps             +8.4 ps
flat setup and hold       +61.4 ps, +5.9 ps   +61.4 ps, +5.9 ps
clock skew at the top     20.2 ps             20.2 ps
static IR drop            1.65% VDD,          1.65% VDD,
                          1.52% VSS           1.52% VSS
power, sustained          257.5 mW            257.5 mW
workload, TT
cell area                 10,262.2 um2        10,269.8 um2
wire length               538,431 um          539,455 um
router rule violations    0                   0
DRC, judged markers       0                   0
LVS                       clean               clean
========================  ==================  ==================

The sign-off's own lines on the ECO::

   PASS  equiv        6 of 6 items passed, 308 s
   PASS  frozen       6 of 6 items passed, 442 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
   figures: cells_added=85 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=176
   SIGNOFF PASS masvingo_fft_eco1: 31 passed; not applicable: antenna, faults, record

The abstract written from the ECO's layout is the committed
``views/masvingo_fft.lef``, byte for byte, and no value of the ECO's slow
timing views moves by more than 1.9 ps from release 1.0's.

.. image:: masvingo_fft_eco1.png

The picture (``make eco-picture``) shows the counters' corner of the
configuration unit, 30 x 46 um, with the 85 new cells highlighted among the
released ones.

Bench and mutants
-----------------

The patched bench checks the clears in new parts of the ``core_reset`` run
and at the end of the ``drops`` run, timed by the interface's table of when
writes and counts act. Its first version failed two checks, because that
table gave a packet cut short by a header as counted six cycles after the
header. The receive path counts it three cycles after the last flit of the
packet that the header begins, and a read decoded in a cycle already sees
that cycle's counts. The interface was corrected, not the RTL, and the
bench then passed every run.

Before it was committed, the bench was seen to fail on scratch copies of
the patched unit in which the clear wins over a drop of its own cycle, a
clear is ignored for one counter (each counter in turn), a clear also
clears ``STATUS`` bit 4, counts act one cycle late, or clears act one cycle
late.

The sign-off's draw of mutants on the patched RTL put none in the new clear
logic, so two more draws were made with ``--seed`` for a review:

=====  ==============  ===============  ==========================================
draw   all             control          in the new clear logic
=====  ==============  ===============  ==========================================
1      30 of 30        15 of 20         none drawn
2      27 of 30        20 of 20         4 drawn, 4 caught
3      27 of 30        15 of 20, then   1 drawn, survived, then caught: bit 14 of
                       16 of 20         ``DROP_DUP``'s next count stuck at 0
                                        while no clear is written
=====  ==============  ===============  ==========================================

The survivor of draw 3 shows only once ``DROP_DUP`` passes 0x4000, which no
run reached. A new part of the ``drops`` run (``duplicate_count``) sends
16,405 copies of two landed fragments, reads the exact count, clears it and
counts 5 more (49,246 cycles, 3.0 a copy). It fails on a scratch copy with
that mutant, and the same draw then catches it. The other survivors of
draws 2 and 3 lie in released logic outside the ECO.

Not checked
-----------

The design rule deck ran on a sample of windows, as for the release: the
sign-off's draw and one with ``--seed 2``, 157 windows each, both clean. By
a rough count of the first draw, about 10 of its windows lie in the box
that holds the new cells, so the rest of that box is covered by the
router's own rule check alone.

Design rule coverage of the change
----------------------------------

The sign-off's design rule check runs the kit's deck on a sample of 157 of
the die's 782 windows, and ``--seed`` draws another sample. The windows
form a grid of 34 columns by 23 rows, each 9.815 x 9.673 um. Each cut
holds the shapes that come within about 0.6 um of its window, with a few
whole cells from farther out. ``eco/eco1/drc_windows.py`` lists the
windows that the change touches and reports which draws checked each of
them. A window counts as touched where an added cell, or a wire or via of
a rerouted net, overlaps it. The script places each cut on the window
that holds most of its shapes within 0.75 um. A window counts as checked
only where a draw's cut is placed on it, not where it falls in the margin
of a neighbour's cut.

The script finds the rerouted nets by comparing the routing of each net in
the released DEF with the routing in the ECO's DEF. It finds 176, the same
count as the sign-off's ``nets_rerouted``. These are the 173 nets of the
change record and three that the router took along (``net13711``,
``net1514`` and ``net21614``). The 85 new cells and the 176 nets touch 20
windows, in columns 13 to 16 and rows 9 to 20. The reach down column 15
comes from the count strobes of ``u_rx_steer.cnt_dup`` and ``cnt_range``,
whose registers stand about 75 um below the counters, and from
``net21614``, one of the nets that the router took along.

Six draws were added to the two that existed, with ``signoff run
signoff/masvingo_fft_eco1.toml --only drc --seed N --out
build/signoff/eco1_drc_seedN -j 4`` for seeds 3 to 8, two at a time. Each
took 54 to 59 minutes while other jobs shared the machine. Every draw ran
on the same DEF and GDS, and every one passed with no judged marker.

=====  ========  ===============  =================  =============  ==============
seed   windows   touched windows  newly checked      judged         stock markers,
       checked   checked          touched windows    markers        not judged
=====  ========  ===============  =================  =============  ==============
none   157       15               15                 0              75,388
2      157       16               3                  0              77,324
3      157       13               1                  0              75,511
4      157       15               0                  0              74,783
5      157       15               0                  0              75,882
6      157       18               0                  0              76,984
7      157       14               0                  0              74,219
8      157       16               0                  0              75,951
=====  ========  ===============  =================  =============  ==============

The draw without a seed is the sign-off's own, read here from the run in
``build/signoff/eco1_drc``, and the others are in
``build/signoff/eco1_drc_seedN``. Together they checked 19 of the 20
touched windows. The last new one came with seed 3, and seeds 4 to 8
added none. The script's summary of the eight draws::

   drc_windows: eco1_drc_seed8: 157 windows, verdict PARTIAL, drc pass, 0 judged markers
   drc_windows: 19 of 20 touched windows checked, 1 left: c16r18
   drc_windows: FAIL: 1 touched windows are not checked by any draw

The window left is c16r18, from 157.045 to 166.860 um in x and from
174.115 to 183.788 um in y. About three quarters of it lies over the
black box of ``u_out_path.u_stage3.u_ram``, and the rest is rows of cells
along its left edge and its top. No added cell stands in it. Eight
rerouted nets cross it on M3 to M7. They are the released address nets
that feed the new decode (``_010857_``, ``_010860_``, ``_010861_``,
``_010865_`` to ``_010868_`` and ``_010871_``). Their wires there are
covered by the router's own rule check alone, which reported no
violation. The eight draws together cut 323 different windows, by a
one-off count with the script's placement of the cuts. Most lie in the
columns of standard cells and in the top four rows, and c16r18 was never
among them, so more seeds may not reach it either.

You can rerun the count over any set of draws::

   python3 eco/eco1/drc_windows.py --require-all build/signoff/eco1_drc/drc build/signoff/eco1_drc_seed2/drc ...

It exits 1 when a draw has a judged marker or a failed design rule check,
and when a folder has no window files or holds a file that it cannot
read. With ``--require-all`` it also exits 1 while a touched window is
unchecked. It was seen to fail on an empty folder, which it reported as
holding no window files, and on a marker database cut short.

The script does not count the fillers that the ECO removed and the
finishing stage put back. A one-off comparison of the two DEFs' components
placed every changed filler in a touched window. The stock markers in the
touched windows were not examined.
