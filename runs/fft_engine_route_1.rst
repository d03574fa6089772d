Engine clock tree and routing, first sign-off
============================================

The placed engine was taken through the clock tree, routing and finishing to
a GDS for the first time, and the whole sign-off was run on it. Every
layout, deck and setup check passed. The clock slew limit at the typical
corner and hold at the scan inputs failed, and both were mended in the flow.

The tree was built with LVT buffers on estimated M5 wires, with the SRAM
clock pins off the net. Each SRAM clock pin was then joined to the nearest
register leaf net of the ungated tree. Repair ran after the tree at the slow
and the fast corner with 5 ps of hold margin, and again on the global
routes. Detailed routing ended with no violation.

Clock slew at the SRAM leaves
-----------------------------

Sign-off reported::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 77.289 ps (at most 60), u_banks.bank_addr[15]$_DFFE_PP_/CLK; 24 of 2574 pins over

The 24 pins sat on the four leaves that also took an SRAM clock pin. The
SRAM's clock pin is 25 fF, about twice the rest of such a leaf's load, so
those leaves had slow edges and were also the latest sinks of the tree
(245 ps against a mean of 206 ps).

Each SRAM clock pin now gets a buffer of its own, of the same cell as the
nearest leaf buffer and fed from that leaf's parent net. The SRAM still
arrives with the registers around it, one leaf level down the register
tree, and the leaves keep their own loads.

Hold at the scan inputs
-----------------------

Sign-off reported::

   fail hold/func/SS: -0.006452 ns (at least 0), scan_in[0] to u_butterfly.im_wr[0][18]$_DFF_P_/SI
   fail hold/func/FF: -0.008752 ns (at least 0), scan_in[0] to u_butterfly.im_wr[0][18]$_DFF_P_/SI; 2 of 5589 endpoints miss

The flow's own timing of the same path at the slow corner gave +11.4 ps.
Both count the input delay from the register that is nearest the mean clock
arrival. Sign-off works out that mean one corner at a time and took a
register whose early arrival is 165 ps, while the router's session, with
both corners loaded, took one at 179 ps. Every input port path is therefore
about 8 to 18 ps worse at sign-off, and the data inputs had under 2 ps to
spare at the fast corner.

After repair on the global routes, the route stage now buffers every input
port path that has less than 20 ps of hold slack at either corner, in up
to three rounds. This took 149 buffers, one for each data, control and scan
input.

Other items
-----------

Four constant registers of the butterfly had undriven D pins, which failed
structure, equiv and constrained. Synthesis now gives each constant port
its own tie cell, and the next netlist passed all three. The bench items,
power and IR drop could not run, because the engine's design description
names no bench.

Results
-------

=============================  ==================  ==================
figure                         first layout        mended layout
=============================  ==================  ==================
setup slack (sign-off)         +47.8 ps            +49.7 ps
hold slack (sign-off)          -8.8 ps             +6.1 ps
clock slew at TT, worst        77.3 ps             under 60 ps
skew, all sinks (flow, SS)     42.9 ps             30.0 ps
latest sink (flow, SS)         245.0 ps            212.2 ps
router violations              0                   0
=============================  ==================  ==================

The mended layout comes from the next netlist, with the tie cells. The skew
and insertion delay are the project's own clock report at the slow corner
with the derates, every sink including the SRAM clock pins.
The mended layout is recorded in :doc:`fft_engine_route_2`.
