Exchange models
===============

Two Murphi models check the ordering rules of the exchange: which fragment
may land in which slot and when, and how the two virtual channels keep a
waiting fragment from blocking the rest. The first works on whole messages
between three nodes. The second follows the receive steering pipeline of one
node cycle by cycle. Both are in ``model/murphi`` and run with ``make
model``, which also runs the reference model's own tests. The rules they
settled are part of this specification and are listed under Decisions
below.

Running the models
------------------

``make model`` builds each model with Rumur, compiles the generated checker
with ``-O2 -mcx16`` and runs it on three threads. It then builds the model
again with one rule put back as it stood before a fix, and expects that
variant to fail with the error that the fix removed. You see one line per
run:

.. code-block:: text

   pass exchange: pass (2,515,738 states, 31 s), expected pass
        cover "a next-pass fragment from A waits at B while B still lacks a fragment from C" hit 192360 times
        cover "a landed pencil waits for the pencil before it in pass and slot order" hit 453426 times
   pass exchange_WaitWindow1: fragment outside the landing window (7,012 states, 0 s), ...

The target fails when a model finds an error or a deadlock that it should
not, when a variant does not fail as expected, when a passing model never
reaches one of its covered scenarios (the case of the design review's
finding R2, and a landed pencil held by the pencil order), or when one run
takes more than five minutes. Build outputs and logs go to
``build/model``.

=====================================  ==============  ===========  =======
run                                    expected        states       time
=====================================  ==============  ===========  =======
exchange                               pass            2,515,738    31 s
exchange, one-pass wait window         data loss       7,012        0 s
exchange, one channel                  deadlock        231,509      2 s
exchange, grid input still in flight   deadlock        992,284      12 s
rx_steer                               pass            44,152       6 s
rx_steer, no in-flight duplicate test  duplicate       627          0 s
=====================================  ==============  ===========  =======

Times are for three threads on the build machine. A run that stops on an
error explores a number of states that varies a little between runs.

Message model
-------------

The message model has three nodes, A, B and C, each with two landing slots
and one engine. A pencil is two fragments. Three passes run: pass 0 lands
before the model starts, passes 0 and 1 send their results, and pass 2 is
the last pass and sends none. Pass tags therefore use both channels, tag 1
on channel 1 and tag 2 on channel 0.

The exchange groups differ between passes, as they do between the
dimensions of a pencil decomposition. Tags 0 and 1 are exchanged within
{A} and within {B, C}, and tag 2 within {A, B} and within {C}. Node A then
needs nothing from C before its pass 2 results go to B, which is the case
of finding R2: A runs a pass ahead while B still waits for C.

Each node has one receive FIFO of two entries per channel, in place of
eight. The router holds one credit per free FIFO entry and passes a fragment
on only with a credit of its channel. Receive steering takes the head of
either channel, lands it, lets it wait, or reports it as an error.

What it checks:

* every fragment lands exactly once, in the slot and pass that the map
  gives (a duplicate or a fragment outside the landing window is an error);
* no fragment of a pass lands in a slot before stage 0 has read the slot's
  data of the previous pass;
* credits and FIFO entries always add up to the FIFO depth;
* no state is left in which no node can move before every pass has
  completed, and the R2 scenario is reached (about 190,000 times).

What it leaves out, to stay within five minutes:

* one engine per node, two slots and two fragments per pencil;
* the router's own buffers: a fragment goes from the sender's staging
  straight into the receiver's FIFO when its channel holds a credit, and a
  credit comes back in the same step in which its entry is freed;
* the slot timing: a node starts its pencils in the order of their pass
  and slot, as pass control does, each at any time once it has landed,
  whatever the other nodes do. That includes every schedule the engines
  can run;
* stage 0 and stage 5 of a pencil are one step, and a pencil starts only
  when the results of its slot's previous pencil have left staging;
* a fourth pass. Pass 0 lands before anything runs, so the model never
  sees a fragment two passes ahead in front of a current-pass fragment
  still on its way (see the second finding below);
* configuration and status packets on channel 0.

Because every rule of the model moves it forward (a pencil starts, a
fragment is sent, or a fragment lands), the model has no cycles, and the
absence of a stuck state shows that every pass completes.

Receive pipeline model
----------------------

The pipeline model follows ``rx_steer`` and the landing port of the engines
one clock cycle at a time. It has two engines, two slots, one fragment per
engine and slot, two passes and both channels. Its tables are the landing
tag of each slot, the arrival mask of each engine and slot, the two-entry
landing buffer of each engine and the head of each channel's FIFO.

In every cycle the model does the following, as the hardware does:

#. Each engine performs the landing write that was issued in the cycle
   before, or two cycles before when stage 0 read L in between.
#. Stage 0 reads one of its slots on the read parity, and reports a slot as
   freed in the cycle after its last read.
#. Receive steering decodes a header or moves one payload flit into the
   engine's buffer. The decode and the buffer space test see the tables as
   they stood at the start of the cycle. A header for a later pass within
   the window waits at the head of its channel, and the other channel is
   served.
