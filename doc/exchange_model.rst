Exchange models
===============

Two Murphi models check the ordering rules of the exchange: which fragment
may land in which pair and slot, and when, how the three data channels and
the configuration channel keep a waiting fragment from blocking the rest,
and how the receive path keeps its landing records while fragments are in
flight. The message model works on whole fragments between nodes whose
engines run the real pencil schedule. The pipeline model follows
``rx_steer`` and the landing port of the engines cycle by cycle. Both are in
``model/murphi`` and run with ``make model``, which also runs the reference
model's own tests. The rules they settled are part of this specification
and are listed under Decisions below.

Running the models
------------------

``make model`` builds each model with Rumur, compiles the generated checker
with ``-O2 -mcx16`` and runs it on three threads. Each model runs once as it
stands and then as variants, each with one rule put back as it was before a
fix or with one check given a bad input. A variant must fail with the error
that the fix removed. You see one line per run, the covered scenarios of a
passing run and the length of the trace of a failing one:

.. code-block:: text

   pass exchange_spread: pass (262,226 states, 4 s), expected pass
        cover "spread: a next-pass fragment lands in the last slot while its pencil is in flight" hit 201034 times
        cover "spread: staging in use holds a slot start" hit 105172 times
        cover "a landed pencil waits for the pencil before it in pass and slot order" hit 131779 times
   pass exchange_spread_fixed_pair: deadlock (100 states, 0 s), expected deadlock
        trace of 18 steps, ending send result, n: 1; steer packet, n: 1, c: 1; send result, n: 1

The target fails when a model finds an error or a deadlock that it should
not, when a variant does not fail as expected, when a passing run never
reaches one of its covered scenarios, or when one run takes more than five
minutes. ``MODEL_ONLY`` selects runs by name, and ``MODEL_BUILD`` sets the
folder for the generated checkers and their logs, ``build/model`` by
default. Each log holds the full counterexample of a failing run.

The figures below are from one ``make model`` run on three threads of the
shared build machine, whose load moves the times by up to a quarter.

==================================  ===========================================  ==========  =======
run                                 expected                                     states      time
==================================  ===========================================  ==========  =======
exchange_spread                     pass                                         262,226     4 s
exchange_spread_fixed_pair          deadlock                                     100         0 s
exchange_spread_home_by_pass        two pencils share a home pair                3           0 s
exchange_spread_extra_credit        credits do not add up                        0           0 s
exchange_ahead                      pass                                         3,315,224   83 s
exchange_ahead_parity_channels      deadlock                                     46,895      1 s
exchange_ahead_config_on_vc2        deadlock                                     945,712     20 s
exchange_ahead_config_on_vc0        pass                                         3,304,904   71 s
exchange_ahead_one_pass_window      fragment out of range                        14,922      0 s
exchange_ahead_freed_at_stage0      landing in rows of an unfreed pencil         82,711      1 s
rx_steer                            pass                                         367,061     18 s
rx_steer_no_in_flight_test          duplicate written                            3,395       0 s
rx_steer_mask_from_decode           mask bit for data of another pass            145,104     6 s
rx_steer_landed_at_last_bit         stage 0 reads a point before it lands        27,380      1 s
==================================  ===========================================  ==========  =======

A run that stops on an error explores a number of states that varies
between runs, because the threads race to the first error.

Message model
-------------

Each node has one engine, whose slots and pencils stand for all four
engines, since these run the same schedule and land together. Its two
streams run the schedule of the section Schedule of the Masvingo-FFT
specification in lockstep: X
takes the even slots and Y the odd ones, Y runs one stage behind X, and
pencils start in the order of their pass and slot. At each slot boundary the
model does what pass control and the engines do:

#. a pencil that leaves stage 5 is retired;
#. a pencil that has ended stage 4 frees its slot, which moves the slot's
   landing record on by one pass;
#. a pencil that begins stage 5 puts its results into staging;
#. the stream whose turn it is starts its next pencil if that pencil is next
   in order, ``RUN`` is set and the pencil has landed.

A slot start is held while the stage 5 that it begins would find staging in
use, and while the stream whose turn it is has a pencil that is next in
order and not landed, but only as long as no other pencil is in flight.
Otherwise the stream runs the slot without a pencil. Boundaries at which
none of this can happen are taken together, because they change nothing
but the slot count. Since the steps of a node have no timing, this also
covers the restart of the slot count by idle engines.

