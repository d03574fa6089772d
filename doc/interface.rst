Interface
=========

This chapter gives everything that is seen at the ports of ``masvingo_fft``
and of its engine partition ``fft_engine``: signals, packet formats, the
register map, and the outcome wherever two requests can meet on one address
or resource. It is written so that you can verify the block from it alone.
Timing in cycles refers to rising edges of the named clock.

Data formats
------------

Sample
~~~~~~

A sample is one complex point in 64 bits.

============  ===========================================================
bits          contents
============  ===========================================================
``[63:32]``   real part, two's complement, 30 fraction bits
``[31:0]``    imaginary part, two's complement, 30 fraction bits
============  ===========================================================

The fraction position only matters to the user. The hardware works on the
integers, so a value of 1.0 is ``0x4000_0000``.

Butterfly arithmetic
~~~~~~~~~~~~~~~~~~~~

The transform is a 64-point radix-2 decimation in frequency in six stages
(``t`` = 0 to 5). In stage ``t`` the span is ``h = 32 >> t``. Butterfly ``m``
(0 to 31) has group ``g = m / h`` and offset ``j = m % h``. It reads points
``i0 = 2*h*g + j`` and ``i1 = i0 + h`` and writes its two results back to the
same positions. Its twiddle exponent is ``e = j << t``.

For inputs ``a`` (point ``i0``) and ``b`` (point ``i1``), each part 32 bits:

#. ``s = a + b`` and ``d = a - b`` are formed per part at 33 bits.
#. With scaling on, each part becomes ``(x + 1) >>> 1``. With scaling off,
   each part keeps its low 32 bits (two's complement wrap).
#. The upper result is ``s``.
#. ``d`` is multiplied by the twiddle ``w = wr + j*wi``:
   ``pr = dr*wr - di*wi`` and ``pi = dr*wi + di*wr``, exact.
#. The lower result is ``(pr + 2**15) >>> 16`` and ``(pi + 2**15) >>> 16``,
   each wrapped to 32 bits.

The twiddle ROM holds ``wr[e] = round(65536 * cos(2*pi*e/64))`` and
``wi[e] = round(-65536 * sin(2*pi*e/64))`` for ``e`` = 0 to 31, as 18-bit
two's complement values (16 fraction bits, so ``wr[0] = 65536``). No value
lies on a tie. An inverse pass uses the conjugate, ``-wi[e]``.

Overflow wraps. A pass with scaling on divides by 64 in all, which keeps a
forward pass of full-scale input in range. A pass without scaling can
overflow if its input exceeds 1/64 of full scale.

After stage 5, point position ``i`` holds frequency ``k = bitrev6(i)``. The
result port gives every sample with its natural frequency index ``k``.

Packets
~~~~~~~

A packet is one header flit and two payload flits on one virtual channel
(VC). The head sideband bit is 1 on the header flit and 0 on payload flits.
Flits of one packet can be interleaved with flits of packets on other
VCs, never with another packet on the same VC. Outgoing packets are never
interleaved: the three flits leave in consecutive cycles.

Header flit:

=============  ==========  ================================================
bits           field       meaning
=============  ==========  ================================================
``[3:0]``      type        0 data fragment, 1 configuration write,
                           2 status read, 3 status response; 4 to 15 are
                           malformed
``[10:4]``     dst_node    destination node
``[17:11]``    src_node    source node
``[20:18]``    tag         pass tag (data fragment)
``[22:21]``    engine      landing engine (data fragment)
``[25:23]``    slot        landing slot (data fragment)
``[31:26]``    point       first point index, a multiple of 4 (data
                           fragment)
``[47:32]``    address     register address (configuration write, status
                           read and status response)
``[127:48]``   reserved    sent as 0, ignored on receive
=============  ==========  ================================================

A header field that the packet's type does not use (the address of a data
fragment, and the tag, engine, slot and point of the other types) is sent as
0 and ignored on receive.

