Surviving mutants of the engine
===============================

The sign-off's mutant check on ``fft_engine`` draws 30 mutants over all of
the engine's modules and 20 more in its control logic, all placed in
``u_engine_nw`` of the top's bench. Three draws were made on the bench of
69e8701: the sign-off's own and those of seeds 2 and 3. The top's draws of
the same three seeds, on the released RTL and on the ECO's patched copy,
were read for survivors in engine logic as well. The RTL was kept as it
was.

Of the eleven survivors in engine logic, one is now caught by a new part of
the bench. The others change no port that the bench can see, and the
reasons are given below.

Scores
------

Every "before" figure comes from a run on the bench of 69e8701, and every
"after" figure from a run on the bench of 263ebcb, which differs from it
only in the new part. The draws of the top
with the sign-off's seed and seed 2 held no engine survivor and were not
run again.

=======================  ============================  ============================  ===========================
draw                     before                        after                         runs (before, after)
=======================  ============================  ============================  ===========================
engine, sign-off's seed  29 of 30, 18 of 20            29 of 30, 18 of 20            ``mut_eng_s0``,
                                                                                     ``mut_eng_s0_after``
engine, seed 2           30 of 30, 20 of 20            30 of 30, 20 of 20            ``mut_eng_s2``,
                                                                                     ``mut_eng_s2_after``
engine, seed 3           29 of 30, 17 of 20            29 of 30, 18 of 20            ``mut_eng_s3``,
                                                                                     ``mut_eng_s3_after``
top, seed 3              27 of 30, 16 of 20            27 of 30, 17 of 20            ``mut_top_s3``,
                                                                                     ``mut_top_s3_engine``
top, sign-off's seed     30 of 30, 15 of 20            not run                       ``mut_top_s0``
top, seed 2              27 of 30, 20 of 20            not run                       ``mut_top_s2``
ECO, sign-off's seed     30 of 30, 15 of 20            not run                       ``mut_eco_s0``
ECO, seed 2              27 of 30, 20 of 20            not run                       ``mut_eco_s2``
ECO, seed 3              27 of 30, 16 of 20            not run                       ``mut_eco_s3``
=======================  ============================  ============================  ===========================

The first figure of each pair is the draw over all modules and the second
the control draw. The runs are ``signoff run signoff/fft_engine.toml --only
mutants [--seed N] -j 4`` and ``signoff run signoff/masvingo_fft.toml
--only mutants --seed 3 -j 4``, each with ``--out build/signoff/`` and the
folder named in the table. The ECO's draws were made with
``signoff/masvingo_fft_eco1.toml`` on its patched copy.

The engine's seed 3 draw rose to 18 of 20 without a new test. Its mutant 97,
a datapath clock gate that stays open, was a survivor before and was set
aside after, because the check's analysis of it finished in the second run
and not in the first. Its replacement, mutant 110 in ``sts_freed``, is
caught by ``transmit``.

Scores on the joined bench
--------------------------

The two sets of new tests were written side by side on the bench of
69e8701 and then joined in f5340da, whose bench is that of 0315b10 as
well. All nine draws were made again on the joined bench, each with
``signoff run CONFIG --only mutants [--seed N] -j 3`` and its own folder
``build/signoff/mutf_LEVEL_sN``. Each pair gives the draw over all modules
and the control draw:

=================  ========================  ========================  ====================================
draw               ``fft_engine``            ``masvingo_fft``          ``masvingo_fft_eco1``
=================  ========================  ========================  ====================================
sign-off's seed    29 of 30, 18 of 20        30 of 30, 15 of 20        30 of 30, 15 of 20
seed 2             30 of 30, 20 of 20        29 of 30, 20 of 20        29 of 30, 20 of 20
seed 3             29 of 30, 18 of 20        28 of 30, 17 of 20        28 of 30, 17 of 20
=================  ========================  ========================  ====================================

Every survivor of these runs is one named below, with the same number.
Mutant 91 of the top's seed 3 draw is caught there by ``short_reset``, and
mutant 97 of the engine's seed 3 draw was set aside again, as in the
second run above.

Scores on the bench of dd43ff9
------------------------------