#. Each engine's buffer issues a landing write, at most one every two
   cycles. The mask bit is set at the end of the cycle in which the second
   write of a fragment is issued.
#. The slot tables take the freed slots: the masks are cleared and the
   landing tag moves to the next pass.

The network may offer any fragment that it has not yet sent at an idle
channel head in any cycle, and one duplicate of any fragment it has sent.
Pass control may start a landed pencil in any cycle, which includes every
slot boundary, as long as the pencil before it in pass and slot order has
started. Stage 0 reads each slot twice instead of 32 times.

What it checks:

* no landing write is performed twice to one point in one pass;
* no landing write reaches a slot that stage 0 has begun to read or has
  not yet freed;
* every read of stage 0 finds all points of its pass written, with no
  landing write to the slot outstanding;
* a mask bit stands only for data of the slot's landing pass that is
  written or being written;
* a mask bit is never set in the cycle in which its slot is freed;
* from every state, a state in which both passes have landed and been read
  can be reached.

What it leaves out: the FIFO behind each channel head (one fragment per
channel at a time), configuration and status packets, malformed packets
and points that are not a multiple of 4, and reset.

Findings
--------

===  =========================================  ======================================
id   counterexample                             outcome and fix
===  =========================================  ======================================
M1   A node runs two passes ahead of a slot     With a wait window of one pass, the
     that still holds unread data. Its          fragment is out of range and dropped,
     fragment for that slot has the tag         so its pencil never lands and the pass
     after next.                                never completes. Fixed by the wait
                                                window of two passes (rule 1).
M2   With one channel, A's next-pass fragment   Deadlock, as finding R2 says. The two
     fills B's FIFO while B waits for C.        channels remove it.
M3   Grid input still in flight: B waits for    Deadlock with the two-pass window, and
     a grid fragment from C on channel 0, and   data loss with the one-pass window.
     A, two passes ahead, sends B a tag 2       Open in the architecture. It is
     fragment on channel 0 first.               avoided by rule 3.
P1   A duplicate follows its fragment on the    Without the in-flight test, the
     same channel. Its header is decoded        duplicate is written again, and can be
     before the first copy's mask bit is set.   written while stage 0 reads the slot.
                                                Fixed by rule 2.
===  =========================================  ======================================

Decisions
---------

The models needed these rules. The receive path and its testbench follow
them. The specification now states rules 1 and 3 itself, in the sections
Receive path and landing of :doc:`plan` and Pass sequence and Where
requests meet of :doc:`interface`. Rules 2, 4 and 5 are fixed only here.

#. **Wait window.** A fragment whose tag is the pass after the slot's
   landing tag, or the pass after that, waits at the head of its channel.
   Only a fragment with any other tag is out of range. A node can be two
   passes ahead of a receiver's slot whenever its own exchange groups of
   the last two passes do not contain the receiver, which is the normal
   case of a pencil decomposition.
#. **Duplicate test at decode.** A header is a duplicate, dropped and
   counted, when its mask bit is set or when a fragment with the same
   engine, slot, point and tag is between its own header decode and the
   issue of its second landing write. That covers the fragment being
   steered and the entries of its engine's landing buffer, including the
   entry whose write is issued in the same cycle. The decode and the buffer
   space test use the tables as they stand at the start of the cycle.
#. **Grid input before the run.** No node may run a pass that sends to a
   node whose grid input for the same transform has not landed. The simplest
   way is for the node software to set ``CTRL.RUN`` only after every node of
   the exchange has landed its grid input. Without it, a fragment two passes
   ahead can wait in front of a grid fragment on the same channel, and the
   receiver stops for good (M3). The same blocking between later passes
   needs a current-pass fragment to stay in the network for two passes of a
   peer, about 3,000 cycles, and is outside what the message model covers.
#. **Free and set in one cycle.** With rule 2, a mask bit is never set in
   the cycle in which its slot is freed, so the arrival mask needs no
   priority between the two.
#. **Pencil start after the last mask bit.** A pencil may start stage 0 in
   the cycle after its last mask bit is set. The last write may still be
   outstanding then, but it is performed before stage 0's first read,
   because stage 0 reads L on one parity and a delayed write lands on the
   other.

Bench scenarios
---------------

Each finding becomes a run of the testbench, which plays the peer nodes at
the network port of one block (node B). Tags are pass table entries with
the reset value of ``NEXT``, so tag ``t`` is followed by ``t + 1``.

