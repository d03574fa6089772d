Bench runs at other clk_core periods
====================================

A second speed grade runs ``clk_core`` at 909 ps on the released RTL, so
the bench has to be right at any period that a grade can use. Every run of
the top bench (twelve) and of the engine bench (eleven) was made at RTL, from
a start of zeros, at ``clk_core`` periods from 0.850 to 1.000 ns in 5 ps
steps and at 0.909 ns, on the released sources and on ECO 1's patched copy.
The engine bench is built from the same files as the top's, so one build of
each source runs both lists, and the engine's eleven runs repeat eleven of
the top's. That gives 23 runs at 32 periods for each source, 1,472 in all.
The sweep is run from the project's root with::

   tests/bench_periods/run.sh

``BENCH_PERIODS="0.905 0.909"`` narrows the periods, and the arguments
``released`` or ``eco1`` the sources. The script prints one line a period
and fails if any run fails. It ran on the bench of c9f5916 and on that of
dd43ff9, where the whole sweep took 18 minutes on four cores with the two
builds.

Failing runs
------------

On the bench of c9f5916, 34 runs failed at nine periods::

   released 0.905 ns: 23 runs, 2 failed
     FAIL top test=early_fragment,seed=5: ERROR at 5251.0 ns, core cycle 5796: grid_in_ready is not low while a reset is asserted
   released 0.909 ns: 23 runs, 2 failed
     FAIL top test=grid_reset_in,seed=8: ERROR at 8204.1 ns, core cycle 9015: register 0x0041 reads 0x000000fe, expected 0x000000fd
     FAIL engine test=grid_reset_in,seed=8: ERROR at 8204.1 ns, core cycle 9015: register 0x0041 reads 0x000000fe, expected 0x000000fd
   eco1 0.915 ns: 23 runs, 2 failed
     FAIL top test=core_reset,seed=7: ERROR at 12464.7 ns, core cycle 13608: grid_in_ready is not low while a reset is asserted
   1438 of 1472 runs passed over 32 periods; results in build/bench_periods/results.tsv

Each failing run fails in the top's list and in the engine's alike. The
design was right in every case, and the bench was wrong in three ways.

Duplicates of a cut lap
~~~~~~~~~~~~~~~~~~~~~~~

Part ``grid_reset_lap`` of ``test=grid_reset_in,seed=8`` cuts the first lap
with ``rst_grid_n``, sends it again in full and expects ``DROP_DUP`` to
count each fragment that had left before. At 0.909 ns it printed::

   cycle 1895: rst_grid_n asserted after 513 beats of the lap, 252 fragments sent
   after the grid reset 1 fragments formed before it still left, 3 did not
   cycle 3452: the lap was sent again in full; 253 fragments had left before it

A scratch copy of that bench with probes on the grid interface, the
transmitter and the receive path (not kept) gave the times. The part read
its count of grid fragments seen on ``net_out_*`` at a ``clk_grid`` edge, at
1,724.745 ns (core cycle 1895), and lowered ``rst_grid_n`` 0.3 of a core
period later, at 1,725.018 ns. In between, at the core edge of 1,724.905 ns
(cycle 1896), the last flit of fragment 252 was seen. That fragment goes to
landing address 0x57EC (node 0x2B, engine 2, slot 7, point 24), and the
transmitter had taken it in cycle 1893. The reset then moved the fragments
not yet seen to the list of those that may still leave, so fragment 252 was
counted neither as sent nor as a survivor. Its copy in the resent lap was
counted as a duplicate in cycle 2704, so ``DROP_DUP`` read 254, fragments 0
to 253, where the bench expected 253.

The rest of the lap fared as the interface allows. Fragment 253 (0x57ED)
was taken by the transmitter at the same edge of 1,724.905 ns, 0.113 ns
before the fall, and left whole after it. It is the one survivor. Both
reset synchronizers assert at once, so the grid side's pairing logic saw
the reset at the fall, and no grid fragment could start after it. The
pairing register was empty and nothing was half built, because the part
had let a 514th beat in at the edge at which it stopped waiting, although
it means to stop after an odd beat. Fragments 254 to 256 were six beats in
the input FIFO and were dropped with it. After ``rst_grid_n`` rose at
1,732.594 ns, the grid domain left reset at its second ``clk_grid`` edge
(1,734.745 ns), the core side at its second ``clk_core`` edge after that
(1,735.825 ns), and ``grid_in_ready`` rose two ``clk_grid`` edges later
(1,737.245 ns).