The bench of dd43ff9 counts a cut grid lap, judges the grid handshake at a
reset and places the core clock's edges differently (:doc:`bench_periods`).
The sign-off's draw, run on it with ``signoff run signoff/fft_engine.toml
--only bench,gatesim,coverage,mutants -j 4 --out build/signoff/bp_engine``,
gives 28 of 30 and 18 of 20. The one survivor more than above is mutant 5,
the datapath clock gate's enable stuck at 1 (``clock_gate.sv:10``), which
changes power alone. The check's proof of it did not finish in its time in
that run, in a run of the mutant check alone on the same bench
(``bp_engine_mut2``) and in a run on the bench of ff5908a (``mut_ff``),
whose first run had proved it and given 29 of 30. The mutant changes no
output, as that proof showed, so the score follows the proof's time on a
machine shared with other jobs, as for mutant 97 above. The other survivors, 4, 95 and 96, are
those treated below.

Survivors
---------

A mutant's text names its statement but not the copy of a loop that it
sits in. The copy of mutant 104 of the top's seed 3 draw was read from the
mutated netlist, in which only the register fed by ``token[1].valid`` takes
the mutant's select.

======  ==========  ====================================  =====================================  ==============================
mutant  draw        place                                 change                                 answer
======  ==========  ====================================  =====================================  ==============================
4       engine, s0  ``sram_256x64.sv:12``, bank 3         address bit 7 stuck at 0               no port changes (A)
                    (pair W, second bank)
95      engine, s0  ``eng_schedule.sv:44``                ``slot_cycle[2]`` set while no slot    no port changes (B)
                                                          runs
96      engine, s0  ``eng_schedule.sv:85``                ``x_live`` no longer cleared when X    no port changes (C)
                                                          finishes stage 5
6       engine, s3  ``sram_256x64.sv:12``, bank 4         chip enable stuck at 1                 power only (D)
                    (pair B, first bank)
91      engine, s3  ``eng_schedule.sv:85``                as mutant 96 of the first draw         no port changes (C)
97      engine, s3  ``fft_engine.sv:152``                 datapath clock gate always open        power only (E), set aside
                                                                                                 after
107     engine, s3  ``eng_schedule.sv:122``               ``y_inverse`` loaded in every cycle    no port changes (F)
5       top, s3     ``eng_banks.sv:58``, ``u_engine_se``  address bit 2 of bank 3 inverted       no port changes (G)
91      top, s3     ``fft_engine.sv:224``,                ``res_valid`` misses its reset         caught by ``early_fragment``,
                    ``u_engine_nw``                                                              part ``short_reset``
95      top, s3     ``eng_schedule.sv:122``,              ``y_tag`` loaded in every cycle        no top port changes (H)
                    ``u_engine_nw``
104     top, s3     ``fft_engine.sv:135``,                ``token[2].valid`` misses its reset    no port changes (I)
                    ``u_engine_nw``
======  ==========  ====================================  =====================================  ==============================

The ECO's seed 3 draw holds the same four engine mutants, with the same
numbers, as the top's.

The new test
------------

The part ``short_reset``, the third of the ``early_fragment`` run, starts a
forward pass whose results go to a peer. Twenty cycles after its first
result packet, while pencil 0 is still in stage 5, it pulls ``rst_core_n``
low for 0.4 ns between two rising edges of ``clk_core``. Fresh router and
tile models then expect no packet. After 600 cycles the part reads
``NODE_ID``, ``PASS_COUNT`` and ``STATUS`` and runs the pass again, whose
512 results are all checked.

The interface sets no shortest pulse for ``rst_core_n``. With one that
ends before the next edge, the synchronizer holds the top's own logic in
reset for two edges, and the engines register their reset and take it one
edge later. With mutant 91, ``res_valid`` of engine 0 presents one more
result in the first cycle after the top has left reset. The stray result
stays in staging and the pass after the reset never completes.

The rerun ``mut_top_s3_engine`` shows the mutant caught::

    91,control,caught,"test=early_fragment,seed=5","rtl/fft_engine.sv:224: u_engine_nw.rst_n stuck at 1 ..."

and its run ends with::

    ERROR ... timed out waiting for the results of pass 0 (0 packets, 0 grid beats seen)

The part adds about 5,000 cycles to the run.

Why the others change no port
-----------------------------

**(A)** Bit 7 of a bank address is bit 2 of the slot. Only stream work
reaches pair W, and its rows are live from one stage's writes to the next
stage's reads of the same pencil. X's pencils have even slots and Y's odd
ones (``pass_ctl`` gives X the slot only when bit 0 of the order slot is
0), and each stream holds one pencil at a time. Two live pencils in W
therefore never share slot bits 1 and 0, and the rows that the mutant
merges never hold two live words.

**(B)** The change acts only in the hold branch, while no slot runs. A
butterfly issues only while a slot runs, and every slot start loads
``slot_cycle`` with 0. In between, the count reaches only the offsets,
exponent, swap and ``frees`` of a token whose valid bit is 0, and the
banks, ``sts_freed`` and the result registers read those fields only with
the valid bit set.