Staging holds the results of one pencil, in place of the four quarters that
hold the results of up to four of the eight pencils, and is sent in order.
The packet at its head waits for a credit of its own channel and holds the
packets behind it, as the engine source of ``net_tx`` does. The grid input
and the configuration packets are sources of their own.

Each node has a receive FIFO of one fragment per channel, which stands for
the router's buffers and the 8-entry FIFO together: both are smaller than
the results of one pencil. The sender holds one credit per free FIFO entry.
Data fragments travel on channel ``tag mod 3``, configuration packets on
channel 3. Receive steering takes the head of any channel that is ready, in
any order, which includes the round robin of the hardware.

Every slot has the landing record of the section Receive path and landing
of the Masvingo-FFT specification: the base pass, the base pair and one arrival mask for each of the base pass
and the pass after it. A fragment of the base pass lands in the base pair,
a fragment of the next pass lands in the other pair, a fragment two passes
ahead waits at the head of its channel, and any other fragment is out of
range, which the model reports as an error because the network never
repeats a fragment. A freed slot moves the record on: the base pass moves to
the next, the base pair flips, mask 0 takes mask 1 and mask 1 is cleared.

The model runs two scenarios.

**Spread**, the landing deadlock of a transposing map, has two nodes of four slots,
three passes and pass 0 landed at the start. Every pencil sends one
fragment to each slot of one node, alternately its own and the other, so
every source slot feeds every landing slot and a receiver needs the first
results of a pass in slots that it frees only later. The staging hold is
reached in about 105,000 states.

**Ahead**, the run-ahead deadlock and a configuration packet behind
waiting data, has three nodes, A, B and C, of two slots, and three passes.
Tags 0 (the grid input) and 1 are exchanged within {A} and within {B, C},
tag 2 within {A, B} and within {C}, so A needs nothing from C before it
sends its pass 1 results to B. The grid input of C is still at its grid
port at the start, and may be sent at any time, while A and B have landed
theirs. B starts with ``RUN`` = 0, and its ``RUN`` write arrives as a
configuration packet at any time. A then runs two passes ahead of B while B
waits for C. Three nodes, two slots, two fragments a pencil and a FIFO of
one fragment are the smallest sizes at which one node runs ahead while
another waits for a third.

What it checks:

* every fragment lands exactly once, in the pair that is the home of its
  pencil (pair ``(n + s) mod 2`` for pass ordinal ``n`` and slot ``s``),
  in its slot and pass; a duplicate or an out-of-range fragment is an
  error;
* no fragment lands in rows that still hold a pencil that has not ended
  stage 4 (stage 0 for the fixed pair), and a pencil starts only on rows
  that hold every fragment of its pass;
* no two pencils in stages 0 to 4 share a home pair;
* credits and FIFO entries always add up to the FIFO depth;
* no state is left in which nothing can move before every pass has
  completed and every fragment has landed, and each scenario is reached.

What it leaves out, to stay within five minutes:

* one engine per node, four or two slots, and four or two fragments per
  pencil instead of 64;
* the slot timing within a slot: results enter staging all at once at the
  start of stage 5, and a slot boundary of one node can fall anywhere
  between the steps of the others;
* staging quarters, the direct path to the link and the grid output's own
  timing (results of the last pass leave staging in one step);
* a second transform, so a fragment three passes ahead, the grid lap that
  keeps the next transform's grid input back, and the aliasing of tags in
  a loop of three passes are not covered;
* status reads and responses, and configuration other than ``RUN``.

Because every step of a node moves its schedule, a fragment or a packet
forward, and the node stops when its last pass is done, the model has no
cycles, and the absence of a stuck state shows that every pass completes.

Receive pipeline model
----------------------

The pipeline model follows ``rx_steer`` and the landing port of the
engines one clock cycle at a time. It has two engines, one slot, three
passes, one fragment per engine and pass and three data channels, one for
each pass. Its tables are the landing record of the slot (base pass, base
pair, two masks per engine), the verdict, in-flight match and held flits of
each channel head, the fragment buffer and write port of each engine, each
engine's queue of accepted landing writes, and the pencil of the slot. In
every cycle, as the hardware does:

#. Each held header is decoded against the record as it stands at the
   start of the cycle, and the verdict is registered at the end. A
   fragment two passes ahead gets a wait verdict.