===  ======================================================  ==========================================
id   message sequence at the ports                           expected result
===  ======================================================  ==========================================
M1   Configure with ``RUN`` = 1. Send all 512 tag 0          The tag 2 fragment waits. The credits of
     fragments on VC 0. While pencil 7 is landed and not     its header and first payload flit return
     yet read (before pass 0 reaches slot 7's stage 0),      (they leave the FIFO before the decision),
     send one tag 2 fragment for engine 0, slot 7,           and no credit comes back for its second
     point 0 on VC 0. Then send the 512 tag 1 fragments      payload flit until slot 7 has been read in
     on VC 1 and the other 511 tag 2 fragments.              pass 1. ``DROP_RANGE`` stays 0 and the
                                                             results of pass 2 match the reference
                                                             model.
M2   Send a tag 1 fragment on VC 1 for a slot that still     Credits on VC 0 keep returning within 8
     holds unread tag 0 data, ahead of the last tag 0        cycles of each flit, the tag 0 pass lands
     fragments on VC 0.                                      and runs, and the results match.
M3   Configure with ``RUN`` = 1. Send 15 of the 16 tag 0     The tag 2 fragment waits at the head of
     fragments of engine 0, slot 0, then one tag 2           VC 0 and the last tag 0 fragment never
     fragment for engine 0, slot 0, then the missing tag 0   lands: VC 0 returns no more credits and
     fragment, all on VC 0.                                  ``PASS_COUNT`` stays 0. The run records
                                                             the hazard that rule 3 avoids. Only a
                                                             reset of ``rst_core_n`` clears it.
P1   Send one fragment and then the same header with         ``DROP_DUP`` is 1 and the landed samples
     different samples on the same VC, flit after flit.      are those of the first copy. Repeat with
     Repeat with the duplicate of the last fragment of a     the last fragment of a pencil: the
     pencil.                                                 pencil's results match the first copy.
===  ======================================================  ==========================================

Sustained workload schedule
---------------------------

``model/throughput.py`` runs the sustained workload cycle by cycle. It has
the two streams under the pencil start rules of pass control, with pencils
started in the order of their pass and slot, and stage 5 results at one
packet per cycle. The link and staging move one flit per cycle with three
flits per packet, the loopback network takes 24 cycles, and the receive
side has its FIFOs and credits and lands one payload flit per engine every
two cycles. The model also follows the map copies of the output path, one
for each tag parity and one for each staging quarter, and fails if a
packet would be built from the map of another pass. Run it with ``make
model-throughput``.

Its map is the loopback map, ``MAP_KMASK`` = 0x011F and ``MAP_SMASK`` =
0x00E0, so a packet lands in engine ``{k[5], k[0]}``. Successive packets
alternate between two engines in production order and in the ascending
``k`` order in which staging is read, and the receiver never waits for a
landing buffer. The model gives:

==========================================  ========================
figure                                      value
==========================================  ========================
each of 47 intervals between pass starts    1,536
mean over passes 24 to 47                   1,536
slot start holds, slots without a pencil    none
output link idle in steady state            0 cycles
receive stalls on a full landing buffer     0 cycles
pencil landed before its start              840 to 905 cycles
staging peak                                85 rows
packets built from another pass's map       0
==========================================  ========================

Every interval is within the specification's limit of 1,700 cycles. The
figure is 4 cycles below the 1,540 to 1,580 cycles that the plan expects,
because the model loses no cycle at all. The pencil order costs nothing
here, since no pencil is ever late, and the model gives the same figures
with ``--free-order``, which lets each stream start its pencils on its own.
No staged packet outlives its parity's map copy in this workload, so the
per-quarter copies are not exercised by it.

The limit check fails as it should on a map that takes engine bit 0 from
the slot (``--kmask 0x013E --smask 0x00C1``), which sends each half of
staging to one engine. Every second interval is then 1,920 cycles and the
mean is 1,728. The map check was seen to fail in a run whose two parity
copies were swapped at every pass start.

Link budget
~~~~~~~~~~~

At 1,536 cycles a pass, the output link is busy in every cycle, because
each window of 384 cycles brings 128 packets of three flits. The schedule
has slack in latency (a pencil lands about 840 cycles before it starts) but
none in rate, so every link cycle lost in a window adds to the dimension
time. With ``--send-gap N`` the model loses N link cycles at the end of
each window of stage 5 results. The lost time builds up as a staging
backlog until, after about 260 cycles in all, the staging quarter hold
starts to delay slot starts. From then on each pass takes about 4N cycles
more. In runs of 200 passes:

===  ====================  ======================  =====  =============
N    first pass over 1536  mean, passes 100-199    worst  staging peak
===  ====================  ======================  =====  =============
0    none                  1,536                   1,536  85 rows
1    65                    1,540                   1,568  171 rows
2    33                    1,545                   1,572  170 rows
4    17                    1,554                   1,572  170 rows
8    9                     1,574                   1,584  170 rows
===  ====================  ======================  =====  =============

The plan's range therefore allows from 1 to about 9 lost link cycles per
window. The input link is just as full, so receive steering must take a
flit in every cycle in which one is waiting.

Note that a short run hides such a loss. With one lost cycle per window the
first longer interval comes only after 64 passes. When you measure the
dimension time on the testbench, also record the staging rows at each pass
start, which stay at 23 in the model. A count that grows from pass to pass
means that the run has not reached its steady state.