Payload flits of a data fragment hold points ``point`` and ``point + 1``
(flit 1, lower index in ``[63:0]``) and ``point + 2`` and ``point + 3``
(flit 2). A configuration write carries the register value in ``[31:0]`` of
payload flit 1. A status response carries the value read in ``[31:0]`` of
payload flit 1. All other payload bits are sent as 0 and ignored.

A data fragment travels on VC ``tag mod 3`` (0, 1 or 2). Configuration
writes, status reads and status responses travel on VC 3.

Landing address
~~~~~~~~~~~~~~~

The landing map turns a result packet into its destination. A result packet
carries the samples of engines 0 to 3 at one slot and frequency index, as
points ``point`` to ``point + 3`` in that order. The packet produced from
slot ``s`` at frequency index ``k`` (or, for the grid input, fragment ``f``
with ``s = f[8:6]`` and ``k = f[5:0]``) goes to the 16-bit landing address

``dest = MAP_BASE | pdep(k, MAP_KMASK) | pdep(s, MAP_SMASK)``

where ``pdep(v, mask)`` places the bits of ``v``, lowest first, at the set
bits of ``mask``, lowest first. The landing address is split as follows.

=============  ===================================================
bits           field
=============  ===================================================
``[15:9]``     destination node
``[8]``        landing engine, bit 1
``[7:5]``      landing slot
``[4:1]``      first point index divided by 4
``[0]``        landing engine, bit 0
=============  ===================================================

The masks must not overlap each other or the set bits of ``MAP_BASE``,
``MAP_KMASK`` must have 6 bits set and ``MAP_SMASK`` 3. Otherwise the
addresses are still formed as above, but the transform is not a
permutation.

The two engine bits stand apart so that a map can take them from ``k[0]``
and ``k[5]``, as ``MAP_KMASK`` = ``0x011F`` does with ``k[4:1]`` as the
point. Successive packets then alternate between two landing engines both
in the order of production, in which ``k[5]`` changes every packet, and in
staging order, in which ``k[0]`` does. One engine writes a fragment at
most every four cycles, and its buffer of three payload flits lets a
second fragment follow three cycles behind the first, while the link brings
one every three cycles. A map whose engine bits stay the same for runs of packets therefore
makes the receiver's landing the bottleneck of the exchange.

A loopback map, which returns every packet to its own node with the slot
unchanged, is ``MAP_BASE`` = ``NODE_ID << 9``, ``MAP_KMASK`` = ``0x011F``
and ``MAP_SMASK`` = ``0x00E0``.

Top-level ports
---------------

Network port
~~~~~~~~~~~~

All network signals are on ``clk_core``. Inputs are registered at the port.

==================  ====  ====  ==============================================
port                dir   bits  meaning
==================  ====  ====  ==============================================
``net_in_valid``    in    1     a flit is present
``net_in_head``     in    1     the flit is a header flit
``net_in_vc``       in    2     its VC
``net_in_flit``     in    128   the flit
``net_in_credit``   out   4     one pulse per flit that left the receive
                                FIFO of that VC
``net_out_valid``   out   1     a flit is present
``net_out_head``    out   1     the flit is a header flit
``net_out_vc``      out   2     its VC
``net_out_flit``    out   128   the flit
``net_out_credit``  in    4     one pulse per flit that the router freed
==================  ====  ====  ==============================================

Each VC has an 8-entry receive FIFO. The router may send a flit on a VC only
while it holds a credit for it. After ``rst_core_n`` is released, the block
grants 8 credits on each VC as 8 consecutive pulses on all four bits of
``net_in_credit``, then returns one credit for each flit taken from a FIFO
and for each flit that it drops while waiting for a header after a reset.
A flit that arrives with no space in its FIFO was sent without a credit:
it is lost and counted as malformed, and no credit is returned for it.

On the output side the block keeps a credit counter per VC, which is 0 after
reset and counts ``net_out_credit`` pulses (at most 15 outstanding). A
packet starts only when its VC holds 3 credits. Each pulse is registered at
the port and added to the counter in the next cycle, so a returned credit
can start a packet whose header is on ``net_out_*`` 3 cycles after the
pulse.

