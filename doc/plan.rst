Masvingo-FFT specification
==========================

Masvingo-FFT is the 3D FFT block of one node of a molecular dynamics ASIC. A
typical simulation spans 128 nodes on a 64^3 charge grid, so each node owns
2,048 complex points per dimension, held as 32 pencils of 64 points. The
block takes the node's share of the grid from the compute tiles on the grid
port, sends it as packets to the nodes that own the x pencils, and then runs
passes. A pass is one forward or inverse 64-point transform along one
dimension over the node's 32 pencils, eight in each of four engines. The
results of a pass leave as packets for the owners of the next dimension's
pencils, or on the grid port after the last pass of a transform.

The design has two levels. The top is ``masvingo_fft``. The engine partition
``fft_engine`` is hardened once and placed four times as ``u_engine_nw``,
``u_engine_ne``, ``u_engine_sw`` and ``u_engine_se`` (engines 0 to 3). The
sizing parameter ``PENCILS`` (pencils per engine) is 8.

The ports, packet formats, registers and the outcome of every conflict are
in :doc:`interface`. This chapter describes how the block works, and why it
is sized and placed as it is.

Normal operation
----------------

You configure the block with configuration packets on the network port:
``NODE_ID``, the pass table, the grid map and ``GRID_TAG``, and then
``CTRL.RUN``. A forward 3D transform is then three passes (x, y, z) whose
entries chain through ``NEXT``, the last with ``LAST`` set. The tiles send
the 2,048 points on ``grid_in``. The block turns every two beats into a data
fragment and sends it to the owner of its x pencil, which may be this node.
Each node's engines start a pencil as soon as all 16 fragments of it have
landed in all four engines. Every result packet goes to the owner of the
next dimension's pencil. The results of the last pass leave on
``grid_out``.

The pass table has eight entries, so that a forward transform (entries 0 to
2) and the inverse one (entries 3 to 5) can stand side by side, and entry 5
can name entry 0 as its next pass. The block does not wait between
transforms: the next pass simply waits for its fragments.

Pencils, banks and pairs
------------------------

An engine holds six ``sram_256x64`` banks (each wraps one
``fakeram_256x64``), in three pairs: A (banks 0 and 1), W (banks 2 and 3)
and B (banks 4 and 5). W is the working pair of every pencil. A and B are
home pairs: every pencil has one, in which it lands and which its odd
stages write back to.

=====  ===================  ===================
stage  reads                writes
=====  ===================  ===================
0      home                 W
1      W                    home
2      home                 W
3      W                    home
4      home                 W
5      W                    result port
=====  ===================  ===================

The home of the pencil in slot ``s`` of pass ``n`` (passes counted from 0
after reset) is A when ``n + s`` is even and B when it is odd. In one pass
the pencils of stream X (even slots) and those of stream Y (odd slots)
therefore live in different pairs, and each pair changes stream from one
pass to the next.

A pencil keeps its rows in its home until stage 4 has read them for the
last time, and the engine then reports the slot as freed. The same slot of
the other home pair was freed by the pencil two passes earlier, so the next
pass always has a free place to land in as soon as the current pass has
started. Only a fragment two passes ahead of its slot's pencil has to wait.

Point ``i`` of the pencil in slot ``s`` is stored in bank ``parity(i)`` (the
XOR of the six index bits) of a pair, at row ``32*s + i[5:1]``. The two
points of a butterfly differ in one index bit, and so do the two points of
one payload flit, so each pair of accesses uses both banks once.

Schedule
--------

Two pencil streams, X and Y, share one butterfly datapath. A slot is 64
cycles, in which each stream issues one butterfly every other cycle, so a
stream completes one stage of one pencil per slot. Y runs one stage behind
X. X takes the pencils in slots 0, 2, 4 and 6, and Y those in 1, 3, 5 and 7.

=====  ============  ============
slot   X             Y
=====  ============  ============
0      p0 stage 0    (p7 of the previous pass, stage 5)
1      p0 stage 1    p1 stage 0
2      p0 stage 2    p1 stage 1
...    ...           ...
5      p0 stage 5    p1 stage 4
6      p2 stage 0    p1 stage 5
...    ...           ...
23     p6 stage 5    p7 stage 4
24     next p0 s0    p7 stage 5
=====  ============  ============

Two pencils finish every six slots, so a pencil finishes every 192 cycles
and a pass takes 24 slots (1,536 cycles). The next pass's first pencil
starts stage 0 in the slot in which the last pencil of the current pass is
in stage 5. Stage 5 reads only W, so the two do not meet on a pair.

**Why no bank sees two accesses.** The streams use opposite cycle
parities, and swap them at every slot boundary. A butterfly reads both
banks of its source pair and, an even latency later, writes both banks of
its destination pair on the same parity. Every stage reads one pair and
writes another, and W is never a home. In one slot the two streams are in
adjacent stages, so one stream's reads and the other's writes can share a
pair, but never a parity. Across a slot boundary the writes still in flight
keep the old parity, which is the other stream's new parity, and the stage
that the other stream enters never reads the pair that those writes go to.
The other stream's own writes to the same pair only begin a full latency
after the boundary, when the last in-flight write is done.