#. Each engine may perform the landing write at the head of its queue,
   unless a stage reads that pair in this cycle, and must perform it once
   it has waited ``WriteDelay`` cycles. Writes leave the queue in accept
   order.
#. Stage 0 and stage 4 read the home pair on the read parity. A pencil
   moves from stage 0 to stage 4 after any number of cycles. The cycle
   after the last stage 4 read the engine pulses ``sts_freed``.
#. One complete fragment whose registered verdict is not a wait is taken,
   the channels in turn. A fragment to land also needs its engine's buffer
   free and no in-flight match.
#. Each engine's buffer presents a landing write only in a cycle with
   ``land_ready``, and never in two cycles running. The mask bit is set
   when the second write of a fragment is presented.
#. The record takes the registered free: the base pass moves on, the pair
   flips, and mask 0 takes mask 1 together with any mask 1 bit set in this
   cycle.
#. ``landed`` is registered from mask 0, the settling count and the
   registered free, and ``land_ready`` from the queue fill.

The network may offer any fragment not yet sent at an idle channel head in
any cycle, and one duplicate of any fragment it has sent. Pass control may
start the landed pencil of the next pass in any cycle, which includes every
slot boundary.

What it checks:

* no landing write is performed twice to one point in one pass;
* no landing write reaches rows that still hold a pencil that has not ended
  stage 4;
* every read of stage 0 finds all points of its pass written, and every read
  of stage 4 finds them unchanged;
* a mask bit stands only for data of its pass in its pair, written or in an
  engine's queue;
* no landing write is accepted with the engine's queue full, and no
  fragment is steered outside the home pair of its pencil;
* the pipeline never comes to rest before all three passes have landed and
  been read. This stands in for a liveness property, whose proof took
  longer than five minutes at this size.

What it leaves out: the FIFO behind each channel head (one fragment per
channel at a time), the second stream and other slots, whose reads and
writes the engine's free choice of when to perform a write stands for,
configuration and status packets, malformed packets and points that are not
a multiple of 4, and reset.

Findings
--------

===  =========================================  ======================================
id   counterexample                             outcome and fix
===  =========================================  ======================================
M1   A node runs two passes ahead of a slot     With a wait window of one pass, the
     whose base pencil is still in flight. Its  fragment is out of range and dropped,
     fragment for that slot has the tag after   so its pencil never lands. Fixed by
     next.                                      the wait window (rule 2).
M4   Fixed landing pair, freed at stage 0,      Deadlock in 18 steps: both nodes
     spreading map. The first results of each   stop at the next stage 5 with staging
     node fill the slots that their pencils     full, so the slots that would free the
     have read. The fragment for slot 2 waits   waiting fragment are never read. Fixed
     at the head of channel 1, the fragment     by the rotating pairs (rule 1).
     for slot 3 stays in staging.
M5   Two data channels by tag parity. A runs    Deadlock in 27 steps. Fixed by three
     passes 0 and 1 alone and sends B a tag 2   data channels by ``tag mod 3``.
     fragment, which waits at the head of
     channel 0 at B. C's grid fragment for B,
     tag 0, finds no credit on channel 0.
M6   Configuration on channel 2. B has not      Deadlock in 47 steps: B never starts,
     started, and A's tag 2 fragment waits at   so C waits for B's pass 0 results.
     the head of B's channel 2. The ``RUN``     Fixed by channel 3 (rule 5). On
     write for B finds no credit behind it.     channel 0 the same model passes.
M7   Rotating pairs, but a slot freed after     Landing in rows that still hold a
     stage 0. The fragment two passes ahead     pencil. Fixed by freeing after stage
     lands in the base pair while the base      4 (rule 1).
     pencil is in stage 1.
M8   Home pair by pass alone, not by pass and   The two streams read and write one
     slot.                                      pair in stages 0 to 4, two steps
                                                after reset.
P1   A duplicate follows its fragment on the    Without the in-flight test, the
     same channel. Its header is decoded        duplicate is written again. Fixed by
     before the first copy's mask bit is set.   rule 3.
P2   A fragment of the pass after the base is   With the mask chosen at decode, its
     decoded, and the slot is freed in the      bit goes to mask 1 of the new base,
     cycle of its second landing write or       which stands for the pass after it.
     before it.                                 Fixed by rule 4.