A reset of ``clk_core`` is a reset of the link. The router must clear its
credit counts for this port while ``rst_core_n`` is low. The block drops
arriving flits while in reset and, after it, every flit of a VC until a
header flit arrives on that VC. The flits dropped while a VC waits for its
first header are not counted in ``DROP_BAD``.

Credit return
~~~~~~~~~~~~~

Without contention, the credit for a flit is returned at most 8 cycles after
the cycle in which the flit is presented on ``net_in_*``. Contention exists,
and the bound does not hold, in exactly these cases:

#. The flit belongs to a fragment two passes ahead of the pencil that still
   occupies its rows (the fragment waits in its VC).
#. An earlier flit of the same VC is waiting for one of the cases in this
   list.
#. A landing engine's write buffer is full: one engine takes one payload
   flit at most every other cycle, fewer while ``land_ready`` is 0, and its
   buffer holds three.
#. The flit follows a status read or configuration write whose packet is
   not yet complete on the same VC (this delays it by at most the packet's
   own flits).
#. The flit belongs to a packet whose later flits the router has not yet
   sent. The receive path starts on a packet only when all three of its
   flits are in the FIFO, so the bound then counts from the packet's last
   flit.

The receive path takes a fragment's header and first payload flit from the
FIFO before it decides whether the fragment lands or waits, so their
credits return even when the fragment then waits. Its second payload flit
and every later flit of its VC stay in the FIFO while it waits.

Grid port
~~~~~~~~~

All grid signals are on ``clk_grid``. A beat moves when valid and ready are
both 1 in one cycle. Once ``grid_out_valid`` is 1, it and ``grid_out_data``
hold until the beat moves, except at a reset.

===================  ====  ====  ==============================================
port                 dir   bits  meaning
===================  ====  ====  ==============================================
``grid_in_valid``    in    1     a beat is offered
``grid_in_ready``    out   1     the block takes a beat in this cycle
``grid_in_data``     in    128   two points, lower index in ``[63:0]``
``grid_out_valid``   out   1     a beat is offered
``grid_out_ready``   in    1     the tile takes the beat
``grid_out_data``    out   128   two points, see below
===================  ====  ====  ==============================================

The grid input takes the node's share of 2,048 points in order. Beats ``2f``
and ``2f + 1`` form fragment ``f`` (points ``4f`` to ``4f + 3``). The
fragment is sent as a data fragment with the tag ``GRID_TAG`` to the landing
address that the grid map (``GRID_BASE``, ``GRID_KMASK`` and ``GRID_SMASK``)
gives for ``f``. After fragment
511 the next beat starts fragment 0 again.

The 512 fragments from one fragment 0 to the next form a lap. The first lap
after ``rst_core_n`` is sent as it arrives. Fragment 0 of every later lap
is sent only after a pass with ``LAST`` set has started since fragment 0 of
the lap before. Until then the beats wait in the input FIFO and
``grid_in_ready`` falls once it is full. ``GRID_TAG`` must be the ``NEXT``
of that ``LAST`` pass. After ``rst_grid_n`` the fragment count starts
again at 0. A lap that the reset cut, whose fragment 0 had left before the
``clk_core`` side took the reset and whose fragment 511 had not, is sent
again at once and in full. Any other later lap still waits for its
``LAST`` pass, and a ``LAST`` pass that starts during the reset opens the
gate as at any other time. Fragments that leave after the fall belong to
the cut lap and never count as the fragment 0 of a new one. Fragments of
a resent lap that had already landed are dropped as duplicates, as long as
the pencils they belong to have not yet run. Once a pencil has been freed,
a resent fragment of it is out of range or waits as one two passes ahead,
so a lap must be resent before its pass has started.