**Where landing writes fit.** A home pair serves the stages 0 to 4 of at
most one stream at a time. Within a pass the two streams have different
homes, and the only slot in which two passes overlap pairs the next pass's
first pencil with the current pass's last one in stage 5, which uses only
W. A home pair is therefore busy on its stream's parity, and a landing
write takes the other. Right after a slot boundary at which the stream
goes from writing its home (stage 1 or 3) to reading it (stage 2 or 4),
the last writes are still in flight on the old parity, so for up to one
write latency the pair is busy on both. The engine takes landing writes
with a ready handshake and performs each in the first cycle in which its
pair is free.

**Why the latency is at most 28.** In natural butterfly order, butterfly
``j`` (``j`` below 16) of stage 1 reads point ``j + 16``, which butterfly
``j + 16`` of stage 0 wrote. That butterfly was issued 32 butterfly times
before it, 31 or 33 cycles as the slot boundary swaps the parity one way or
the other. The write must be in the bank before the read, which leaves 28
cycles of latency with margin for the SRAM read and write registers. Later
stages have longer distances.

**Settings.** Each stream latches the direction, scaling and pass tag of a
pencil when it starts stage 0 and carries them with every butterfly down
the datapath. In the slot in which two passes overlap, each pencil runs with
its own settings.

Datapath
~~~~~~~~

The butterfly pipeline is: bank read address register, SRAM read, read data
register, add and subtract, scaling, complex multiply in pipelined partial
products (four 32x18 products), rounding, write register, SRAM write. The
twiddle ROM (32 entries of two 18-bit parts) is addressed in parallel with
the read. The arithmetic is given bit for bit in :doc:`interface`.

Stage 5 results are at bit-reversed positions. The result port gives each
with its natural frequency index, the upper result first.

Top
---

=============  ================================================================
unit           job
=============  ================================================================
``net_rx``     input register, one 8-entry receive FIFO for each of the four
               VCs, credit return, head-bit framing
``rx_steer``   takes whole packets from the four FIFOs; steers data fragments
               to the engines' landing ports through a buffer of three
               payload flits per engine; keeps a landing record per slot; hands configuration
               and status packets to ``cfg``
``cfg``        control and status registers, status responses
``pass_ctl``   slot starts, pencil starts, holds, pass sequence
``out_path``   builds one packet per cycle from the four result ports, sends
               it straight to the link or writes it to staging, and feeds the
               grid output
``net_tx``     output arbiter and credit counters
``grid_if``    grid port, two asynchronous FIFOs, grid fragments
=============  ================================================================

Receive path and landing
~~~~~~~~~~~~~~~~~~~~~~~~

The link has four VCs. Data fragments travel on VC ``tag mod 3`` and
configuration and status packets on VC 3, which is always consumed. A
fragment that must wait stays at the head of its own VC and holds up
nothing else.

