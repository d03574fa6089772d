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
     - L keeps its role and only stage 0 reads it. A slot of L takes the
       next pass's fragments once stage 0 has read it. A pencil starts when
       it has landed in all four engines. The maps order slots by
       production.
     - ``test=workload`` (causal network model, ``FIGURE
       dimension_cycles``), ``test=transform``, and the engine assertion
       that no landing write reaches a slot between its pencil's start and
       its release.
   * - R2
     - A next-pass fragment from a node that runs ahead fills the only
       receive FIFO and stops all credits, so a slow node's fragments never
       arrive.
     - high
     - Two VCs chosen by the pass tag's lowest bit, each with its own FIFO
       and credits. A waiting fragment blocks only its own VC. The ordering
       rules are model-checked.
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
     - L is read by stage 0, W holds stages 0, 2 and 4, P holds stages 1 and
       3.
     - The engine assertion of at most one access per bank per cycle.