When ``rst_grid_n`` falls, a grid fragment that has started on
``net_out_*`` is sent whole, while the beats in the input FIFO and a
half-built fragment are dropped. The ``clk_core`` side takes the reset two
or three cycles after the fall (see `Resets`_), and until then it can still
take beats from the input FIFO, whose words a grid reset does not clear,
so each such beat is one that the tiles gave before the fall. A fragment
whose two beats have left the input FIFO but which has not started on the
link can be sent after the fall or dropped. Which of the two happens
depends on the phase of the reset against both clocks, and either is
correct. A fragment that is sent carries the two beats that the tiles
gave. The fragments sent after the
fall are the oldest of those whose beats were taken before it, in order,
and they come ahead of fragment 0 of the new lap. No fragment holds beats
from both sides of the reset. Every fragment of the cut lap that left on
``net_out_*``, before or after the fall, is therefore counted once in
``DROP_DUP`` where it lands when the lap is sent again.

After a pass whose ``LAST`` bit is set, the results leave on the grid output
instead of the network. They come as 512 pairs of beats, slot 0 to 7 and
within each slot ``k`` = 0 to 63. The first beat of a pair holds engine 0's
sample in ``[63:0]`` and engine 1's in ``[127:64]``, the second beat engines
2 and 3. Engine ``e`` here is the partition ``u_engine_nw``, ``_ne``,
``_sw``, ``_se`` for ``e`` = 0 to 3.

``grid_in_ready`` and ``grid_out_valid`` are 0 at every ``clk_grid`` edge
after either ``rst_core_n`` or ``rst_grid_n`` has fallen, until both
synchronized resets have been released in both domains. At an edge in the
same instant as the fall they can still show their values from before it.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ==================================================
port            dir   bits   meaning
==============  ====  =====  ==================================================
``clk_core``    in    1      1.0 GHz
``rst_core_n``  in    1      asynchronous assertion, released through a
                             synchronizer on ``clk_core``
``clk_grid``    in    1      800 MHz, asynchronous to ``clk_core``
``rst_grid_n``  in    1      asynchronous assertion, released through a
                             synchronizer on ``clk_grid``
``scan_en``     in    1      scan shift enable; 0 in functional operation
``scan_in``     in    6      scan chain inputs
``scan_out``    out   6      scan chain outputs
==============  ====  =====  ==================================================

Chains 0 to 3 run through the top's own ``clk_core`` flip-flops and then
through both chains of engine 0 to 3. Chain 4 holds the rest of the top's
``clk_core`` flip-flops and chain 5 the ``clk_grid`` flip-flops. Scan-in
data and ``scan_en`` are ignored, and ``scan_out`` is 0, in the RTL. The
chains are stitched after placement.

Resets
~~~~~~

Each reset is synchronized into its own domain and into the other one. The
effects are:

==================================  ===========================================
event                               effect
==================================  ===========================================
``rst_core_n`` low                  every ``clk_core`` register returns to its
                                    reset value: registers, counters, FIFOs,
                                    arrival masks, passes in flight, staging.
                                    Both grid FIFOs are emptied on both sides
                                    and a half-built grid fragment is dropped.
                                    The link is reset (see above).
``rst_grid_n`` low                  every ``clk_grid`` register is reset. Both
                                    grid FIFOs are emptied on both sides and a
                                    half-built grid fragment is dropped. The
                                    ``clk_core`` side otherwise goes on:
                                    results that wait in staging for the grid
                                    output are delivered after the reset,
                                    from the next whole packet. Beats that
                                    were in the output FIFO are lost, so
                                    the tiles must treat the transform's
                                    output as lost.
either reset, after release         ``grid_in_ready`` and ``grid_out_valid``
                                    rise only when both domains are out of
                                    reset; a beat offered in the first cycle
                                    after that is taken as beat 0 of fragment
                                    0.
==================================  ===========================================

A reset pulse of any length acts as a whole reset, even one that starts and
ends between two clock edges. Each synchronizer has two stages. A domain
leaves reset at the second edge of its clock after its pin rises, and the
engines take the core reset one edge after the top's own logic. The other
domain learns of the release two of its own edges later, so
``grid_in_ready`` and ``grid_out_valid`` stay 0 for at least the first two
``clk_grid`` edges after the core domain has left a reset, even when
``rst_grid_n`` stayed high. The ``clk_core`` copy of the grid reset is
taken from the ``clk_grid`` synchronizer's output and then passes two more
``clk_core`` stages before it reaches the ``clk_core`` logic, so that side
takes the reset only at a clock edge, the third or fourth after
``rst_grid_n`` falls, and leaves it at the fourth ``clk_core`` edge after
the grid domain has. In those two or three cycles after the fall, a result
packet that staging hands to the output FIFO is lost with the FIFO's
beats, and the input FIFO's read side can still take the beats that its
write side had before the fall: the FIFO's pointers are reset, but its
words keep their values until they are written again.