Each slot ``s`` has one landing record, shared by the four engines. It
holds the base tag ``T`` (the pass whose pencil ``s`` still occupies its
home), the base pair ``b`` (that pencil's home) and two 16-bit arrival
masks per engine, one for pass ``T`` and one for the pass after it. After
reset ``T`` is 0 and ``b`` is A for even slots and B for odd ones. A
fragment with tag ``t`` for slot ``s`` is handled as follows:

* ``t`` equals ``T``: the fragment lands in pair ``b``;
* ``t`` is the ``NEXT`` of ``T``: the fragment lands in the other home
  pair;
* ``t`` is the ``NEXT`` of that: the fragment waits at the head of its VC,
  because its rows still hold pass ``T``'s pencil;
* otherwise the fragment is out of range, dropped and counted.

A fragment whose mask bit is set already is a duplicate, dropped and
counted. The mask bit is set once both of the fragment's landing writes
have been issued to the engine. When ``sts_freed`` reports slot ``s``, the
record moves on by one pass: ``T`` becomes its ``NEXT``, ``b`` the other
pair, the second masks become the first, and the second are cleared. A
pencil is landed when its first masks are full in all four engines.

A node that has started pass ``n`` takes every fragment of pass ``n + 1``
at once. A fragment of pass ``n + 2`` can arrive from a peer whose
exchange groups of the last two passes leave this node out, and it waits.
The three consecutive passes ``n``, ``n + 1`` and ``n + 2`` use three
different VCs, as long as any three consecutive entries of a loop in the
pass table have different values of ``tag mod 3``. The forward and inverse
tables (0, 1, 2 and 3, 4, 5) do. Configuration packets never wait behind
data.

The receive path reads a slot's record when a fragment's header is decoded
and writes it when the fragment's second landing write is issued, and when
the slot is freed. These ordering rules are model-checked (see
:doc:`exchange_model`).

Pass control
~~~~~~~~~~~~

``pass_ctl`` issues ``ctl_slot_start`` to all four engines every 64 cycles
and keeps the same slot count as the engines. Each stream has its own pass
tag and next pencil. At the start of a slot in which a stream reaches stage
0, ``pass_ctl`` starts that stream's next pencil if ``RUN`` is 1 and the
pencil is landed, and gives the engines the slot's base pair as the
pencil's home. Otherwise:

* if the engines still hold a pencil of any pass (``sts_busy``), the slot
  starts without a new pencil for that stream, so the work in flight
  finishes; the stream retries six slots later. The engines are never held
  for landing while a pencil is in flight, because the pencil in flight
  may be the one whose results the waiting pencil needs;
* if not, the slot start is held, in steps of two cycles, until the pencil
  is landed.

Idle engines need not wait for a stream's turn. At any slot start at which
the engines hold no pencil (``sts_busy`` is 0) and the next pencil in order
is X's, ``pass_ctl`` restarts the slot count with ``ctl_restart``, so that
the slot is X's stage 0 slot, and holds it until the pencil has landed.
Nothing is in flight, so the change of phase cannot make two accesses meet.
Without the restart, a pass whose first pencil lands just after X's turn
would wait six slots for the next one.

Pencils start in the order of their pass and slot. A stream whose turn has
come, but whose pencil must wait for the other stream's earlier pencil,
starts the slot without a pencil. The order keeps stage 5 in slot order,
which the grid output needs, and keeps the two streams within one pass of
each other.

A slot start is also held while the staging quarter that the coming stage 5
slot will use still holds packets. This hold ends without help from the
engines, because every receiver takes the packets of its next pass at once
and lets those two passes ahead wait in their own VC. The first pencil of a pass is the one in
slot 0 of X. The pass tag moves to ``NEXT`` after a stream has started its
last pencil (slot 6 for X, 7 for Y).

Output path and staging
~~~~~~~~~~~~~~~~~~~~~~~

In a stage 5 slot, the four engines give one sample each cycle with the same
slot, index and tag. ``out_path`` forms the packet at once: its header comes
from the map of the pass and its payload from the four samples. The map,
the ``NEXT`` tag and ``LAST`` are latched when the pass's first pencil
starts, in one of two copies chosen by the parity of the pass count, since
two passes can have results in flight but the tags of two successive passes
need not differ in parity. If the link is free, the packet goes straight to
``net_tx``. Otherwise it is written to the four staging banks, one packet
per row, at row ``{s[1:0], k}``. A small table keeps, for each quarter, the
copy of the settings that its packets were built with, so that a later pass
cannot change the headers of packets that still wait.

Staging is read one window at a time, a window being the two quarters
written by one pair of back-to-back stage 5 slots (quarters 0 and 1, or 2
and 3). Within a window the reads go in ascending ``k[4:0]``, for each
value first ``k`` and then ``k + 32`` (the two results of one butterfly,
produced back to back), and for each ``k`` the earlier quarter first,
skipping rows that went straight out. A spreading map whose landing slot
comes from ``k[4:2]`` then sends every receiver the packets for its pencil
0 first, then those for pencil 1, and so on. If it also takes one landing
engine bit from ``k[5]`` and the other from ``s[0]``, the landing engine
alternates from packet to packet both in the order of production and in
the order of staging (``MAP_KMASK`` = ``0x01E6`` with ``MAP_SMASK`` =
``0x0019``, for example). A read waits for any cycle with a write, so no
bank sees two accesses in one cycle.

Results of a ``LAST`` pass always go through staging, are read quarter by
quarter in order of ``k``, and go to the grid output FIFO, which gives the
grid output its fixed order.

In every 384 cycles the engines produce 128 packets in two back-to-back
stage 5 slots. The link takes one packet every three cycles, so about 43
go straight out and 85 are written to staging. In the other 256 cycles the
link is fed from staging. The backlog peaks near 85 of 256 rows.

Transmit
~~~~~~~~

``net_tx`` sends status responses first, then engine packets and grid
fragments alternately. A packet starts only with three credits on its VC,
and its three flits leave in consecutive cycles. A source whose next packet
lacks credits is passed over, so it never holds up a source whose VC has
credits. Each source keeps its own order.

Grid interface
~~~~~~~~~~~~~~

``grid_if`` holds two asynchronous FIFOs of 8 entries of 128 bits with Gray
pointers, one for each direction. The ``clk_core`` side pairs input beats
into fragments and hands them to ``net_tx``. The output FIFO is fed from
staging, two beats per packet.

The grid input of one transform is a lap of 512 fragments. The first lap
after reset is sent at once. Fragment 0 of any later lap waits until a
``LAST`` pass has started since the lap before it began, and the input
FIFO fills and lowers ``grid_in_ready`` meanwhile. A node's tiles can
therefore not send the next transform's input, with its reused tags, while
passes of the current transform still land elsewhere. ``GRID_TAG`` must be
the ``NEXT`` of that ``LAST`` pass.

Each reset is synchronized into both domains. While either synchronized
reset is active, both FIFOs are held empty with both pointers at 0, the
half-built fragment is dropped, and ``grid_in_ready`` and
``grid_out_valid`` are 0.

Throughput
----------

The dimension time is the interval between successive pass starts. Because
landing is per pencil, a pass can start as soon as its first pencil has
landed and the engines are free. The steady state is the engines' 1,536
cycles plus any holds.

The sustained workload models peers in lockstep with the node. The test
network returns each packet of the node to the node itself after a fixed
latency of 24 cycles, on the VC of its tag, so a fragment arrives only
after the result that it carries exists. The network holds a bounded number
of packets per VC and returns the node's output credits only as it frees
room, as a real network does. Every second pass uses a map in which each
slot's results go to all eight landing slots, as a transposition between
two dimensions does. The bench prints ``FIGURE dimension_cycles N``, the
mean over the steady-state intervals, against the specification's limit of
1,700.

A boundary with a pencil map costs the engines' 1,536 cycles: in steady
state both links are busy in every cycle, 128 packets of three flits
leaving and arriving in every 384 cycles, and each slot's fragments arrive
well before its pencil is due. A boundary with a spreading map cannot start
the next pass before its pencil 0 has landed, and that pencil needs packets
from the current pass's last two pencils. The last result of pencil 7 is
formed about 1,613 cycles after the pass started. The staging reads send
the packets for pencil 0 first, about 11 of them still in staging, which
leave by cycle 1,645, cross the network in 24 cycles and reach the engine
9 cycles later. X's turn at cycle 1,536 has passed by then, but the engines
are idle, so the restart lets pencil 0 start as soon as it lands, near
cycle 1,680. Pencil 1's packets follow in time for Y's turn. The schedule
model (``make model-throughput``) gives 1,536 and 1,680 for the two kinds
of boundary, a mean of 1,608, against the specification's limit of 1,700.

The figure rests on both credit loops of a VC, because every packet of a
pass travels on one VC, which must carry one flit every cycle. On the input
the block returns each credit within 8 cycles of its flit without
contention, the specification's bound. On the output a returned credit can
start a packet 3 cycles after its pulse, so the router's ``C`` credits per
VC (8 to 15) keep the link busy only while each comes back within ``C - 5``
cycles of the cycle in which its flit leaves, 3 cycles with 8 credits. A
slower return than that costs throughput. The bench runs the
sustained workload at the slowest router that this allows, 15 credits
returned 10 cycles after the flit, and gets the same 1,609 cycles mean as
with a return in the next cycle; 8 credits at 8 cycles give 2,929. The spreading boundary also grows
cycle for cycle with the network latency, and the mean by half as much.

A single transform, from grid in to grid out, waits at each pass boundary
for the whole previous pass, and is reported on its own. The results of a
``LAST`` pass all go through staging, which is read only in cycles without
a write, so about 102 packets leave in every 384 cycles against 128
produced. The quarter hold then stretches the last pass, and the bench
reports it as ``FIGURE last_pass_cycles``.

Clocks, resets and modes
------------------------

==========  =======  ============================================================
clock       period   domain
==========  =======  ============================================================
clk_core    1.0 ns   everything but the grid side of ``grid_if``
clk_grid    1.25 ns  the grid side of ``grid_if``
==========  =======  ============================================================

Both resets are asserted asynchronously and released through a reset
synchronizer (``reset_sync``), the only flip-flops with an asynchronous
reset. All others reset synchronously, because the kit's scan flip-flops
have no asynchronous reset.

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and both clocks run at 10 ns. Every flip-flop but the reset synchronizers is
on a chain, chains never mix domains, and no chain ends on a synchronizer's
first stage. Clock gates (``clock_gate``), synchronizers (``sync_2ff``,
``reset_sync``) and SRAMs (``sram_256x64``) sit behind wrappers, and each
clock gate's test enable is ``scan_en``.

Crossings are Gray pointers through ``sync_2ff``, FIFO words qualified by
them, and the resets, each of which reaches the other domain only through
the asynchronous clear of a ``reset_sync`` there. The ``clk_core`` copy of
the grid reset clears at once, and the ``clk_core`` side runs on through a
grid reset, so that copy passes a ``sync_2ff`` before any ``clk_core``
logic reads it, and the logic that the grid reset does not clear (the
transmit arbiter and the staging records) sees it change only at a clock
edge. The grid input FIFO keeps its words through a reset of its
``clk_grid`` side, which resets only its pointers, because the
``clk_core`` side reads on for the cycles in which that ``sync_2ff``
passes the reset. The crossings are bounded by ``set_max_delay`` of one
``clk_core`` period with ``set_false_path -hold``. No multicycle or false
path inside a clock is planned.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 1.5:1 rectangle at 53% utilization. The first estimate
was six banks of 702 um2 (16.72 x 42 um each) and 25,000 cells of about
0.2 um2, so 9,200 um2 of cells and macros and a core near 162 x 108 um.
The first synthesis gave 11,500 cells, because the engine's logic is small
beside its banks: about 1,900 um2 with every flip-flop counted as its scan
twin. With the 4,213 um2 of banks, 53% gives a die near 134 x 89 um. The
floorplan script computes the outline from the synthesized netlist's area,
so the figure follows the design.

The top's own logic came to about 34,000 cells against an estimate of
15,000, because it holds its 128-bit FIFO words in flip-flops. The four
VCs and the landing records of two passes took it to 49,900 cells and
12,400 flip-flops: about 3,400 in the receive FIFOs, 2,000 in the grid
FIFOs, 1,500 in the landing buffers and 1,000 in the arrival masks. The
plan now gives 50,000 cells for the top's own logic and about 11,100 for
each engine, and sign-off allows half as much again at each level.
``PENCILS`` stays at 8, which fills the
released memory exactly.

The three bank pairs stand in one row along the north edge, which is the
outer long edge once the copies are mirrored. The two banks of a pair face
each other across a channel that holds their address and data registers,
because all of a bank's pins are on one edge (M4). The butterfly datapath
fills the southern half. The ``land_``, ``res_``, ``ctl_``, ``sts_`` and
``scan_`` pins and ``clk_core`` are on the east edge, which faces the spine
in copy NW.

Top
~~~

The top is a 3:2 rectangle. The partitions sit 2x2 as mirrored copies (NW
R0, NE MY, SW MX, SE R180) with their pins on the edges that face a
vertical central spine. The spine holds the four staging banks, stacked,
with ``out_path``, ``rx_steer`` and ``pass_ctl`` beside them. A strip runs
the full width of the north edge. It holds ``net_rx``, ``net_tx`` and
``cfg`` above the spine, with the ``net_`` pins and ``clk_core`` in the
middle of the north edge, and ``grid_if`` at its west end, with the
``grid_`` pins and ``clk_grid`` on the west edge. The grid buses run east
in that strip.

With partitions of width ``Wp`` and height ``Hp``, a strip of height
``Hs`` and a channel ``c`` between the north and south rows, the height is
``Hs + 2*Hp + c`` and 3:2 fixes the width at 1.5 times that. The spine's
width is then ``1.5*(Hs + c) + 3*Hp - 2*Wp``. For the first estimate of
162 x 108 um partitions, a 30 um strip and a 12 um channel, that gives a 63
um spine and a top of about 387 x 258 um. With the measured partitions of
134 x 89 um, a 37.3 um strip (which now holds the larger receive path) and
a 4.3 um channel, the top comes to 333.7 x 222.5 um. Every plain channel is
at most 12 um wide.

Clock tree
----------

The insertion delay is at most 600 ps to every sink, SRAMs included, with
the derates applied, and the skew at most 100 ps. The budget gives about
250 ps to the top's trunk and 300 ps to a partition's tree. With the 5%
late derate that is 578 ps, which leaves 22 ps. The top's own sinks are
therefore balanced to the partitions' mean arrival within -50 and +20 ps.
The registers that send to or take from partition pins are held to a
narrower window of their own, derived below from the partition's port
budgets.

The ``clk_core`` trunk runs on M6 and M7 from the north edge down the spine
to the four partition clock pins and the spine's sinks. Inside a partition
the trunk is on M5 and M6. SRAM clock pins hang on the register tree, not
on a macro tree of their own, so that they arrive with the registers that
feed them.

Hold at the fast corner is repaired with about two buffers on each SRAM
input, since the SRAM needs 50 ps of hold against about 36 ps of clock to
output from a register.

Boundary window
~~~~~~~~~~~~~~~

Every engine port but ``clk_core`` and ``scan_en`` is budgeted against the
partitions' mean clock arrival, with 500 ps of input or output delay for
setup and 0 ps for hold. Both levels are closed against these budgets, so
flat timing holds as long as the top's side of each crossing fits them. A
boundary register whose clock arrives ``d`` ps after the mean shifts its
side of the crossing by ``d``. A later clock gains setup on the paths that
the register captures from a partition and hold on the paths that it
launches into one, and loses as much on the other two. The 30 ps and 10 ps
uncertainties drop out, because each level's own check already holds them
and the flat check holds them once.

==============================  ==========================================
term                            value
==============================  ==========================================
input and output delay          500 ps for setup, 0 ps for hold
clock to output of a register   60 ps at SS, 36 ps at FF
setup of a register             30 ps
up to 150 um of buffered wire   about 180 ps at SS (two BUFx4 stages),
                                none at the least
OCV derate                      0.95 early, 1.05 late
==============================  ==========================================

========================  =====  ===========================  ========
path                      limit  arithmetic                   bound
========================  =====  ===========================  ========
top to partition, hold    early  -0.95 * 36                   -34 ps
partition to top, setup   early  1.05 * 180 + 30 - 500        -281 ps
partition to top, hold    late   0                            0 ps
top to partition, setup   late   500 - 1.05 * (60 + 180)      +248 ps
========================  =====  ===========================  ========

Hold sets both limits, and the boundary window is -34 to 0 ps. A register
that launches into a partition may arrive up to 34 ps early, because the
hold budget on the partition's inputs assumes no delay outside it and the
register's own clock to output at FF covers that much. A register that
captures from a partition may not arrive late at all, because the hold
budget on the partition's outputs leaves the top nothing. Note that the
budget also leaves such a register to find its own hold time (about 13 ps
at FF) in wire or hold buffers, whatever its offset.

The clock report holds both kinds of register to the one window, which is
the intersection of -34 to +248 ps for launching registers and -281 to 0
ps for capturing ones. It measures at SS, while the early limit comes from
FF. The limit is applied to the SS offsets unscaled, which errs on the safe
side because the tree's offsets shrink at FF along with its delays.

Power grid
----------

M8 and M9 carry the top's power mesh. A partition's grid is M1 and M2 rails
with M5 and M6 straps, and its power pins are on M6, reached from the top's
M8 through M7. The reserved M6 tracks are 0.256 um apart, which leaves
0.16 um between them at the kit's minimum spacing. The kit's M6 spacing
table, however, asks 0.072 um beside any shape wider than one track, so
only single-track (0.032 um) straps fit. Each net therefore has three
single-track M6 straps, on the free tracks of one gap between reserved
tracks, with a via to every M5 strap they cross. The reserved-track
obstructions are written before the grid.

The static IR drop limit of 3% is split as 1% inside a partition and 2% at
the top, because the drops of the two levels add. Each SRAM is counted at 4
mW.

Manufacturability rules
-----------------------

A script reads the installed kit at build time and writes three inputs of
the flow: the padding list (one site each side of every cell with five or
more signal pins), the reserved-track obstructions (every fourth M6 track
over a partition, every fourth M7 track over the top), and the clock trunk
layer settings (M5 and M6 in a partition, M6 and M7 at the top). A second
script reports, at both levels, trunk segments below the trunk layers,
padding violations and shapes on reserved tracks. The signal pins that the
padding rule counts are the pins that the kit's LEF marks ``USE SIGNAL``, so
a flip-flop's clock pin (``USE CLOCK``) is not counted.

A trunk net may go below its trunk layers only to reach a pin, and each
connected piece of it down there must touch exactly one pin, meet the trunk
layers through at most one via, and hold no more wire than the width plus
the height of its window. The window is the pin's cell (for a port or macro,
the pin's own shape) grown by one track pitch of every layer from M1 to the
lowest trunk layer, 0.204 um in a partition and 0.268 um at the top, and
any other shape below the trunk layers is reported as a trunk segment.

Budgets
-------

=================  ===================================  =================================
item               partition                            top
=================  ===================================  =================================
cells              about 11,100                         50,000
SRAMs              6                                    4 (28 in all)
setup at SS        1,000 ps less 30 ps uncertainty,     the same; 1,250 ps and 37 ps on
                   5% derate                            clk_grid
hold               10 ps uncertainty at FF and SS,      boundary bits need tight skew, or
                   about 2 buffers on each SRAM input   up to 4 buffers each
insertion delay    about 300 ps                         about 250 ps to a partition pin,
                                                        600 ps to every sink
IR drop            1%                                   2%
credit return                                           at most 8 cycles from flit to
                                                        credit without contention
=================  ===================================  =================================

The SRAM's typical-only timing view gives 218 ps from clock to output, or
240 ps with the 10% derate, and needs 50 ps of setup and of hold. Its read data
goes straight into a register.

Speed grade 1100
----------------

A second grade of the block runs ``clk_core`` at 1.1 GHz (909 ps), for
nodes whose link runs at 4 x 35.2 Gb/s. It is built from the released RTL,
with the changes of ECO 1, ECO 2 and ECO 3 read as ordinary source, and its
testbench runs at 909 ps. ``make GRADE=1100`` picks the grade's design files (``designs/fft_engine_1100.json`` and
``designs/masvingo_fft_1100.json``), its sign-off configurations and its
build folders (``build/fft_engine_1100`` and ``build/masvingo_fft_1100``),
and runs the same scripts. The grade was first release 1.2 and is now
release 1.6, whose engine is release 1.2's.

