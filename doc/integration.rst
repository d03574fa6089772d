Integration notes
=================

This chapter is for you if you place Masvingo-FFT in a node. It lists what
the block expects from the node and what it gives, beyond the port tables
in :doc:`interface`.

Views
-----

``make views`` builds the hand-off views of ``masvingo_fft`` under
``build/views/``:

==============  ================================================================
view            contents
==============  ================================================================
GDS             the merged layout, partitions included
LEF             the abstract: outline, pins, obstructions up to M7, power pins
Liberty         timing views at the slow, typical and fast corners, each
                written in a session of its own
netlist         the routed Verilog netlist of the top and of ``fft_engine``
SPEF            parasitics of each level at each corner
SDC             the constraints of both modes, ``func`` and ``shift``
rule report     the manufacturability rule report of both levels
==============  ================================================================

The timing views are written from constraints without a driving cell on
the clock ports, so that no driver delay is counted twice.

Placement
---------

The block is a 3:2 rectangle. The ``net_`` pins and ``clk_core`` are in the
middle of the north edge, next to the router. The ``grid_`` pins and
``clk_grid`` are on the west edge, toward the compute tiles. Routing inside
the block uses M1 to M7, and every fourth M7 track over the block is left
empty for node-level routing, as is every fourth M6 track over each
partition. M8 and M9 carry the block's power mesh, so connect the node's
supply to the block's M9 straps.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_grid`` at 800 MHz, asynchronous to
each other. The insertion delay from each clock pin to every sink inside the
block, SRAMs included, is at most 600 ps at the slow corner with derates,
so that you can balance it with the router and the tiles. Scan shift runs
both clocks at 100 MHz.

Network link
------------

``rst_core_n`` resets the link as well as the block. While it is low, the
router must clear its credit counts for this port and stop sending. After
release, the block grants 8 credits on each VC as 8 pulses and drops every
flit of a VC until a header flit arrives on it. The block's own credit
counters for the output start at 0, so the router must grant its credits
after the reset too.

A reset of one node in the middle of a transform clears its landing records
and its landed pencils, while its peers go on sending fragments of that
transform. Those fragments would later count as duplicates of the restarted
transform's own. Reset every node of the exchange together, or only while
the exchange is quiet.

The block's network inputs are registered at the port and its outputs come
from registers. Each has a budget of 400 ps outside the block, counted from
the mean clock arrival at the block's registers.

The link has four VCs, each with its own credit line. Data fragments use
VCs 0 to 2 by their pass tag, and configuration and status packets VC 3.
The router and the network must keep the four VCs apart end to end,
because a fragment two passes ahead can wait at the head of its VC for a
long time, and the exchange stays free of deadlock only while the other
three VCs flow past it.

Without contention, the credit for a flit returns at most 8 cycles after the
flit arrives, so an 8-entry buffer per VC in the router keeps the link
busy. :doc:`interface` lists the contention cases.

The block's output works the same way in the other direction. All packets
of one pass travel on one VC, so the router must grant the block 8 credits
per VC and return each within 8 cycles of the flit, or the block cannot
send a flit every cycle and the dimension time grows by about 200 cycles
for each cycle of delay.

Grid port
---------

The grid port is a plain valid/ready interface on ``clk_grid`` with 600 ps
outside the block on each side. ``grid_in_ready`` and ``grid_out_valid``
stay low until both resets have been released in both domains.

The tiles send one lap of 2,048 points for each transform. A lap after the
first is taken only after the previous transform's last pass has started,
so ``grid_in_ready`` can stay low for a whole pass if the tiles start the
next lap early.

Configuration
-------------

The block is configured only through configuration packets on the link.
Write ``NODE_ID``, the pass table, the grid map and ``GRID_TAG``, then set
``CTRL.RUN``. Any three consecutive passes of a loop in the pass table must
have different values of ``tag mod 3``, as the forward table 0, 1, 2 and the
inverse table 3, 4, 5 do, so that three passes in flight use three VCs.

Power
-----

The block has one supply pair, VDD and VSS. The specification's 3% static
IR drop is shared between the levels: 2% for the top's grid and 1% inside
each partition, with each SRAM counted at 4 mW. The node's grid above the
block's M9 straps is not part of that budget.

The top's drop is analysed with the supply fed from 12 um pads on a 25 um
grid, VDD and VSS alternating like a checkerboard, each pad landing on the
M9 straps of its own net beneath it. Your feed into the M9 straps must be at
least that dense, or the 2% no longer holds.
