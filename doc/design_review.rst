Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the specification carries every fix. The last column names the test or run
that covers it. A run named ``test=NAME`` is a run of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Rotating the pairs at pass start: in a real transform the last input
       flit lands near cycle 1,880, so the pass either waits for all of it
       (deadlock or about 1,880 cycles a dimension) or a fifth of the
       fragments land in the wrong pair.
     - high
     - A pencil starts when it has landed in all four engines, and the
       maps order slots by production. The first fix, a fixed landing pair
       freed at stage 0, was replaced after R11: each pencil now has a
       home pair and each slot a landing record for two passes, so a late
       fragment always lands in its own pass's pair.
     - ``test=workload`` (causal network model, ``FIGURE
       dimension_cycles``), ``test=transform``, and the engine assertion
       that no landing write reaches a slot between its pencil's start and
       its release.
   * - R2
     - A next-pass fragment from a node that runs ahead fills the only
       receive FIFO and stops all credits, so a slow node's fragments never
       arrive.
     - high
     - Separate VCs, each with its own FIFO and credits, so a waiting
       fragment blocks only its own VC. Two VCs by the tag's lowest bit at
       first, four since R12. The ordering rules are model-checked.
     - ``make model`` (message-level and receive-pipeline models, see
       :doc:`exchange_model`), and the bench run that delivers a next-pass
       fragment ahead of the current pass's last one.
   * - R3
     - ``rst_grid_n`` alone zeroes the write pointer while the read pointer
       stays, so stale beats are read; ``rst_core_n`` alone leaves
       ``grid_in_ready`` high during reset.
     - high
     - Each reset is synchronized into both domains. Either reset empties
       both FIFOs and drops a half-built fragment. ``grid_in_ready`` and
       ``grid_out_valid`` stay low until both domains are out of reset.
     - Bench runs that reset each domain alone with each FIFO empty, at one
       entry, one short of full and full, and after an odd beat count, then
       offer a beat in the first cycle after the reset.
   * - R4
     - A core reset between a header and its payload makes the next payload
       flit decode as a header. Credits granted after reset add to those the
       router still holds.
     - high
     - A head sideband bit in each direction; flits are dropped after reset
       until a header arrives; ``rst_core_n`` is a link reset (see
       :doc:`integration`). A 16-bit arrival mask per engine and slot drops
       duplicate and out-of-range fragments.
     - Bench runs with a core reset at each flit position, inbound and
       outbound, and with duplicate, out-of-range and malformed fragments.
   * - R5
     - ``PENCILS`` from 9 to 16 needs two macros per bank and misses 1,700
       cycles; odd values break the stream pairing.
     - medium
     - ``PENCILS`` is even, and elaboration stops for a depth that the
       memory wrapper lacks.
     - Elaboration of ``fft_engine`` at ``PENCILS`` = 7 and 10, which must
       stop with a message.
   * - R6
     - With scaling that differs between passes, the last pencil of a pass
       runs stage 5 with the next pass's setting.
     - medium
     - Each stream latches direction, scaling and tag when its pencil starts
       stage 0, and carries them down the datapath.
     - A bench run with scaling that differs between passes, checked
       against the reference model, last pencils included.
   * - R7
     - A strip only above the spine leaves 30 um of empty space beside it,
       and ``grid_if`` in a 12 um channel has no room for its pins and FIFOs.
     - medium
     - A strip along the whole north edge, ``grid_if`` at its west end; the
       north-south channel stays plain.
     - The floorplan check in CI, which measures every plain gap and the
       pins per um of each edge.
   * - R8
     - 250 ps of trunk and 300 ps of partition tree is 578 ps with derate,
       so a top sink balanced 100 ps late reaches 683 ps. SRAM inputs and
       boundary bits need hold buffers that no budget held.
     - medium
     - Top sinks within -50 and +20 ps of the partitions' mean; SRAM clock
       pins on the register tree; hold buffers in the cell budgets.
     - Flat timing at FF with both levels' netlists and parasitics; a
       latency report at SS with derates for every sink; the hold buffer
       count in the run record.
   * - R9
     - Reserved M6 tracks are 0.256 um apart, so the kit's 0.288 um straps
       cover one.
     - low
     - M6 straps and pins at most 0.16 um wide, between reserved tracks, with
       the obstructions written before the grid.
     - The rule report on the partition after the power grid stage.
   * - R10
     - The pair roles were stated in two contradictory ways.
     - low
     - One table of the stages' source and destination pairs (now home and
       W, after R11).
     - The engine assertion of at most one access per bank per cycle.