Everything else stands as at 1.0 GHz. ``clk_grid`` stays at 800 MHz, scan
shift at 100 MHz and the uncertainties at 30, 37 and 10 ps. The port
budgets stay absolute (400 ps on ``net_``, 600 ps on ``grid_``), because
the router's and the tiles' own timing does not scale with this block's
clock. The insertion delay stays at most 600 ps and the skew at 100 ps. The
dimension time is counted in ``clk_core`` cycles and stays at most 1,700,
and the credit return at 8 cycles. Each SRAM is taken at 4.4 mW for the IR
drop, its 4 mW scaled with the clock.

Constraints
~~~~~~~~~~~

The constraints of each level take the functional ``clk_core`` period as
their one input (``CLK_CORE_PERIOD`` in ps, which make reads from the top's
design file and each sign-off mode sets), and derive from it every budget
that is a share of the period:

==============================  =======================  ============  ============
item                            rule                     1,000 ps      909 ps
==============================  =======================  ============  ============
setup budget                    period less 30 ps        970 ps        879 ps
engine boundary, outside        half the setup budget,   500 ps        440 ps
                                rounded up to 20 ps
engine boundary, inside         the rest                 470 ps        439 ps
resets and both crossings       one period               1,000 ps      909 ps
``net_`` paths inside the top   setup budget less 400    570 ps        479 ps
==============================  =======================  ============  ============