**(C)** After X's last butterfly of stage 5, in cycle 62 or 63 of the slot,
no cycle of X is left in the slot. The next slot start is always one in
which X reaches stage 0 (``x_starts``), which loads ``x_live`` again. In
between, only ``sts_busy`` and the clock gate's enable read ``x_live``.
``pass_ctl`` decides that slot start at its due cycle, from a busy flag
that shows the engines as they were in slot cycle 60, while X was still
live in either design. It then neither holds for landing
nor restarts, since both need idle engines. The only hold left is the one
for staging, which needs Y's pencil to enter stage 5, so ``y_live``, the
busy flag and the gate's enable are 1 in both designs while it lasts.

**(D)** With the enable stuck, the bank repeats its last access in every
cycle. Its address, data and write enable change only when its pair is
accessed, so a repeated write stores the word that it has just stored,
and a repeated read reads a word that only those registers can change. The
butterfly takes read data only at the fixed latency after a read that a
token asked for. Only the bank's power differs.

**(E)** The butterfly is a pipeline without feedback. Its results reach the
banks and the result port only with a valid token, and the gate is open in
both designs for as long as a valid token is in the pipeline. The extra
edges change only the clock power.

**(F)** With the change, ``y_inverse`` follows ``ctl_inverse`` as the
engine registers it, which ``pass_ctl`` changes only at a pencil start. The
first start after Y's is X's, in X's stage 0 slot, where Y is in stage 5.
A slot start restarted by ``ctl_restart`` needs idle engines, so Y has no
pencil then. In stage 5 the twiddle exponent is ``j << 5`` in five bits,
always 0, and ``wi[0]`` is 0, so the direction changes no product.

**(G)** Every access of the bank, read or write, takes its address from
this register, so the change is one fixed exchange of rows. The bank is in
pair W, and every row that a stage reads was written by the stage before it
through the same exchange.

**(H)** Y's pencil in stage 5 at a pass boundary returns the next pass's
tag on ``res_tag``. The top reads ``res_tag`` of engine 0 only into
``quarter_tag`` of the quarter that the result fills, and reads
``quarter_tag`` only for even quarters. Y's pencils have odd slots and fill
odd quarters. The engine's own ``res_tag`` port does differ, but the bench
may only drive and read the top's ports, and the top's mutant check
flattens the engines.

**(I)** ``rst_n`` of the engine is low for at least two edges, because the
top's synchronizer holds its reset for two edges or more. At the first,
``token[1].valid`` is cleared while ``token[2].valid`` takes its old value,
and at the second ``token[2].valid`` takes the cleared one, while
``token[3].valid`` is held at 0 by the reset. The one cycle in which
``token[2].valid`` differs reaches only the clock gate's enable and
``sts_busy``, which the same edge resets.

A scratch copy of the bench wrote the outputs of ``u_engine_nw`` (engine
draws) or of the top (top draw) at every change. For mutants 4, 95 and 96
of the first draw, 91 and 107 of seed 3 and 5, 95 and 104 of the top's seed
3, in every run from all ones, the trace matched the one without a mutant.
This supports the reasoning above but is no proof.

Checks of the changed bench
---------------------------

``signoff run signoff/masvingo_fft.toml --only design,bench,coverage --out
build/signoff/bench_engine -j 4`` passes on 263ebcb. The coverage stays at
99.86% of lines and 98.95% of branches. ``tb/run.sh`` with
``BENCH_STARTS=all`` passes all 60 runs, and the twelve runs from zeros
took 7.3 s of simulation in it, on a machine shared with other runs. The runs ``transform`` and
``early_fragment`` also pass on the flattened final netlist of the top from
the sign-off run ``bench_top_gates``, from all ones and one random start,
in a scratch build. The sign-off's gate-level check passed on the joined
bench at all three configurations in :doc:`signoff_3`.

What was not kept or checked
----------------------------

A first version of the bench (0394416) added checkers bound to the clock
gate cell and to the SRAM macro, which counted gated clock edges and
enabled banks while the block idled between the transforms of
``transform``. Its reruns caught mutants 6 and 97 of seed 3, and mutant 5
(the gate's test enable inverted, otherwise proved equivalent) of both
draws. The sign-off's design check refuses these binds as places where the
bench reaches inside the design, so they were taken out in 263ebcb, and
mutants 6 and 97 stay as changes of power alone.

The ECO's draws were run again only on the joined bench (above). The
interface now states that a reset pulse of any length acts as a whole
reset (Resets), which the part's 0.4 ns pulse relies on.