Second review
-------------

The plan was reviewed again, from the requirements and the plan alone, and
five cases were worked through it. They are entered here with what became
of each in the specification. Cases R13 and R14 had been settled in the
specification before this review, and only their tests were added.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R11
     - With a transposing map every source slot feeds all eight landing
       slots. Fragments for landing slots 6 and 7 arrive from the first
       results but wait until stage 0 reads those slots in time slots 18
       and 19. They block their VC, the network's buffers fill, every
       sender's staging fills, the quarter hold stops the engines at slot
       17, and every node hangs.
     - high
     - Rotating home pairs: a pencil lands in its home, which its stages 1
       and 3 write back to, and is freed after stage 4. The next pass
       lands in the other home pair, which is free once the current pass
       has started.
     - ``test=landing`` and ``test=workload`` (finite network buffers, a
       spreading map at every second boundary), the message model's
       spreading scenario and its fixed-pair variant, which must deadlock.
   * - R12
     - Passes ``p`` and ``p + 2`` share a VC. A node whose groups exclude
       node A sends A fragments of the pass two ahead while A still waits
       for a late node's fragments of pass ``p``. They block the shared VC,
       the late fragments queue behind them, and A never starts. Packets of
       configuration wait behind them too.
     - high
     - Three data VCs by ``tag mod 3`` and one VC for configuration and
       status. A later grid lap waits until a ``LAST`` pass has started.
     - ``test=exchange`` (its part ``run_ahead``), the message model's run-ahead scenario and its
       two-VC variant, which must deadlock.
   * - R13
     - When the next pass's first pencil has not landed, holding the
       engines also stops the current pass's last pencil, whose results
       the peers need for that first pencil.
     - high
     - The specification already skipped the stream's turn while a pencil
       is in flight, and held only idle engines. An assertion now checks
       it.
     - ``pass_ctl`` assertion; ``test=landing`` (its part
       ``last_pencil``), in which the next pass's pencil 0 needs pencil 7.
   * - R14
     - The output order on ``grid_out`` varies with ``grid_out_ready`` and
       the clock phase, and the tiles cannot tell which points a beat
       holds.
     - high
     - The specification already sent every result of a ``LAST`` pass
       through staging in slot and ``k`` order, which fixes the order. The
       slower reads stretch the last pass instead.
     - ``test=backpressure`` and ``test=transform`` check every beat's
       position; ``FIGURE last_pass_cycles``.
   * - R15
     - The sustained workload released a slot's fragments as soon as the
       node had sent that slot's results, with maps from slot to the same
       slot, so it never measured a boundary that needs the whole previous
       pass.
     - medium
     - The workload uses a spreading map at every second boundary and a
       network with finite buffers. The throughput derivation covers both
       kinds of boundary.
     - ``test=workload``, ``FIGURE dimension_cycles``.


Review of the exchange change
-----------------------------