The other six periods at which this run failed (0.865, 0.890, 0.910, 0.935,
0.940 and 0.955 ns) show the same fragment 252 finishing between the read
and the fall. At the periods that passed, no flit finished in that window.

A grid edge at the instant of a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 0.905 ns both resets fall at the start of part ``idle_start`` of
``test=early_fragment,seed=5`` at 5,250.995 ns, the instant of a ``clk_grid``
edge. The grid model read the reset pins as low at that edge but
``grid_in_ready`` as 1, because the reset reaches the handshake through the
synchronizers later in the same time step. It reads 0 at the next edge.
The ECO's bench fails the same way at 0.915 ns, in its part
``clear_after_reset``, at 12,464.745 ns. Driving the reset pins with
nonblocking assignments was tried first and did not remove the race in
this simulator. The specification said that the handshake is 0 "while"
a reset is low, and gave no value for the instant of the fall.

The bench's clock
~~~~~~~~~~~~~~~~~

The bench delayed each ``clk_core`` edge by half the period, which the
simulator rounds to the 1 ps step each time. A period whose half is not a
whole picosecond ran 1 ps long, so 0.909 ns ran as 0.910 ns (the sign-off's
bench check reported "the runs applied 0.91 ns"), and so did every odd 5 ps
step of the sweep. This hid no failure but meant that 0.909 ns itself was
never simulated.

Fix
---

The RTL was not changed. In the bench (ff5908a and dd43ff9):

* The part takes the count of fragments sent from the reset's own event, in
  which the bench also moves the rest to the list that may still leave.
  Every fragment that leaves is then counted once, whatever the order of
  the flit and the fall, and ``DROP_DUP`` is still checked exactly. The
  part stops offering beats after 513, so that a fragment is half built at
  the port when the reset falls.
* The grid model skips its check that the handshake is low during a reset
  only at an edge in the same instant as the fall. The fall is either
  stamped with that edge's time or not yet stamped.
* Each ``clk_core`` edge is placed at its own multiple of half the period,
  so that the mean period is exact. With this change alone, every run at
  1.0 ns prints exactly what it printed before.
* ``tb/run.sh`` runs at the period of the design's first clock, as the
  sign-off does, so that a copy of the design description at 0.909 ns gives
  runs at 0.909 ns.
* The ECO's bench patch was rebased twice and applies to the new bench with
  no fuzz and no offset. Its changed lines are the same.

The interface (Grid port) now states what a grid reset does to a fragment
on the link, waiting for it or half built, that fragments which left on
either side of the fall are counted once in ``DROP_DUP`` when the lap comes
again, and that the handshake is 0 from the first ``clk_grid`` edge after a
reset falls.

Results
-------

Runs passed out of 23 at each period, from the two sweeps. Those marked (a)
failed on ``DROP_DUP``, (b) in ``early_fragment`` and (c) in the ECO's
``core_reset`` on the handshake.

=========================  =====================  =====================  =====================
period (ns)                c9f5916, released      c9f5916, ECO 1         dd43ff9, each source
=========================  =====================  =====================  =====================
0.865                      21 (a)                 21 (a)                 23
0.890                      21 (a)                 21 (a)                 23
0.905                      21 (b)                 21 (b)                 23
0.909                      21 (a)                 21 (a)                 23
0.910                      21 (a)                 21 (a)                 23
0.915                      23                     21 (c)                 23
0.935                      21 (a)                 21 (a)                 23
0.940                      21 (a)                 21 (a)                 23
0.955                      21 (a)                 21 (a)                 23
the other 23 periods       23                     23                     23
all 32 periods             720 of 736             718 of 736             736 of 736
=========================  =====================  =====================  =====================