P3   A pencil starts in the cycle after its     Stage 0 reads a point whose write the
     last mask bit, and the engine performs     engine still holds. Met by rule 6.
     that write as late as it may.
===  =========================================  ======================================

With configuration on channel 0 the run-ahead model passes. Channel 0
carries tags 0 and 3, and a fragment on it waits only when its slot's base
pass is one after a multiple of three, so only at a node that has already
started. Such a node needs no configuration packet to go on. The rule that
configuration travels on channel 3 does not rest on that argument, which
fails for any packet whose answer the node software waits for before it
writes ``RUN``.

Decisions
---------

The models needed these rules. The receive path, pass control and the
testbench follow them. Rules 1, 2 and 5 restate the exchange as the
Masvingo-FFT specification and the Interface chapter give it. Rules 3 and 4
are fixed only here, and rule 6 states how the engine meets P3.

#. **Rotating pairs.** A pencil of pass ordinal ``n`` in slot ``s`` has the
   home pair A when ``n + s`` is even and B when it is odd. Its slot is freed
   when stage 4 has read its home completely. A fragment of the pass after
   the base lands at once in the pair that is not the base pair.
#. **Wait window.** A fragment two passes ahead of its slot's base waits at
   the head of its channel. Only a fragment with any other tag is out of
   range.
#. **Duplicate test at decode.** A header is a duplicate, dropped and
   counted, when its mask bit is set or when a fragment with the same
   engine, slot and point has its second landing write on the engine port
   in the cycle before. A copy decoded while its original is still in the
   engine buffer waits for that buffer as a landing.
#. **Mask chosen at the second write.** The mask bit of a fragment is set
   in the cycle in which its second landing write is presented, in mask 0
   if its tag is the base pass after that cycle's free and in mask 1
   otherwise. The landing pair is fixed at decode, because a free flips
   the base pair together with the masks.
#. **Configuration channel.** Configuration writes, status reads and status
   responses use channel 3 alone, and ``rx_steer`` consumes a complete
   packet there in any cycle.
#. **Landed after the write.** A pencil must not start before its last
   landing write has been performed. The model lets the engine delay an
   accepted write freely by up to four cycles, and then needs two cycles
   of settling after the last mask bit (one fails). The engine gives a
   stronger promise instead (Interface, Landing writes): a write accepted
   before the slot start that starts its pencil is performed before that
   pencil's first read, because the pencil's home is busy on one parity at
   most in the slot before. An engine assertion checks it in every run, so
   the receive path needs no settling count.

Bench scenarios
---------------

Each finding becomes a run of the testbench, which plays the peer nodes at
the network port of one block (node B). Tags are pass table entries with
the reset value of ``NEXT``, so tag ``t`` is followed by ``t + 1``.

===  ======================================================  ==========================================
id   message sequence at the ports                           expected result
===  ======================================================  ==========================================
M1   Configure with ``RUN`` = 1. Send all 512 tag 0          The tag 2 fragment waits on VC 2. Its
     fragments on VC 0. While pass 0's pencil 7 has not      header and first payload flit return
     ended stage 4, send one tag 2 fragment for engine 0,    their credits, its second payload flit
     slot 7, point 0 on VC 2. Then send the 512 tag 1        returns none until pencil 7 of pass 0
     fragments on VC 1 and the other 511 tag 2 fragments.    has ended stage 4. ``DROP_RANGE`` stays 0
                                                             and pass 2 matches the reference model.
M4   Send every tag 1 fragment of slots 6 and 7 while        The tag 1 fragments land at once, every
     pass 0's pencils 6 and 7 have not started, and run      credit returns within 8 cycles, every pass
     the sustained workload with a spreading map at every    of the workload completes, and the results
     second boundary and finite network buffers.             match.
M5   Configure with ``RUN`` = 1. Send 15 of the 16 tag 0     The tag 2 fragment waits on VC 2, the last
     fragments of engine 0, slot 0, then one tag 2           tag 0 fragment lands, every VC 0 credit
     fragment for engine 0, slot 0 on VC 2, then the         returns within 8 cycles, and the tag 2
     missing tag 0 fragment on VC 0.                         fragment lands once pencil 0 of pass 0
                                                             has ended stage 4.