The change that answered R11 and R12 was reviewed in the same way, from the
requirements and the revised plan alone. Its findings and their outcome
follow. The bank-port argument of the new roles was found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R16
     - At a spreading boundary pencil 0 lands after X's turn in slot 24,
       which is skipped because pencil 7 is in flight. The next turn is
       slot 30, so the boundary costs 1,920 cycles and the mean with a
       1,536-cycle boundary is 1,728, above 1,700. The staging backlog of
       the last window also delays pencil 0's packets by up to 255 cycles.
     - high
     - Idle engines restart the slot count at X's stage 0 slot
       (``ctl_restart``). Staging is read by butterfly across the two
       quarters of a window, so that a map with the landing slot in
       ``k[4:2]`` sends pencil 0's packets first and still alternates
       landing engines.
     - ``test=workload`` (``FIGURE dimension_cycles``), the engine's
       restart case in its smoke test.
   * - R17
     - A test network that returns output credits only after its 24-cycle
       latency, against a counter of at most 15 credits, carries about 0.6
       flits a cycle.
     - high
     - The test network returns a credit when it accepts a flit into its
       bounded buffer, as an adjacent router does.
     - ``test=workload``.
   * - R18
     - Map copies chosen by tag parity: with the table 0, 1, 2, 0 pass 0
       overwrites the copy that pass 2's last pencil still uses.
     - high
     - Copies chosen by the parity of the pass count.
     - ``test=scaling`` (its part ``loop_of_three``).
   * - R19
     - The grid lap hold is local. A node whose ``LAST`` pass has started
       releases its next lap while another node still runs an earlier pass,
       and a fragment three passes ahead of it is dropped or waits on the
       VC of the pass it still needs.
     - high
     - A rule of use: no node starts the next lap before every node has
       started the ``LAST`` pass of the transform before. Fragments then
       arrive at most two passes ahead. The local hold keeps a node's own
       tiles from starting early.
     - The message model's variant with a third pass ahead, which must
       deadlock.
   * - R20
     - The landing window is per slot, so a fragment two passes ahead of a
       freed slot can be three passes ahead of a pencil that has not
       landed, and share its VC.
     - high
     - The arrival bound is stated against the node's oldest pencil not
       yet landed, and follows from R19's rule.
     - As R19.
   * - R21
     - ``GRID_TAG`` cannot be changed at a known point of a lap.
     - medium
     - Write it at the point of R19's rule, when every fragment of the
       earlier lap has landed.
     - None beyond R19's rule.
   * - R22
     - ``rst_grid_n`` in the middle of a lap makes the rest wait for a
       ``LAST`` pass that cannot start.
     - medium
     - After ``rst_grid_n`` the next beat starts a first lap.
     - ``test=grid_reset_in`` (its part ``grid_reset_lap``).
   * - R23
     - The router may interleave other VCs between a packet's flits, so
       credits can be late with no listed contention case.
     - medium
     - The receive path starts on a packet only when all three flits are
       in its FIFO, and the case is listed.
     - Every bench run: the test router alternates VCs flit by flit.
   * - R24
     - A duplicate arriving while the first copy's writes wait in a buffer
       lands over it; a fragment decoded for the next pass can set the
       wrong mask if its slot is freed before its write.
     - medium
     - The duplicate test covers fragments in flight, and the mask is
       chosen by pass when the write is issued.
     - Receive unit tests.
   * - R25
     - A landing write performed several cycles after it was presented
       could meet the first read of its pencil.
     - medium
     - A landing write accepted before the slot start that starts its
       pencil is performed before that pencil's first read.
     - Engine assertion.
   * - R26
     - A pass table entry written while its pass runs or lands changes
       the tags that fragments and pencils are judged by.
     - medium
     - A rule of use: write an entry only while none of its passes, nor
       those of the two entries before it, is running or landing.
     - None, a rule of use.
   * - R27
     - Five faults in the text: the latency distances, the reset loop of
       eight entries against the rule on ``tag mod 3``, the grid output
       after ``rst_grid_n``, a node reset alone in mid-transform, and the
       top's outline for the measured partitions.
     - low
     - Corrected in the specification and the integration notes.
     - None.

Review of the 1.1 GHz speed grade
---------------------------------

