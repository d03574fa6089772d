Surviving mutants of the top
============================

The sign-off's mutant check on ``masvingo_fft`` draws 30 mutants over all
modules and 20 more in control logic. With the bench of e34659d it caught 28
of 30 and 14 of 20, which meets the control bar of 70% with nothing to
spare. The draw, its seed and the RTL were kept as they were. Each survivor
was given a test in the bench, or is shown below to change no port or to
need a longer run than the bench allows.

Both scores come from ``signoff run signoff/masvingo_fft.toml --only mutants
-j 4``, run with ``--out build/signoff/mutants_top`` on the bench of e34659d
and with ``--out build/signoff/mutants_top_after`` on the bench of 08114f5.

========  ================  ================
draw      before            after
========  ================  ================
all       28 of 30 (93.3%)  30 of 30 (100%)
control   14 of 20 (70%)    15 of 20 (75%)
========  ================  ================

Survivors and their tests
-------------------------

A mutant's description names its statement but not the pass of a loop that
it sits in, and the mutant check changes one unrolled copy. Mutant 22, for
example, is one OR gate of the mask lookup, for VC 2 and slot 1 as its
failing run showed, so its test covers every data VC, slot and engine.

======  ====================  =================================  ========================  ============================================
mutant  place                 change                             caught by                 behaviour checked
======  ====================  =================================  ========================  ============================================
22      ``rx_steer.sv:229``   bit 13 of one term of the base     ``drops``, part           a second copy of every fragment of a pass,
                              mask lookup stuck at 0             ``duplicates``            on each data VC, is dropped and counted in
                                                                                           ``DROP_DUP``, and the results keep the first
                                                                                           copy
25      ``out_path.sv``       a constant bit of a write to       ``early_fragment``, part  a pencil whose results wait alone in
                              ``expect_valid`` inverted          ``idle_start``            staging still sends them; the mutant hangs
                                                                                           there
90      ``async_fifo.sv:54``  one word of the grid output FIFO   none                      ``grid_out_data`` shows the same value
                              keeps its value through a reset                              during every reset, and while idle in the
                                                                                           first 8 beats after one, the reset value or
                                                                                           the next beat; see below