M6   With ``RUN`` = 0, send a tag 2 fragment on VC 2, then   The write is taken while the fragment
     a configuration write of ``RUN`` = 1 on VC 3.           waits, and the node starts.
P1   Send one fragment and then the same header with         ``DROP_DUP`` is 1 and the landed samples
     different samples on the same VC, flit after flit.      are those of the first copy. Repeat with
     Repeat with the duplicate of the last fragment of a     the last fragment of a pencil.
     pencil.
P2   Send the last tag 1 fragment of a slot so that its      Pass 1's pencil lands and its results
     second landing write falls in the cycle in which the    match. An ``rx_steer`` assertion checks
     slot is freed, and one cycle either side.               that a mask bit is set only for a pass
                                                             that lands in its pair.
P3   Send the last fragment of a pencil at each of the 16    The pencil starts only after the write
     cycles before the slot boundary at which it could       bound and its results match. An engine
     start, with fragments for the other pair in between.    assertion checks that stage 0 never reads
                                                             a row with an accepted landing write
                                                             still queued.
===  ======================================================  ==========================================

Sustained workload schedule
---------------------------

``model/throughput.py`` runs the sustained workload cycle by cycle on one
node whose network returns every packet to the node itself. Run it with
``make model-throughput``, and pass options to it in ``THROUGHPUT_FLAGS``.
Its delays are those of the RTL's registers, so that its figures can be set
beside the testbench's. The model has these parts:

* Pass control as the section Pass control of the Masvingo-FFT
  specification gives it. Pencils start in the order of their pass and
  slot. A slot start is held for landing only while the engines are idle.
  At any slot start at which the engines are idle and X's pencil is next in
  order, the slot count restarts as X's stage 0 slot. A slot start is also
  held while the staging quarter of the coming stage 5 slot is in use.
* The engines. A slot begins in the engines 3 cycles after pass control
  starts it, and stage 5 forms one packet a cycle from 14 cycles into its
  slot. The engines look idle to pass control 78 cycles after their last
  stage 5 slot started, and a slot is freed 69 cycles after its pencil's
  stage 4 slot started.
* The banks. A home pair is busy on its stream's parity in stages 0 to 4.
  After a boundary at which the stream goes from writing its home (stage 1
  or 3) to reading it, the pair is busy on both parities for the 8 cycles
  of the write latency.
* The output path. A new packet goes straight to the link when the link is
  free and its VC holds three credits, and is written to staging otherwise.
  Staging is read one window at a time in cycles without a write. Within a
  window the reads go in ascending ``k[4:0]``, for each value ``k`` before
  ``k + 32``, and for each ``k`` the earlier quarter first. A row that went
  out straight is passed once its quarter is complete. The workloads hold
  no ``LAST`` pass, so the quarter by quarter order of ``LAST`` results is
  not modeled.
* The network. It takes 24 cycles and buffers 24 packets per VC. The node
  holds 8 output credits per VC, and each returns 3 cycles after its
  flit leaves the node, or, while that VC's buffer is full, 3 cycles after
  the network frees a place.
* The receive path. Each VC has an 8-flit FIFO and assembles one packet in
  three cycles: the header, the first payload flit, and the grant that takes
  the second. The credit for a flit returns 6 cycles after the flit enters
  the FIFO. One fragment is granted a cycle, the VCs in turn. An engine
  takes a fragment while at most one flit waits in its buffer of three
  payload flits, and is given a flit at most every other cycle while
  ``land_ready`` is 1. A write that finds its pair busy waits in the engine,
  and ``land_ready`` falls.
* The landing records of the rotating pairs. A pencil counts as landed 2
  cycles after its last landing write is presented (the mask and ``landed``
  registers). There is no settling count, because the engine performs a
  write accepted before a pencil's slot start before that pencil's first
  read (rule 6). The model checks that promise against its bank timing.

It runs three workloads of 48 passes, whose maps by pass entry are:

==========  ==================================================================
workload    maps
==========  ==================================================================
sustained   the pencil map (``0x011F``, ``0x00E0``) at entries 0, 2 and 4, the
            spreading map (``0x01E6``, ``0x0019``) at entries 1, 3 and 5
pencil      the pencil map at every entry
spread      the spreading map at every entry
==========  ==================================================================

The spreading map sends the results of every source slot to all eight
landing slots, so the first pencil of the next pass needs the last pencils
of the pass before. Its fields come from these bits:

