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
     - ``test=workload`` (finite network buffers, a spreading map at every
       second boundary), the message model's transposing scenario and its
       fixed-pair variant, which must deadlock.
   * - R12
     - Passes ``p`` and ``p + 2`` share a VC. A node whose groups exclude
       node A sends A fragments of the pass two ahead while A still waits
       for a late node's fragments of pass ``p``. They block the shared VC,
       the late fragments queue behind them, and A never starts. Packets of
       configuration wait behind them too.
     - high
     - Three data VCs by ``tag mod 3`` and one VC for configuration and
       status. A later grid lap waits until a ``LAST`` pass has started.
     - ``test=run_ahead``, the message model's run-ahead scenario and its
       two-VC variant, which must deadlock.
   * - R13
     - When the next pass's first pencil has not landed, holding the
       engines also stops the current pass's last pencil, whose results
       the peers need for that first pencil.
     - high
     - The specification already skipped the stream's turn while a pencil
       is in flight, and held only idle engines. An assertion now checks
       it.
     - ``pass_ctl`` assertion; ``test=workload`` and
       ``test=backpressure`` with spreading maps.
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