At 1,000 ps the constraints equal release 1.1's, as the timer expands them
in both modes at both levels (``tests/constraints/run.sh``). The boundary
window of the top's registers stays at -34 to 0 ps, since hold sets both of
its limits. The setup bounds move to -221 ps (partition to top, 1.05 x 180
+ 30 - 440) and +188 ps (top to partition, 440 - 1.05 x 240), still far
outside the window.

The output FIFO's words reach ``grid_out_data`` through the read
multiplexer with no register, so that path starts on ``clk_core`` and falls
under the crossing bound, which leaves it 309 ps after the 600 ps output
delay. A word is read at least two ``clk_grid`` edges after the pointer that
covers it, so the words could take a bound of one ``clk_grid`` period
instead. That bound is not used: at 1,000 ps it would loosen the released
constraints, and at 909 ps the trial placement meets the shorter one
(+16.1 ps).

Outline
~~~~~~~

The engine's outline is derived again from the grade's netlist at 53% on
1.5:1. While that area is within 1% of the released engine's (11,968 um2),
the grade keeps the released engine outline and pins and the released top
outline and pins, so that one node floorplan takes either grade and only
the timing views change. The floorplan scripts read the released outlines
and pins, the engine's from the release's own floorplan and the top's from
the committed abstract, and place every pin where the released one stands.
The trial synthesis derives 11,993 um2 for the engine (+0.20%) and exactly
the released 74,246 um2 for the top, so both outlines are kept.