Register map
------------

Registers are 32 bits wide and addressed by word. Unlisted addresses read as
0 and ignore writes. Writes to read-only registers are ignored. Every
register returns to the value in the table when ``rst_core_n`` is low.

========  ===============  =====  ========  ======================================
address   name             reset  access    fields
========  ===============  =====  ========  ======================================
0x0000    ``ID``           see    RO        ``0x4D46_4654``
0x0001    ``NODE_ID``      0      RW        ``[6:0]`` this node
0x0002    ``CTRL``         0      RW        ``[0]`` RUN: passes start when 1
0x0003    ``GRID_TAG``     0      RW        ``[2:0]`` tag of grid fragments
0x0004    ``GRID_BASE``    0      RW        ``[15:0]`` grid map base
0x0005    ``GRID_KMASK``   0      RW        ``[15:0]`` grid map k mask
0x0006    ``GRID_SMASK``   0      RW        ``[15:0]`` grid map s mask
0x0010    ``PASS_CFG0``    1<<4   RW        entry 0: ``[0]`` INVERSE, ``[1]``
                                            SCALE, ``[2]`` LAST, ``[6:4]`` NEXT
0x0011    ``MAP_BASE0``    0      RW        ``[15:0]``
0x0012    ``MAP_KMASK0``   0      RW        ``[15:0]``
0x0013    ``MAP_SMASK0``   0      RW        ``[15:0]``
0x0014+   entries 1 to 7   ...    RW        as entry 0, at ``0x0010 + 4*t``;
                                            ``PASS_CFGt`` resets to NEXT =
                                            ``t + 1`` (mod 8)
0x0040    ``STATUS``       0      RO        ``[0]`` BUSY: a pencil is in flight;
                                            ``[3:1]`` tag of the pass that
                                            started last, 0 before the first;
                                            ``[4]`` a status response was
                                            dropped since reset
0x0041    ``DROP_DUP``     0      WC        duplicate fragments dropped
0x0042    ``DROP_RANGE``   0      WC        out-of-range fragments dropped
0x0043    ``DROP_BAD``     0      WC        malformed packets and lost flits
0x0044    ``DROP_STATUS``  0      WC        status reads dropped
0x0045    ``PASS_COUNT``   0      RO        passes started
0x0046    ``DIM_CYCLES``   0      RO        cycles between the last two pass
                                            starts, 0 until the second pass
                                            has started
========  ===============  =====  ========  ======================================

The counters and ``DIM_CYCLES`` are 16 bits wide in ``[15:0]`` and stop at
``0xFFFF``. Bits outside a register's fields read as 0. A pass starts when
its first pencil starts stage 0.

A write of any value to ``DROP_DUP``, ``DROP_RANGE``, ``DROP_BAD`` or
``DROP_STATUS`` (access WC) clears that counter to 0, so that you can start a
new count between runs without a reset of ``clk_core``, which would also
drop the traffic in flight and the configuration. The write clears no other
register, and bit 4 of ``STATUS`` stays set.

Timing of writes and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive path decodes a packet in the fifth cycle after its last flit.
If that flit is presented on ``net_in_*`` in cycle ``t``, and no packet waits
ahead of it on its VC or for the dispatch of data fragments, then the
following holds.