The plan of the speed grade was reviewed in the same way, with the released
records and the grade's limits. Its findings and their outcome follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The crossing bound between ``clk_core`` and ``clk_grid`` is a
       literal 1,000 ps. The top's worst path, FIFO words into
       ``grid_out_data`` with no register, sits under it at +69.8 ps, so
       about -21 ps at 909 ps, and a literal left in place would let a
       Gray pointer's bits arrive more than one source cycle apart.
     - high
     - Every budget that is a share of the period, and the crossing and
       reset bounds, are derived from the period in the constraints. The
       words stay under the one-period bound, and a bound of one
       ``clk_grid`` period, with its reason, is kept in reserve.
     - ``tests/constraints/run.sh`` (at 1,000 ps equal to release 1.1, at
       909 ps one-period bounds); the grade's early sign-off of both
       levels (``sdc``, ``constrained``, ``exceptions``); the trial
       placement, words +16.1 ps under 909 ps. Now the ``make signoff``
       of e71ddd3: ``sdc``, ``exceptions`` and ``crossings`` pass
       at ``masvingo_fft_1100``, the words have +49.4 ps at sign-off, and
       flat timing passes in both modes (run record "Speed grade 1100,
       closure").
   * - G2
     - The header arithmetic (``cfg`` grid map through ``map_addr`` into
       ``header_low``, 24 levels) was +50.0 ps flat in an earlier layout,
       so about -41 ps at 909 ps, and the plan gave the top no closure
       work.
     - high
     - A top row in the grade's closure table, SLVT and sizing at the top,
       and the three-attempt rule at both levels with a second header
       register as the fallback job.
     - The trial placement: ``header_low`` +22.8 ps at the top. At the
       grade's sign-off in the ``make signoff`` of e71ddd3 it has
       +55.8 ps, with SLVT and sizing alone (run record "Speed grade 1100,
       closure").
   * - G3
     - About 1.5% more engine area gives a top of 75,140 um2, past the
       released 75,000, and nothing in the grade's limits checks it. The
       engine's size limit allowed 75,000 cells for an 11,100-cell engine.
     - low
     - The engine's size limit is twice its 11,000 cells. The trial
       synthesis fixes the outline goals, and the floorplan keeps the
       released outlines within 1% of the released engine area.
     - The trial synthesis record (engine +0.20%, top equal to release).
       Sign-off ``size`` and ``goals`` at ``fft_engine_1100`` and
       ``masvingo_fft_1100`` in the ``make signoff`` of e71ddd3,
       with the outline goals among the specification's limits.
   * - G4
     - One added butterfly stage gives a read-to-write latency of 9, which
       puts a read and a write on one W bank in the same cycle.
     - low
     - The fallback adds two stages or moves a register within the present
       eight.
     - None: the grade closed at its first attempt without the fallback,
       so the fallback job and its review never started.
   * - G5
     - The bench fails at 0.909 ns. In ``test=grid_reset_in,seed=8``, part
       ``grid_reset_lap``, ``DROP_DUP`` reads 254 where the bench expects
       253, and the same happens at six other periods between 0.865 and
       0.955 ns. At 0.905 ns ``test=early_fragment,seed=5`` fails, and the
       ECO's bench fails ``test=core_reset,seed=7`` at 0.915 ns, each on
       ``grid_in_ready`` at a ``clk_grid`` edge in the same instant as a
       reset's fall.
     - medium
     - The bench was wrong and the design is unchanged. The part counted
       the fragments sent at a grid edge 0.27 ns before the reset, so a
       fragment whose last flit left in between was counted nowhere. It
       now takes the count from the reset's own event and stops the lap
       after exactly 513 beats. The handshake is judged from the first
       grid edge after a reset's fall, and the bench's clock holds 0.909 ns
       exactly, where it ran 0.910 ns. The specification states what a
       grid reset does to a fragment on the link or waiting for it, and
       what the handshake shows at an edge in the same instant as a fall.
     - ``tests/bench_periods/run.sh``, every top and engine run on the
       released sources and on ECO 1's copy at 0.850 to 1.000 ns in 5 ps
       steps and at 0.909 ns (run record "Bench runs at other clk_core
       periods"); the grade's sign-off ``bench``, ``gatesim``,
       ``coverage`` and ``mutants`` at 0.909 ns in the ``make signoff`` of
       e71ddd3.

Review of the spare-cell base plan
----------------------------------

The plan of release 1.3 was reviewed in the same way, with the released
layout's scripts and records. Its findings and their outcome follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - Capacity was counted in gates. With one cell of each kind a group,
       about 8 groups within 60 um of the drop counters give about 20
       two-input ANDs with every substitute counted, against the 85 cells
       of ECO 1, and a count of any spare gate in reach still passes.
     - high
     - Capacity is a mapping of ECO 1's cells, by kind or an equivalent,
       onto free spares within 60 um of the drop counters, and the groups
       near ``cfg`` and the receive counters are weighted toward AND2,
       NAND2 and AO22, with an x4 inverter in every group.
     - The spare report's capacity mapping on the placed and the routed
       top (``make SPARES=1 spare-report``): 85 cells on 85 free spares,
       with 4 AND4, 7 AO22 and 18 NAND2 left. Its self-test with the
       weighted groups within 60 um removed fails on capacity, as does
       ``tests/spare_report/run.sh`` on its small case.
   * - P2
     - 110 engine spares cannot meet the 30 um reach. The engine's rows
       are a datapath band of about 132 x 43 um and three 6.6 um bank
       channels, so the band needs at least six groups and each channel
       one.
     - high
     - The engine's count is set by reach. The stage finds the band and
       the channels by query and covers every row within the reach less
       the groups' own spread.
     - The spare report's reach on the placed and the routed engine: 13
       groups, worst logic cell 27.94 um and worst flip-flop 26.84 um
       from a whole group, none beyond 30 um.
   * - P3
     - ``grid_if``'s region was given only ``clk_grid`` spare flip-flops,
       while its output FIFO words, fragment pairing and ``header_low``
       run on ``clk_core`` about 60 um from any ``clk_core`` spare, so a
       fix there would take a ``clk_grid`` flip-flop and make an unlisted
       crossing.
     - high
     - Each group takes the clocks of the flip-flops around its site, one
       flip-flop of each where both are there, and reach is judged per
       clock.
     - The spare report's reach per clock on the placed and the routed
       top: 7 groups hold one flip-flop of each clock, worst ``clk_grid``
       flip-flop 24.73 um and worst ``clk_core`` flip-flop 27.00 um from a
       free spare flip-flop of its clock.
   * - P4
     - A used spare is still a spare by name and ``dont_touch``. The
       database refuses to disconnect a pin of a ``dont_touch`` cell, and
       once that is cleared the report would fail on a ``spare_`` cell
       with fanout, while a used spare flip-flop off the chains would pass
       the scan check by its name.
     - high
     - A spare is free while its output has no load. An ECO lists the
       spares it uses, and each used spare is held to the rules of
       ordinary logic and of the chains. The integration notes say to
       clear ``dont_touch`` before connecting.
     - The spare report's self-test with one spare connected and not
       listed (fails), and ``tests/spare_report/run.sh`` with a used list
       (passes) and with a listed spare that drives nothing (fails). The
       floorplan and scan check fails on a used spare flip-flop off the
       chains (``tests/flow/run.sh``).
   * - P5
     - Stitching follows global placement at once and gathers every scan
       flip-flop, so spares inserted there join the chains, their SI and
       SE leave the tie, and both the tie check and the off-chain list
       fail.
     - low
     - Spares go in at a stage of their own after stitching and before
       the clock tree, with their own legalization.
     - The floorplan and scan check on the placed and the routed layouts,
       which lists 26 and 80 free spare flip-flops outside the chains with
       the chains unchanged, and the spare report's tie check there.

The review also found that the floorplan check judged utilization on the
floorplan's layout, which the spares never enter, so the 1-point limit
could not fail. It is now judged on the placed layout against the
release's placed layout of the same level (``make SPARES=1
spares-placed``), and fails on a small case 1.22 points over
(``tests/flow/run.sh``).

Review of ECO 2
---------------

The change of release 1.4 was reviewed in the same way, from the
requirements and the changed plan, interface and integration notes alone:
the grid reset's ``clk_core`` copy taken through two more flip-flops, the
lap gate after a grid reset, and the router's output-credit contract. Its
findings and their outcome follow. The credit arithmetic (``C - 5``
cycles), the capture of a grid reset pulse of any width and phase, the
Gray pointers across a grid reset, the first beat after a reset and the
overlap of both resets were worked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - For two or three ``clk_core`` cycles after ``rst_grid_n`` falls, the
       ``clk_core`` side still takes beats from the input FIFO and hands
       staging packets to the output FIFO, which the specification said
       were dropped or delivered after the reset.
     - medium
     - The input FIFO keeps its words through a reset of its ``clk_grid``
       side, which resets only its pointers, so the beats taken in those
       cycles are the ones that the tiles gave (ECO 3, in releases 1.5 and
       1.6). The Grid port and Resets sections say that the ``clk_core``
       side takes the reset two or three cycles after the fall, that it
       can still take beats until then, and that a result packet handed to
       the output FIFO in that time is lost.
     - ``test=grid_reset_in``, part ``drain``: 40 grid resets at random
       phases while the ``clk_core`` side drains the input FIFO, every
       fragment checked against the beats given; it fails on ECO 2's RTL,
       whose FIFO cleared its words. ``test=grid_reset_out``, and the
       reset reach check, which holds the FIFO's words to being written
       only outside the reset.
   * - E2
     - A grid reset in the middle of a lap whose pass has already started:
       the resent fragment 0 waits two passes ahead on its VC, the rest of
       the lap waits behind it, and the exchange stalls.
     - high
     - Known limit, not a change of function: the integration notes make
       it a rule of use that a lap that a grid reset cuts is given again
       in full before its pass starts.
     - None. Listed as a weakness.
   * - E3
     - Whether a lap is cut was undefined when its fragment 0 leaves after
       the fall, and one reading held the resent lap at the gate for a
       ``LAST`` pass that needs it.
     - high
     - The lap counts as cut when fragment 0 left before the ``clk_core``
       side took the reset, and fragments that leave after the fall never
       count as a new lap's fragment 0 (Grid port).
     - ``test=grid_reset_in``, part ``lap_cut`` (the cut lap's fragment 0
       leaves again within 200 cycles and the lap goes out in full).
   * - E4
     - A reset near fragment 511: the tiles cannot see whether the last
       fragment had left, and so whether to give the lap again.
     - high
     - Rule of use: a reset after beat 1023 of a lap has been taken cuts
       the lap only if its fragment 511 had not left, which the ports do
       not show, so the tiles avoid a grid reset from then until the lap's
       pass has started (integration notes, Grid port).
     - None. Listed as a weakness.
   * - E5
     - The output-credit contract was a rule of use for correct results,
       while a router cannot keep it under contention, and a slower
       return only costs throughput.
     - medium
     - The contract holds without contention and sets the dimension time
       only (Network link); the rules of use keep the VCs apart.
     - ``test=workload`` at 15 credits and 10 cycles, and at 8 and 3, 13
       and 8, and 1 cycle by plusargs; at 8 credits and 8 cycles it fails.
   * - E6
     - A router that returns credits for flits sent before a core reset
       adds them to its fresh grant, over the 15 that the block counts.
     - high
     - The router returns no credit for a flit sent before the reset
       (Network link, Rules of use).
     - The bench's router keeps the rule: ``test=core_reset`` clears
       its counts and grants afresh after each reset. A router that
       breaks it is not modelled.
   * - E7
     - The release of the ``clk_core`` side after a grid reset was read
       from the pin, which the text allowed.
     - medium
     - The Resets section now says that the ``clk_core`` copy is taken
       from the ``clk_grid`` synchronizer's output, and that the
       ``clk_core`` side leaves the reset at the fourth ``clk_core`` edge
       after the grid domain has.
     - ``test=grid_reset_in`` and ``test=grid_reset_out``.
   * - E8
     - The release notes and the integration notes had no release 1.4, and
       the integration notes' Grid port told the tiles nothing about a
       grid reset.
     - low
     - Both name each release that they offer, and the Grid port section
       says what the tiles give again.
     - None.