Closure
~~~~~~~

======================  ==========================  ==========================
item                    1.0 GHz (release 1.1)       1.1 GHz (release 1.2)
======================  ==========================  ==========================
engine worst path       butterfly, +62.2 ps at      butterfly, +43.2 ps at
                        sign-off                    sign-off (+34.1 ps placed)
top worst path          FIFO words into             FIFO words into
                        ``grid_out_data``, +69.8    ``grid_out_data``, +49.4
                        ps at sign-off              ps at sign-off
top header arithmetic   +50.0 ps flat, earlier      +55.8 ps at sign-off
                        layout
hold                    engine +5.9 ps, top +8.4    engine +6.6 ps, top +5.2
                        ps                          ps, both on scan stitches
SLVT share              engine 11.4%, top own 5.6%  engine 11.3%, top own 7.3%
IR drop                 engine 0.77%, top 1.65%     engine 0.76%, top 1.81%
======================  ==========================  ==========================

The first placement at 909 ps was within the target at both levels, and
the layouts routed from it passed sign-off, so they are the grade's
closure, and its constraints, flow scripts and design files are frozen. No
second attempt was needed at either level, and the butterfly and the
header arithmetic keep their registers.

The RTL is locked as released, so the butterfly keeps its single multiply
stage and the header arithmetic its single register. Closure uses SLVT
cells within the 32% share, sizing, buffering, the placement of the
butterfly's registers and banks, and the synthesis target. If three
well-founded physical attempts left either level short, the RTL change
would be a separate job with its own review: for the butterfly two added
stages or a register moved within the present eight, since an odd
read-to-write latency puts a read and a write on one bank in the same
cycle, and for the header arithmetic a second register.