==========================================  ==================================
event                                       cycle in which it acts
==========================================  ==================================
Configuration write or status read          ``t + 5``, decoded
Fragment dropped and counted in             ``t + 5``
``DROP_DUP`` or ``DROP_RANGE``
Malformed packet judged at decode (a        ``t + 5``
status response, an unknown type, another
``dst_node``, or a type on a VC that it
does not use), counted in ``DROP_BAD``
Payload flit where a header is expected     ``t + 3``
(the first of a run), or a flit lost for
want of FIFO space, counted in
``DROP_BAD``
Packet cut short by a header, counted in    ``u + 3``, where ``u`` is the
``DROP_BAD``                                cycle of the last flit of the
                                            packet that the header begins
Status read that finds the response         ``t + 6``
buffer full, counted in ``DROP_STATUS``
==========================================  ==================================

A write or a count that acts in cycle ``c`` is seen by a status read that is
decoded in cycle ``c`` or later. Malformed packets and lost flits found in
one cycle are counted one per cycle, in that cycle and the ones after it.

Pass sequence
~~~~~~~~~~~~~

With ``RUN`` = 1, the block runs passes one after another. The first pass
after reset uses entry 0, and each following pass uses the entry that the
``NEXT`` field of the one before names. Entry ``t`` is also the pass tag. A
pass reads ``INVERSE`` and ``SCALE`` of its entry when each of its pencils
starts stage 0, and the three registers of its map as they stand when its
first pencil starts stage 0. The results of a pass go to the landing
addresses of the map of its own entry, with the tag of its ``NEXT`` entry,
or to the grid output if ``LAST`` is set. A pencil starts only when all 16
of its fragments have landed in all four engines. Pencils start in the order
of their pass and slot, so a stream that cannot start its pencil also keeps
the other stream from starting a later one. With ``RUN`` = 0, no pencil
starts, and pencils in flight finish.

A loop of passes through ``NEXT`` must hold at least three entries, as any
3D transform does, and any three consecutive entries of it must have
different values of ``tag mod 3``, because the landing window spans three
passes and each needs a VC of its own. The forward and inverse tables
(entries 0, 1, 2 and 3, 4, 5, each naming the next) meet both rules.

A fragment can arrive up to two passes ahead of the pencil that occupies
its rows, because a peer whose exchange groups of the last two passes do
not include this node can run ahead. It waits at the head of its VC, and
the other VCs flow on. ``RUN`` can be set on each node as soon as it is
configured.

No fragment may reach a node more than two passes ahead of the pencil that
still occupies its slot there, so a fragment of pass ``n + 3`` may arrive
only once the pencil of pass ``n`` in its slot has been freed. A fourth pass
can share a VC with the first, and the slot's landing record, which still
holds pass ``n``, would take the fragment as one of pass ``n`` (a duplicate,
in a loop of three entries) or drop it as out of range. Within one 3D transform
this holds by itself, since any node's third pass needs the first pass's
results of every node. Between transforms it holds if no node starts the
next lap of grid input before every node has started the ``LAST`` pass of
the transform before (see `Grid port`_). Write ``GRID_TAG`` at that point
too.

Change ``NEXT`` or ``LAST`` of an entry only while no pass of that entry,
nor of the two entries before it in the loop, is running or landing. A
change at another time alters the tags that waiting fragments and landed
pencils are judged by, and its outcome is not defined. ``INVERSE`` and
``SCALE`` can be written at any time, with the outcome given under `Where
requests meet`_. Write the map of an entry only while no pass of that entry
can start. A pass that starts between two of the three writes takes a map
that is neither the old nor the new one, and its results need not fill the
next pass. The reset values of ``NEXT`` form one loop of eight entries,
which breaks the rule on ``tag mod 3`` at entries 6, 7 and 0, so you must
write the pass table before setting ``RUN``.

Status reads
~~~~~~~~~~~~

A status read returns a status response on VC 3 to ``src_node`` of the read,
with the address of the read. Its ``src_node`` is the ``NODE_ID`` that a
status read decoded two cycles before the response's header is on
``net_out_*`` would return. The response buffer holds two responses. A status read that
finds it full is dropped and counted in ``DROP_STATUS``.

Where requests meet
-------------------