With exact periods the phases move, so the failures of the old bench do not
sit at the same periods any more. Scratch copies of the bench of dd43ff9
with probes ran the 12 top runs at all 32 periods on the released sources.
A fragment finished between the grid edge and the fall at 0.890, 0.895,
0.909, 0.910, 0.940, 0.945 and 0.985 ns, which the old count would have
missed, and the handshake check was skipped once, in
``test=core_reset,seed=7`` at 0.895 ns (340.995 ns), with ``grid_in_ready``
still 1. At the fall in the lap part, 14 of the 32 periods found a whole
fragment in the pairing register waiting for the transmitter, which the
design dropped, and every period found the half fragment's beat still in
the input FIFO with four others. ``test=grid_reset_in`` with seeds 1 to 13
passes at all 32 periods (416 runs).

A copy of the design description with ``clk_core`` at 0.909 ns passed
``signoff run --only design,bench`` on dd43ff9, which reports "the runs
applied 0.909 ns".

Checks seen to fail
-------------------

* The sweep fails on the bench of c9f5916 (above), with exit status 1.
* ``tb/run.sh``, given a copy of the design description at 0.909 ns, fails
  ``test=grid_reset_in,seed=8`` on the bench of c9f5916 with the line above
  and passes it on the bench of ff5908a.
* On a scratch copy of the RTL whose ``DROP_DUP`` starts at 1 after a
  reset, the new part fails at 0.909 ns with "register 0x0041 reads
  0x000000ff, expected 0x000000fe", and at 0.865 and 1.0 ns the same way.
* On a scratch copy whose ``grid_in_ready`` stays high for one ``clk_grid``
  edge after a reset falls, ``early_fragment``, ``grid_reset_in`` and
  ``core_reset`` fail with "grid_in_ready is not low while a reset is
  asserted" at 0.905, 0.909 and 1.0 ns, at the first edge after the fall.

Sign-off checks
---------------

The three runs were made on dd43ff9, one after the other, the ECO's after
``make eco-source``::

   signoff run signoff/fft_engine.toml --only bench,gatesim,coverage,mutants -j 4 --out build/signoff/bp_engine
   signoff run signoff/masvingo_fft.toml --only bench,gatesim,coverage,mutants -j 4 --out build/signoff/bp_top
   signoff run signoff/masvingo_fft_eco1.toml --only bench,gatesim,coverage,mutants -j 4 --out build/signoff/bp_eco1

Each ends in ``SIGNOFF PARTIAL`` with all four checks passed:

=======================  ====================  ====================  =====================
figure                   ``fft_engine``        ``masvingo_fft``      ``masvingo_fft_eco1``
=======================  ====================  ====================  =====================
bench runs               14 of 14              16 of 16              16 of 16
gate-level items         22 of 22              24 of 24              24 of 24
lines covered            100%                  99.86%                99.86%
branches covered         100%                  98.95%                99.30%
mutants, all             28 of 30              30 of 30              30 of 30
mutants, control         18 of 20              15 of 20              15 of 20
=======================  ====================  ====================  =====================

The same runs on ff5908a gave the same figures, except 29 of 30 for the
engine's draw over all modules. The engine's extra survivor is mutant 5,
a datapath clock gate that stays open, whose proof of equivalence did not
finish in its time in the later runs. The engine's mutant record gives the
new score and the reruns. The top's and the ECO's survivors are those
named in the top's mutant record. The gate-level runs are at 1.0 ns only.

What was not run or checked
---------------------------

* The gate-level runs at other periods. Gate-level simulation has no
  delays, so it was run only at 1.0 ns by the sign-off.
* Starts other than zeros at other periods (``BENCH_STARTS=all``).
* Periods outside 0.850 to 1.000 ns, and seeds other than the design
  description's, except those of ``grid_reset_in``.
* The interface lets a fragment that waits for the transmitter at the fall
  leave or be dropped, and the bench accepts either. The design dropped it
  in every traced run, so the other outcome was never exercised.
* The lap part stops at 513 beats, but the reset comes 0.3 of a core period
  after the last beat, before it has left the input FIFO. A half-built
  fragment in the pairing register is reached by part ``grid_reset_in``
  (an odd beat count) only.