==================  ======================
landing field       source
==================  ======================
slot                ``k[4:2]``
engine, bit 1       ``k[5]``
engine, bit 0       ``s[0]``
point               ``k[1:0]``, ``s[2:1]``
==================  ======================

In the read order of a window, the packets for the next pass's pencil 0
are the first 16 read. The landing engine alternates from packet to packet
in the order of production, in which ``k[5]`` changes with every packet,
and all four engines take turns in the order of staging. The model prints
the interval after each kind of boundary and the mean over passes 24 to 47:

===============================================  =========  ======  ======
figure                                           sustained  pencil  spread
===============================================  =========  ======  ======
interval after a pencil boundary                 1,536      1,536
interval after a spreading boundary              1,680              1,680
mean over passes 24 to 47                        1,608      1,536   1,680
restarts of idle engines                         23         0       47
slot start holds for landing, cycles             368        0       752
slot start holds for staging, cycles             0          0       0
fragments held by a full landing buffer, cycles  0          0       0
landing writes held by the banks, engine cycles  16,544     19,120  13,909
staging peak, rows                               84         84      84
===============================================  =========  ======  ======

The target fails when the sustained workload's mean is over 1,700 cycles,
when a landing write waits more than 10 cycles for its pair (the engine's
own bound), when a landing write is performed after its pencil's first read,
when a pass starts while the pass two before it still forms results with
the map copy that it takes over, or when an internal check stops a run (a
staging quarter with two pencils, a fragment out of range, a point that
lands twice, a full FIFO that receives a flit). It also runs the sustained
workload with the former read order, ascending ``k`` within a window, and
prints that mean as ``FIGURE dimension_cycles_sustained_ascending`` without
holding it to the limit. It then runs a bad map, ``0x00E7`` and ``0x0118``
at every entry, which must fail the limit. Its engine bits come from
``k[0]`` and ``s[2]``, so a window's packets land in two engines only, and
it costs 2,270 cycles a pass (1,878 in the former order). The map
``0x013E`` and ``0x00C1``, which failed in an earlier version of the
model, takes ``k[5]`` and ``s[0]`` for its engine bits and costs 1,536.

These options change a run:

======================  ==================================================
option                  effect
======================  ==================================================
``--uniform K/S``       runs one map at every boundary and holds its mean
                        to the limit
``--workload NAME``     runs only the workloads named
``--read-order ORDER``  ``pairs`` (the order above) or ``ascending``
``--spread K/S``        replaces the spreading map of the workloads
``--result-delay N``    cycles from a stage 5 slot start to its first packet
``--settle N``          cycles from the last landing write to ``landed``
``--send-gap N``        link cycles lost after each window of results
======================  ==================================================

The sustained workload meets the limit with 92 cycles a pass to spare. The
spreading boundary costs 1,680 cycles, 10 more than the estimate in the
section Throughput of the Masvingo-FFT specification. A trace of pass 25
gives its parts, in cycles from the pass start:

========================================================  =====
event                                                     cycle
========================================================  =====
stage 5 of pencil 7 starts                                1,536
last result of pencil 7 is formed                         1,613
last packet for pencil 0 of pass 26 leaves staging        1,645
its second payload flit is presented to the engine        1,678
pencil 0 of pass 26 has landed and starts                 1,680
========================================================  =====

After the last result, 11 of pencil 0's 16 packets from the last window are
still in staging and leave in 32 cycles, one every three. The last of them
takes 24 cycles in the network and 9 in the receive path. The engines are
idle from cycle 1,614, so the restart lets pencil 0 start as soon as it has
landed. Pencil 1's packets follow and land at cycle 1,708, in time for Y's
turn at 1,744.

The read order and the map each matter, and only together do they gain the
whole 134 cycles a pass. The means of the sustained workload, with the
intervals after the pencil and the spreading boundary, are:

=========================  =======================  =======================
spreading map              ascending order          pairs order
=========================  =======================  =======================
``0x00EE``, ``0x0111``     1,742 (1,536 and 1,948)  1,934 (1,920 and 1,948)
``0x01E6``, ``0x0019``     1,699 (1,536 and 1,862)  1,608 (1,536 and 1,680)
=========================  =======================  =======================