Spare cells (release 1.5)
-------------------------

Release 1.5 is the 1.0 GHz product laid out with spare cells in both
levels, so that a small functional fix can be made in the metal layers
alone. Its RTL is the released RTL with the changes of ECO 1, ECO 2 and
ECO 3 read as ordinary source, as the speed grade reads it, and its engine
is that of release 1.3, the first release with spare cells. ``make
SPARES=1`` picks its design files (``designs/fft_engine_spare.json`` and
``designs/masvingo_fft_spare.json``), its sign-off configurations
(``fft_engine_spare`` and ``masvingo_fft_spare``, which include the
specification's ``fft_engine`` and ``masvingo_fft`` limits) and its build
folders (``build/fft_engine_spare`` and ``build/masvingo_fft_spare``).
Outline, pins, constraints and the flow's stages stay as released, and the
engine abstract and the top's abstract are the released ones byte for
byte, so only the timing views change. The speed grade has no spare cells.

Groups
~~~~~~

A spare group is one cluster of regular-Vt cells with the kinds that a
small control fix takes, drawn from the cells that ECO 1 added (61 AND2,
8 AND4, 4 AO22, 4 NOR2, 1 NOR3 and 7 inverters, four of them x3 inverters
with 16 loads each) and from the design's own small gates:

=================  ==================================================  ==========================
group              cells                                               count
=================  ==================================================  ==========================
every group        INVx1, INVx4, BUFx4, NAND2x1, NOR2x1, AND2x2,       11 gates, 2 flip-flops,
                   OR2x2, AOI21x1, OAI21x1, AO22x1, XOR2x1; two        2 ties (15 cells)
                   SDFHx1; TIEHIx1 and TIELOx1
weighted group     the same, with 9 more AND2x2, 2 more NAND2x1, one    31 cells
                   more AO22x1 and INVx1, two AND4x1 and one NOR3x1
=================  ==================================================  ==========================

Every gate input is tied to the group's TIEHI and every flip-flop's D, SI
and SE to its TIELO, and every output is left open. A spare flip-flop is a
scan flip-flop of the design's kind that stays outside the chains, and it
is clocked from the clock port's own net, so that the tree builder makes
it a sink of the ungated tree and never of the engine's datapath gate.
Spare gates and ties are ``dont_touch``, so that repair and buffer removal
keep them. Spare flip-flops are left free of it, because the tree builder
cannot connect a ``dont_touch`` flip-flop. Every spare instance is named
``spare_<group>_<kind>_<index>``, its ties ``spare_<group>_tiehi`` and
``spare_<group>_tielo`` and their nets ``spare_<group>_hi`` and
``spare_<group>_lo``, so that checks and ECO scripts find them by query.

Groups within the capacity reach of the four drop counters in ``cfg`` (60
um less the group margin, see below) and groups within the reach of the
receive counters (``u_net_rx`` FIFO counts and the drop strobes of
``u_rx_steer``) are weighted. Where fewer than seven weighted groups stand
within the capacity reach, the stage adds weighted groups at the free sites
nearest the counters, two grid steps or more from every other group, since
ECO 1's 61 AND2 alone take the ten AND2 of six weighted groups and one
more.

Stage
~~~~~

The spares are put in by a stage of their own, ``flow/spares.tcl``,
between placement and the clock tree. Placement has stitched the scan
chains by then, so no spare flip-flop joins a chain. The stage reads the
rows, cuts them by every macro and partition with its halo and by every
hard placement blockage, and so finds the standard-cell regions by query:
in the engine the datapath band of 131.8 x 43.2 um and the three bank
channels of 6.6 x 44.0 um, and at the top the north strip, the spine
beside the staging banks and the channels between the engine partitions.
It then places the groups on a 2.7 um grid over those regions.

Each group's cells are put in four rows around the group's site (six for a
weighted group), centred on it, fixed in place, clear of the tap cells and
with the padding that the manufacturability rules give cells of five or
more signal pins. The placed cells are then legalized around them. Because
the spares are fixed, the later stages' legalization leaves the groups
whole.

Count
~~~~~

The number of groups follows from reach, not from a share of the cells.
Every logic cell must lie within 30 um (Manhattan, cell centres) of every
cell of at least one whole group of its own level, and every flip-flop
within 30 um of a free spare flip-flop on its own clock. A group's cells
stand up to 2.5 um from its site, and the rows are sampled every 1 um, so
the sites must reach every sample within 27.0 um. The stage picks sites
from the grid, each time the one that reaches most of the row area not yet
reached, then drops any site whose samples others reach and joins any two
sites that one site can replace. Each group's two flip-flops take the
clocks of the flip-flops within 27.5 um of its site. Where both clocks are
there, near ``grid_if``, whose output FIFO words, fragment pairing and
``header_low`` run on ``clk_core``, the group has one flip-flop of each.

==========================  ===========================  ==============================
item                        engine (each copy)           top's own logic
==========================  ===========================  ==============================
groups                      13                           43, 12 of them weighted,
                                                         3 added for capacity
spare cells                 195, 1.4% of 13,813 cells    837, 1.2% of 72,299 cells
spare area                  25.2 um2                     101.4 um2
groups with clk_grid        none                         12
utilization rise, placed    +0.22 points                 -0.06 points
==========================  ===========================  ==============================

Cell counts are the routed layouts' own cells without fill, taps and
decoupling cells. The
utilization is judged on the placed layout with the spares in, against the
release's placed layout of the same level, and may rise by at most 1
point. The floorplan's own figure never sees the spares.

The plan's first estimate was 9 to 10 engine groups. It counted the reach
to a group's site, whereas the reach is judged to every cell of the group,
and the groups' own spread and the sampling take 3 um of it. At 27 um the
band needs two rows of five sites, and each bank channel one of its own.

Capacity
~~~~~~~~

ECO 1's 85 cells must map, by kind or an equivalent, onto free spares each
within 60 um of the centre of the four drop counters' registers, as release
1.3 places them. The equivalents are AND2 from an AO22 with one pair tied
low, an AND4 with two inputs tied high, or a NAND2 and an inverter; AND4
from three AND2, or two NAND2 and a NOR2; AO22 from an AOI22 and an
inverter, or three NAND2; NOR2 from a NOR3 with one input low, or an OR2 and
an inverter; NOR3 from an OR2 and a NOR2; a small inverter from any
inverter, or a NAND2 or NOR2 with its inputs joined; and an inverter with 16
loads from an INVx4, or a BUFx4 and an inverter. In release 1.5 the
counters are centred at (140.09, 211.27) um, and 210 free spare gates lie
within 60 um. The spare report's mapping closes with every one of the 85
cells taken directly, and it leaves 10 AND2, 6 AND4, 13 AO22 and 22 NAND2
among the free gates. Without the seven weighted groups there, 77 of the
85 cells do not map.
