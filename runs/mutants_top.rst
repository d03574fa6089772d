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

* **90.** The words of the output FIFO are written in pairs, one packet's
  two beats in consecutive cycles, and the pointers restart at 0 after every
  reset. An odd word is therefore always written before the read pointer
  reaches it, and its stale value never shows on ``grid_out_data``. Word 0
  shows during every reset and the even words show when the output idles
  after a reset, and the bench now catches a lost reset of each of these.
  The drawn word passes these checks, so it is an odd one.
* **98.** A quarter's record is loaded from the map copy with the quarter's
  first packet, in the cycle in which that packet can first set a pending
  row. A staged header reads the record only for a pending row, so the reset
  value is never read.
* **102.** The core side takes an input FIFO word only once the synchronized
  write pointer shows it written, and the word goes nowhere else.
* **110.** With the change, ``slot_copy[3]`` is set at the other pencil starts
  and kept at slot 3's own. Pencils start in pass and slot order, so the
  start just before slot 3's is slot 2's, of the same pass, and it sets the
  same copy. The next pass's slot 0 start, which changes the copy, comes at
  least 12 slots after slot 3's stage 5.
* **99.** ``PASS_COUNT`` reaches bit 13 after 8,192 pass starts. A pass takes
  at least 24 slots (1,536 cycles), so that is 12.6 million cycles, about
  five minutes at the bench's speed, against the 40 seconds that the
  sign-off allows all twelve runs together.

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