The former map ``0x00EE``, ``0x0111`` took both engine bits from the source
slot, so the packets that went straight to the link landed in one engine
and the network's backlog grew through the pass. The new map alone removes
that and gains 43 cycles. In ascending order, though, its packets for
pencil 0 come in two groups, ``k`` = 0 to 3 and ``k`` = 32 to 35, half a
window apart, and engine bit 1 stays the same for the first half of the
reads, so only two engines take the staging reads. Pencil 0 then lands at
cycle 1,860. The pairs order reads all 16 packets first and turns through
the four engines. With the former map, whose landing slot is ``k[5:3]``,
the pairs order lands pencils 0 and 4 together, then 1 and 5, so pencil 1
lands a cycle after Y's turn and waits six slots, which adds 384 cycles to
the pencil boundary that follows.

On the pencil map the pairs order also turns through all four engines,
where the ascending order used two. Landing writes are still held by the
banks but no longer cost time, and the pencil boundary is 1,536 (1,552 and
1,568 in the former order).

The testbench agreed with the model within 12 cycles a boundary in the
former read order, which ``--read-order ascending`` still gives:

=================================================  ===================  ===================
run                                                model                testbench
=================================================  ===================  ===================
pencil map at every entry, steady state            1,552 and 1,568      1,556
sustained workload, spreading map ``0x00EE``       1,536 and 1,948      1,536 and 1,960
bench workload (spread and fold maps, see below)   1,536, 1,852, 1,862  1,536, 1,854, 1,864
=================================================  ===================  ===================

The bench workload has the spread map ``0x01E3``, ``0x001C`` at entries 1
and 5 and the fold map ``0x01F8``, ``0x0007`` at entry 3. Both take the
landing slot from ``k[4:2]`` and one engine bit from ``k[5]``, and in the
pairs order the model gives 1,536, 1,682 and 1,680 for it, a mean of
1,609. The testbench has not yet been run with the pairs order. It reaches
its steady state on the pencil map only after about ten passes, so its run
of 19 passes reported a mean of 1,547.

Changed one at a time, the assumptions give these means of the sustained
workload:

==================================================  =====================
change                                              mean
==================================================  =====================
none                                                1,608
no landing write held by the banks                  1,608
landing buffer of 2, 4 or 5 payload flits           1,722, 1,608 or 1,608
write latency of 10 cycles                          1,608, but fails
first result 30 cycles into stage 5                 1,616
landed 12 cycles after the last write               1,613
1, 2 or 4 link cycles lost after each window        1,611, 1,617 or 1,623
network buffer of 12 or 48 packets per VC           1,608 or 1,608
network latency of 12, 48 or 72 cycles              1,602, 1,620 or 1,635
network latency of 80 or 96 cycles                  1,727 or 1,990
receive credit 8 or 9 cycles after the flit         1,608 or 1,807
network credit 6 or 7 cycles after the flit         1,608 or 1,834
==================================================  =====================

With a write latency of 10 cycles, a landing write waits 12 cycles for its
pair, over the engine's bound, so the run fails although its mean is
unchanged.

The figure depends most on the credit loop of each VC. Every packet of a
pass travels on the VC of its tag, so one VC must carry a flit in every
cycle with its 8 credits, and in the model a credit must come back within
8 cycles. The model's receive path returns it in 6, and one cycle over the
credit-return bound of 8 cycles costs 199 cycles a pass. Its network
returns an output credit 6 cycles after the flit at no cost, and 7 cycles
cost 226. These cycles are the model's own timing, not the block's. The
block's output registers each credit pulse, counts it a cycle later and
starts a packet only with 3 credits, so it needs the router's contract of
Network link in :doc:`integration`: each of ``C`` credits per VC returned
within ``C - 5`` cycles of its flit, 3 cycles with 8 credits. With 8
credits returned 8 cycles after the flit, the block takes about 2,800 to
2,900 cycles a dimension (2,929 in the bench's workload run of *ECO 2 on
release 1.3* in ``runs/``). The test
network buffers 72 flits per VC, so at a latency above about 72 cycles its
buffer, not the latency, limits the link. Within these edges the spreading
boundary moves cycle for cycle with the network latency and the first
result's delay, and the mean by half as much.
``--result-delay``, ``--settle`` and ``--send-gap`` set three of these
changes. The others are constants at the top of the script, except the
first, for which ``pair_busy`` must return false.