==========================================  ==================================
case                                        outcome
==========================================  ==================================
A landing write and a stream access on      Never in the same cycle. The
one bank pair                               engine performs the landing write
                                            in the first cycle in which the
                                            pair is free, and lowers
                                            ``land_ready`` while one waits.
A fragment two passes ahead of the pencil   The fragment waits at the head of
that occupies its rows (its tag is the      its VC until that pencil's slot
``NEXT`` of the ``NEXT`` of the slot's      is freed. The other VCs flow on.
base tag)
A fragment of the pass after the slot's     Lands at once in the other home
base pass                                   pair.
A fragment for a point already landed in    Dropped, counted in ``DROP_DUP``.
its pass (duplicate), or whose copy still   The landed data is kept.
waits in the landing buffer
A fragment whose tag is not the slot's      Dropped, counted in
base tag nor one of the two after it, or    ``DROP_RANGE``.
whose point is not a multiple of 4
(whatever its tag)
A data fragment on a data VC other than     Forbidden. The block does not
its ``tag mod 3``                           compare a fragment's VC with its
                                            tag, and the outcome is not
                                            defined.
A header of an unknown type, a              Malformed. The packet is dropped
configuration write or status read on VC    and counted once in ``DROP_BAD``.
0 to 2, a data fragment on VC 3, any
status response, or a packet for another
``dst_node``
A header where a payload flit is expected   The partial packet is dropped and
                                            counted once in ``DROP_BAD``. The
                                            header starts a new packet.
A payload flit where a header is expected   Dropped. A run of such flits up
                                            to the next header is one
                                            malformed packet, counted once in
                                            ``DROP_BAD``.
Fragments on several data VCs ready at      Taken in round robin, one whole
once                                        fragment at a time.
Configuration write during a pass           Takes effect in the next cycle.
                                            Pencils already started keep the
                                            settings they read; the map of a
                                            running pass is kept until the
                                            pass ends. A map may be written
                                            only while no pass of its entry
                                            can start, because a pass takes
                                            the three registers as they
                                            stand when its first pencil
                                            starts.
Configuration write and status read of      Executed in arrival order on VC 3.
one register
Configuration or status packet while a      Consumed as it arrives; VC 3
fragment waits                              carries no data.
Status read with the response buffer full   Dropped, counted.
A clear of a drop counter and a drop        The clear acts first, so the
counted in it, in one cycle                 counter reads 1 afterward. For
                                            ``DROP_STATUS`` this cannot
                                            happen, because the read and the
                                            write both come in order on VC 3.
                                            For ``DROP_DUP`` and
                                            ``DROP_RANGE`` it needs a dropped
                                            fragment that has waited on its
                                            VC.
A clear of a drop counter that stands at    The counter reads 0 and counts
``0xFFFF``                                  again from there.
A clear in the first cycle after            Cannot happen. The router holds
``rst_core_n`` ends                         no credit until the block grants
                                            them after the reset, so the
                                            earliest clear is the first
                                            packet after that grant. It
                                            acts as at any other time, on a
                                            counter that already reads 0.
Engine results, grid fragments and status   Status responses first, then
responses wanting the link at once          engine results and grid fragments
                                            alternately, one packet at a time.
                                            A source whose VC lacks credits
                                            is passed over.
``rst_core_n`` in the middle of a packet,   The inbound partial packet is
either direction                            dropped. An outbound packet stops
                                            after its current flit; the router
                                            discards it as part of the link
                                            reset.
``rst_grid_n`` with beats in the FIFOs      The beats and a half-built
                                            fragment are dropped.
A ``LAST`` pass starts in the cycle in      The lap that fragment 0 begins
which fragment 0 of a lap is sent           does not count that pass, so the
                                            lap after it waits for the next
                                            ``LAST`` pass.
==========================================  ==================================

Engine partition ports
----------------------

``fft_engine`` has only ``clk_core``. Every input goes to a register or an
SRAM input, and every output comes from a register.

====================  ====  ====  =============================================
port                  dir   bits  meaning
====================  ====  ====  =============================================
``clk_core``          in    1
``rst_core_n``        in    1     synchronous reset, from the top's synchronizer
``ctl_slot_start``    in    1     starts a slot
``ctl_restart``       in    1     with ``ctl_slot_start``: the slot is X's stage
                                  0 slot; only while ``sts_busy`` is 0
