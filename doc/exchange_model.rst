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
node whose network returns every packet to the node itself. It has the two
streams under the pencil start rules of pass control, pencils in the order
of their pass and slot, the restart of idle engines at X's turn, and stage 5
results at one packet per cycle. The link and staging move one flit per
cycle with three flits per packet. The network takes 24 cycles and buffers
24 packets per data channel, and a credit returns to the output only when a
flit leaves that buffer. The receive side has a FIFO of 8 flits per channel,
lands one payload flit per engine every two cycles through a buffer of
three flits, and keeps the landing records of the rotating pairs. A slot is
freed two cycles after its pencil's stage 4, and a pencil counts as landed
12 cycles (one write latency plus four) after its last mask bit. Run it
with ``make model-throughput``.

Its maps are those of the testbench's workload, by pass entry: the loopback
map (``0x011F``, ``0x00E0``) at entries 0, 2 and 4, the spread map
(``0x01E3``, ``0x001C``) at entries 1 and 5 and the fold map (``0x01F8``,
``0x0007``) at entry 3. The spread and fold maps send every source slot to
all eight landing slots, so the first pencil of the next pass needs results
of the last pencil of the pass before. The model gives:

==========================================  ===========  ===============  ===========
figure                                      workload     spread map at    loopback
                                                         every odd entry  everywhere
==========================================  ===========  ===============  ===========
interval after a loopback boundary          1,536        1,536            1,536
interval after a spread boundary            1,870        1,870
interval after the fold boundary            2,156
mean over passes 24 to 47                   1,751        1,703            1,536
receive stalls on a full landing buffer     2,656        0                0
network buffer peak                         24 packets   9 packets        9 packets
staging peak                                138 rows     85 rows          85 rows
==========================================  ===========  ===============  ===========

The workload therefore misses the specification's limit of 1,700 cycles a
pass in the model, by 51 cycles on the mean. At a spread boundary the first
pencil of the next pass waits for the packets of the pass before that are
still in staging when its last pencil has been produced, which costs 334
cycles. The fold map also takes both engine bits from the source slot and
``k[5]``, so staging, which is read in ascending ``k``, sends 32 packets in a
row to one engine, and the landing of that engine limits the link to one
fragment every four cycles. Without the 12 cycles of settling the means are
1,745 and 1,697. The check holds every two intervals to twice the limit, as
the testbench does, so ``make model-throughput`` fails on the workload.
With ``--uniform`` the map of ``--kmask`` and ``--smask`` is used at every
boundary, and each interval is held to the limit. On the loopback map the
link is busy in every cycle and pencils land 840 to 905 cycles before they
start. The check fails as it should on a map that takes engine bit 0 from
the slot (``--uniform --kmask 0x013E --smask 0x00C1``), at 1,758 cycles a
pass.

Note that one lost link cycle in each window of results adds about four
cycles to a pass in steady state, because the link has no slack at 1,536
cycles (``--uniform --send-gap 1 --passes 200`` gives a mean of 1,540 over
passes 100 to 199). A short run hides such a loss, so when you measure the
dimension time on the testbench, also record the staging rows at each pass
start.