94      ``pass_ctl.sv:94``    ``(phase == 3'd0) && x_turn``      ``early_fragment``, part  with the engines idle, a pencil starts
                              inverted in ``x_hold``             ``idle_start``            within a two-cycle step of landing, so
                                                                                           eight pencils landed at eight places in
                                                                                           the slot give their first result equally
                                                                                           late (345 cycles) after their last flit
98      ``out_path.sv:439``   one quarter's ``quarter_splace``   none                      changes no port, see below
                              keeps its value through a reset
99      ``pass_ctl.sv:199``   bit 13 of ``PASS_COUNT`` stuck     none                      needs 8,192 passes, see below
                              at 0
102     ``async_fifo.sv:53``  one word of the grid input FIFO    none                      changes no port, see below
                              keeps its value through a reset
110     ``out_path.sv:174``   bit 3 of the select of the         none                      changes no port, see below
                              ``slot_copy`` write inverted
======  ====================  =================================  ========================  ============================================

Each new check was seen to fail on a scratch copy of the RTL with the change
applied, with the RTL's assertions off where they would have caught it
first, as they are in the mutant check:

* ``idle_start`` with mutant 94 gave 359 to 407 cycles for the four X
  pencils, 16 cycles apart, against 345 for all eight at RTL::

      ERROR ... pencils landed on idle engines gave their first result 345 to 407 cycles after their input, more than 4 apart

* ``duplicates`` caught mutant 22 at every one of its 96 places (3 VCs, 8
  slots, 4 engines), with ``DROP_DUP`` one short.
* ``grid_reset_out`` caught a lost reset of output FIFO words 0, 2, 4 and 6,
  from zeros, all ones and a random start. Words 1, 3, 5 and 7 passed::

      ERROR ... grid_out_data reads fff0d6dc... while idle, 6 beats after a reset, neither the reset value nor the next beat

Mutant 25 was not applied by hand. Its own failing run in the mutant check
timed out waiting for the results of pencil 0 in ``idle_start``.

Still surviving
---------------

None of these five changes the ports in a run that fits the bench, so the
control score stays at 15 of 20.

* **90.** The mutated design shows that the drawn word is word 1 of the
  output FIFO. The words are written in pairs, one packet's two beats in
  consecutive ``clk_core`` cycles, and the pointers restart at 0 after every
  reset. In the first lap after a reset the FIFO cannot be full, so the
  second beat never waits, and the grid side can take word 0 only two
  ``clk_grid`` edges after it was written. Word 1 is therefore always written
  before the read pointer reaches it, and its stale value never shows on
  ``grid_out_data``. Word 0 shows during every reset and the even words show
  when the output idles after a reset, and the bench catches a lost reset of
  each of these.
* **98.** The drawn record is that of quarter 3. A quarter's record is
  loaded from the map copy with the quarter's first packet, in the cycle in
  which that packet can first set a pending row. A staged header reads the
  record only for a pending row, so the reset value is never read.
* **102.** The change keeps the write enable of the input FIFO's words on
  while the grid side is held in reset, so a beat offered then is written
  into the free word at the write pointer, and the pointer does not move.
  The core side takes a word only once the synchronized write pointer has
  passed it, and by then the word has been written again with a beat that
  was taken. Either reset empties both sides at once, so no word that the
  core side could still read is overwritten.
* **110.** With the change, ``slot_copy[3]`` is set at the other pencil starts
  and kept at slot 3's own. Pencils start in pass and slot order, so the
  start just before slot 3's is slot 2's, of the same pass, and it sets the
  same copy. The next pass's slot 0 start, which changes the copy, comes
  after slot 7's start, which is at least two turns of stream Y (12 slots)
  after slot 3's. Slot 3's results end six slots after its start.
* **99.** ``PASS_COUNT`` reaches bit 13 after 8,192 pass starts. A pass takes
  at least 24 slots (1,536 cycles), so that is 12.6 million cycles, five to
  seven minutes at the bench's 30,000 to 40,000 cycles per second, against
  the 40 seconds that the sign-off allows all twelve runs together.

A scratch copy of the RTL carried the signals of mutants 98, 102 and 110
beside the real ones, with a check that each equals the real one wherever it
is read. No check fired in the twelve runs from five starts each. This
supports the reasoning above but is no proof.

Bench after the change
----------------------

``signoff run signoff/masvingo_fft.toml --only design,bench,coverage --out
build/signoff/bench_top -j 4`` passes on 08114f5. The twelve runs take 6.3 s
of simulation, and the coverage is unchanged at 99.86% of lines and 98.95% of
branches. ``tb/run.sh`` with ``BENCH_STARTS=all`` passes all 60 runs.
``--only gatesim --out build/signoff/bench_top_gates`` passes every run on
the synthesized netlist and on the final netlist of the layout then in
``build/masvingo_fft/``, from all ones and three random starts.

What was not checked
--------------------

The interface does not say what ``grid_out_data`` shows while
``grid_out_valid`` is 0. The two checks of mutant 90 take it from the reset
table, by which every ``clk_core`` register returns to its reset value, the
grid FIFOs included. Mutant 94's other effect, a hold of Y's slot start
at the wrong phase, does not show in ``idle_start``, whose Y pencils kept
345 cycles with the mutant.

Seeds 2 and 3, and the ECO's copy
---------------------------------

The mutant check was run on the released sources with ``--seed 2`` and
``--seed 3``, and on the ECO's patched copy (``signoff/masvingo_fft_eco1.toml``)
with its own draw and both seeds. The ECO changes only ``cfg.sv``, and each of
its draws left the same survivors as the release's draw with the same seed.
The "before" figures come from the bench of 69e8701, in the folders
``mut_top_s0``, ``mut_top_s2``, ``mut_top_s3``, ``mut_eco_s0``,
``mut_eco_s2`` and ``mut_eco_s3`` under ``build/signoff/``. The "after"
figures come from the bench of bf51017 (its ECO patch rebased in 75cbd84),
in the same folders with ``_after`` added.

=================  ========================  ========================
draw               before (all, control)     after (all, control)
=================  ========================  ========================
release, seed 0    30 of 30, 15 of 20        30 of 30, 15 of 20
release, seed 2    27 of 30, 20 of 20        29 of 30, 20 of 20
release, seed 3    27 of 30, 16 of 20        28 of 30, 16 of 20
ECO, seed 0        30 of 30, 15 of 20        30 of 30, 15 of 20
ECO, seed 2        27 of 30, 20 of 20        29 of 30, 20 of 20
ECO, seed 3        27 of 30, 16 of 20        28 of 30, 16 of 20
=================  ========================  ========================

The draw with seed 0 is the one treated above, and its five survivors
remain in both sources. The survivors of seeds 2 and 3 in top logic are
below, with the numbers that both sources give them.

======  ======  ===========================  ==============================  ==========================================
seed    mutant  place                        change                          answer
======  ======  ===========================  ==============================  ==========================================
2       15      ``reset_sync.sv:13``,        ``stage1`` is never reset, so   caught by the new check of the grid port
                ``u_grid_if``                the core reset reaches the      at every release, in ``core_reset`` and
                ``.u_core_rst_to_grid``      grid side one ``clk_grid``      ``transmit``
                                             edge early
2       19      ``rx_steer.sv:450``,         the reset of ``entry_upper``    changes no port, see below
                ``entry_upper``              of engine 0, entry 2, goes to
                                             engine 2, entry 2
2       26      ``rx_steer.sv:598``,         ``ahead_mask`` of engine 1,     ``transmit``, part ``reset_masks``
                ``ahead_mask``               slot 5 keeps its value
                                             through a reset
3       0       ``pass_ctl.sv:185``          bit 0 of ``ctl_slot`` toggles   changes no port, see below
                                             in every cycle without a
                                             pencil start
3       2       ``rx_steer.sv:436``,         ``candidate[3][1]`` reads the   ``landing``, part ``shared_engine``
                ``candidate``                engine bits of VC 3, which
                                             does not exist, in place of
                                             VC 1's
3       110     ``out_path.sv:409``,         ``expect_valid`` of the last    changes no port, see below
                ``expect_valid``             pencil's quarter is set in
                                             every cycle
======  ======  ===========================  ==============================  ==========================================

Each place, with its loop copy, was read from the mutated design that the
check writes for its draw, in which every change sits behind its number.

New tests
~~~~~~~~~

* The bench now checks, at every release of a reset, that
  ``grid_in_ready`` and ``grid_out_valid`` are still 0 at the first two
  ``clk_grid`` edges after the core domain has left its reset (two
  ``clk_core`` edges after both pins are high). The interface has both
  handshakes wait until both synchronized resets are released in both
  domains, and the plan releases every reset through a two-flop
  synchronizer, so the core reset reaches the grid side two ``clk_grid``
  edges after it leaves the core domain. Only a reset of ``rst_core_n``
  alone shows mutant 15, because after a grid reset the grid side also
  waits for its own reset to come back from the core side.
* Part ``reset_masks`` lands one fragment of the base pass and one of the
  pass after it in every engine and slot, shows with second copies that
  ``DROP_DUP`` counts all 64, resets ``clk_core`` alone and sends the same
  fragments again. They must land, and only their second copies count.
* Part ``shared_engine`` sends fragments of passes 0 and 1 on VCs 0 and 1
  to one busy engine per round, with every third fragment on VC 0 for a
  spare engine. A fragment for the spare engine is then granted while VC
  1's fragment waits for the busy one. Under mutant 2 the spare engine's
  buffer is then loaded from VC 1's fragment in place of VC 0's, so VC 0's
  fragment is lost and the spare engine's mask gets a bit that a later
  fragment meets as a duplicate. ``DROP_DUP`` then reads 1 after the 96
  first copies, where it must read 0.

Each was first seen to fail on a build of the draw's mutated design with
the new bench, from all ones as the mutant check runs it, and to pass with
no mutant on::

    mutant 15, core_reset:  ERROR ... grid_in_ready is high at grid edge 2 after the core domain left its reset
    mutant 26, transmit:    ERROR ... DROP_DUP reads 1 after the same 64 fragments after the reset, expected 0
    mutant 2, landing:      ERROR ... DROP_DUP reads 1 after 96 distinct fragments

The reruns with the same seeds then caught each of them. In
``mut_top_s2_after``, mutant 15 was caught by ``test=core_reset,seed=7``
and mutant 26 by ``test=transmit,seed=11``. In ``mut_top_s3_after``, mutant
2 was caught by ``test=landing,seed=13``. The ECO's reruns caught the same
three, mutants 15 and 26 by ``test=transmit,seed=11`` in
``mut_eco_s2_after`` and mutant 2 by ``test=landing,seed=13`` in
``mut_eco_s3_after``.

Bench after the change
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/masvingo_fft.toml --only design,bench,coverage -j 4
--out build/signoff/bench_top_after`` passes on bf51017, with 99.86% of
lines and 98.95% of branches, as before. The new parts add about 1,600
cycles to ``transmit`` and 1,000 to ``landing``. ``tb/run.sh`` with
``BENCH_STARTS=all`` passes all 60 runs, and its twelve runs from zeros
took 7.5 s of CPU on a machine shared with other jobs (9.1 s on the bench
of 69e8701 in the same session, so the difference is load). The ECO's
``--only design,bench,coverage`` run on the rebased patch passes
(``eco_bench``, 99.86% of lines and 99.30% of branches). The gate-level
runs were not repeated on that bench. The joined bench passed them at all
three configurations in :doc:`signoff_3`.

Scores on the joined bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Every survivor of these runs is one named in this record or, inside the
engines, in :doc:`mutants_engine`. Seed 3 gains one over the table above,
mutant 91 of ``u_engine_nw``, which the engine's part ``short_reset``
catches.

Survivors without a test
~~~~~~~~~~~~~~~~~~~~~~~~

* **19 (seed 2).** After a reset every entry of the landing buffers is
  empty, and every empty entry is loaded in each cycle, the first cycle
  after the reset included. ``entry_upper`` is read only for a valid entry
  (in the landing write and in the in-flight compare) and on
  ``land_index`` at the read pointer, which is 0 after a reset. The reset
  value is therefore never read.
* **0 (seed 3).** The change acts only on the path that holds
  ``ctl_slot`` between pencil starts. The engines and ``out_path`` read
  ``ctl_slot`` only with ``ctl_pencil_start``, which is 1 in exactly the
  cycle after the start that loaded it, and starts are at least 64 cycles
  apart.
* **110 (seed 3).** ``expect_valid`` is read only for an odd quarter ``q``,
  as the partner of even quarter ``q - 1``, and only with a match of
  ``expect_tag`` and ``expect_high``, which always describe the last pencil
  started in quarter ``q``. Let the even quarter's pencil be slot
  ``q - 1 + 4h`` of some pass. If slot ``q + 4h`` of that pass has started
  when the walk of the window is chosen, it is that last pencil and its
  results have not begun, so the real flag is set too. If it has not, the
  last pencil started in quarter ``q`` is slot ``q`` of the same pass
  (``h`` = 1) or slot ``q + 4`` of the pass before (``h`` = 0), whose high
  bit differs, or none since the reset. The flag that the change leaves set
  therefore never changes the choice of a walk.

What was not checked in these draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors inside the engine partitions (seed 3: 5, 91, 95 and 104) are
counted in the scores but not treated here. No formal tool was run on the
arguments for 19, 0 and 110. A scratch copy of the RTL carried each changed
signal beside the real one, with a message wherever the two would be read
differently (for 110, whenever a walk was chosen). In the twelve runs from
five starts each, the messages for 19 and 110 never appeared. That for 0
appeared only from one random start, before the first reset had acted, when
the real ``ctl_slot`` is random too. This supports the reasoning but is no
proof. The check for mutant 15 rests on the two-flop synchronizers, whose edge
counts the interface now states (Resets). Mutant 2 reads past the end of ``engine_hot``, so what it does
depends on how the simulator treats that read. On the scratch build the
part caught it from zeros and from all ones, and from a random start the
landing part before it already failed.

Draw on releases 1.5 and 1.6
----------------------------

The sign-off's draw with its own seed on release 1.5's patched copy
(``signoff/masvingo_fft_spare.toml``, whole run of *Releases 1.5 and 1.6*)
caught 30 of 30 and 17 of 20 in control logic. ECO 3 takes the clear out
of the input FIFO's words, so survivor 102 of the release's draw, one of
those words keeping its value through a reset, has no counterpart. The
three survivors are the changes treated above:

* **90.** ``async_fifo.sv:59``, a word of the output FIFO whose clear is
  stuck, the statement of survivor 90 above, moved five lines by ECO 3's
  patch. The argument above holds: it names word 1 from that draw's
  mutated design, and this draw's mutated design was not inspected for the
  word, so the argument is taken over on the strength of the same number
  and statement alone.
* **99.** ``PASS_COUNT`` bit 13 stuck at 0, as above.
* **109.** ``out_path.sv:174``, bit 3 of the select of the ``slot_copy``
  write inverted, the change of survivor 110 above, with its argument.

The same draw on release 1.6's copy, with the bench at 909 ps
(``signoff/masvingo_fft_1100.toml``), caught 30 of 30 and 16 of 20. Its
survivors are 90, 99 and 109 as above and 98, ``out_path.sv:439``, one
quarter's ``quarter_splace`` keeping its value through a reset, the change
of survivor 98 above, with its argument.