``ctl_pencil_start``  in    1     with ``ctl_slot_start``: a stream starts a
                                  pencil in this slot
``ctl_slot``          in    3     that pencil's slot
``ctl_inverse``       in    1     its direction
``ctl_scale``         in    1     its scaling
``ctl_tag``           in    3     its pass tag, returned with its results
``ctl_pair``          in    1     its home pair, 0 for A and 1 for B
``land_valid``        in    1     a landing write
``land_pair``         in    1     the home pair that it goes to
``land_ready``        out   1     the engine can take a landing write in this
                                  cycle
``land_slot``         in    3
``land_index``        in    6     first point, even
``land_data``         in    128   two samples, point ``land_index`` in
                                  ``[63:0]``
``res_valid``         out   1     a result sample
``res_slot``          out   3
``res_index``         out   6     natural frequency index
``res_tag``           out   3
``res_data``          out   64
``sts_busy``          out   1     a pencil is in flight
``sts_freed``         out   1     one-cycle pulse: stage 4 has read slot
                                  ``sts_freed_slot`` of its home pair
                                  completely
``sts_freed_slot``    out   3
``scan_en``           in    1
``scan_in``           in    2
``scan_out``          out   2
====================  ====  ====  =============================================

Slots
~~~~~

The engine's work is divided into slots of 64 cycles. The top starts every
slot with ``ctl_slot_start``. Successive slot starts are at least 64 cycles
and always an even number of cycles apart, and all four engines get them in
the same cycle.

The engine counts slots from reset. In slot ``n``, stream X is in stage
``n % 6`` and stream Y in stage ``(n - 1) % 6`` of their current pencils. A
stream can start a pencil only in the slot in which it reaches stage 0,
which is every slot ``n`` with ``n % 6`` = 0 for X and 1 for Y. The top then
sets ``ctl_pencil_start`` together with ``ctl_slot_start``. Without it the
stream carries no pencil for the next six slots. Setting it in any other
slot is an error. With ``ctl_restart`` the slot that starts counts as a
slot ``n`` with ``n % 6`` = 0, whatever the count was, so X can start a
pencil in it. The top sets ``ctl_restart`` only while ``sts_busy`` is 0,
when no butterfly is in flight.

In even slots X issues a butterfly on slot cycles 0, 2, ... 62 and Y on 1,
3, ... 63. In odd slots they swap. The read-to-write latency of the
butterfly is even and at most 28 cycles, and 8 cycles in this design.

Landing writes
~~~~~~~~~~~~~~

A landing write sets both samples of ``land_data`` into slot ``land_slot``
of the home pair ``land_pair``. The top presents ``land_valid`` only in a
cycle in which ``land_ready`` is 1, and never in two consecutive cycles.
The engine performs the writes that it accepts in order, each in the first
cycle in which no stream reads or writes that pair, and at most one write
latency plus four cycles (12 cycles) after it was presented. A landing
write accepted before the ``ctl_slot_start`` that starts a pencil is
performed before that pencil's first read. The top sets an arrival mask bit when it presents the
write. In the slot before a pencil's stage 0 slot its home is used on one
parity at most (by the last pencil of the pass before, in stage 4, when the
pencil is X's first of a pass), so the write is performed within two cycles
there.

The engine never reports a slot as freed before stage 4 has read all of it
from its home pair. The top writes a slot of a pair only after the pencil
that occupied it two passes earlier has been freed, and gives a pencil's
start the pair in which it landed. Within one pass the top gives the
pencils of stream X one home and those of stream Y the other.

Results
~~~~~~~

In stage 5, each butterfly gives two results. The engine presents the
upper result (``k = bitrev6(i0)``) in one cycle and the lower one
(``k = k_upper + 32``) in the next, so that a stage 5 slot gives one result
every cycle, 64 in all. All four engines present results with the same slot
and index in the same cycle.
