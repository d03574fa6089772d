Top re-closed on the final RTL
==============================

The top was rebuilt from synthesis to the merged GDS on the final RTL, with
the rotating landing pairs, four VCs (``net_in_vc[1:0]``,
``net_in_credit[3:0]``, ``net_out_vc[1:0]``, ``net_out_credit[3:0]``) and
the staging read order, around the engine of :doc:`fft_engine_route_3`.
The exchange grew the top's own netlist to 49,952 cells, of which 12,422
are scan flip-flops in six chains, against 34,031 before. The floorplan
sizes itself from the cell area, so the die grew from 320.760 x 213.840 um
to 333.720 x 222.480 um, with a 37.26 um strip, a 63.72 um spine and the
same 4.32 um channel.

.. image:: masvingo_fft_route.png

Port buffers
------------

The first whole sign-off of this layout failed electrical on one port::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: grid_in_valid

The placement stage buffers every port before global placement, and
timing-driven global placement takes out inner buffers. It took out the
buffer of ``grid_in_valid``, which then drove two AND gates directly, and
those of every scan input at both levels, which only the hold repair at
routing had buffered again. The placement stage now buffers every
switching port that has lost its buffer, beside its pin, once the chains
are stitched, and both the placement and the finishing stage fail on a
port without one (``flow/ports.tcl``). Ports that the constraints hold
constant, such as ``scan_en``, are left out, as sign-off leaves them out.
The check, run on the earlier placed and final databases, names
``grid_in_valid`` and the scan inputs, and nothing on the new ones::

   place: 7 ports buffered again: grid_in_valid {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]}
   final: 0 ports without a buffer

The engine was rebuilt with the same change, which buffers its two scan
inputs at placement, and its sign-off was run again before the top's.

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
ports without a buffer, final          1                   0
setup slack after placement            -48.0 ps            +11.3 ps
setup slack, final, flow's extraction  +70.6 ps            +43.1 ps
hold slack, final, flow's extraction   +7.8 ps             +8.9 ps
=====================================  ==================  ==================

The slack figures moved with the rebuild of both levels, as placement
does with any change of its netlist or of the engine's views. No run
separates the share of the seven buffers.

Clock tree
----------

The flow's report through the hierarchy, on the extracted layout at SS::

   clock_report: clk_core at slow, 11374 top sinks, 8888 partition sinks in 4 partitions, 28 macro clock pins
   clock_report: insertion delay 296.4 to 345.3 ps, mean 311.7 ps
   clock_report: partitions' mean 322.1 ps, top sinks -25.7 to -0.8 ps from it, window -50 to +20 ps
   clock_report: 3010 boundary registers -24.0 to -5.4 ps from it, window -20 to +20 ps
   clock_report: MISS 817 boundary registers outside the window
   clock_report: skew 48.9 ps, limit 100.0 ps; insertion limit 600.0 ps
   clock_report: clk_grid at slow, 1062 top sinks, insertion delay 116.8 to 119.8 ps, skew 3.0 ps

Insertion delay and skew meet the specification's 600 ps and 100 ps. The
boundary registers, which talk to engine pins, arrive up to 24 ps ahead of
the engines' mean, outside the flow's own window of 20 ps, which is
tighter than the plan asks. The earlier top came to -19.6 ps. Flat timing
across the levels judges whether the early arrival costs anything (see
below).

Flat timing
-----------

``flow/flat_timing.tcl`` read both levels' netlists and the sign-off's
parasitics, each engine copy with its own, into one design of 126,063
cells::

   flat_timing: func SS, worst setup slack 50.0 ps, TNS 0.0 ps
   flat_timing: func SS, worst hold slack 17.5 ps, TNS 0.0 ps
   flat_timing: func SS, clk_core latency 263.3 to 344.4 ps
   flat_timing: func FF, worst hold slack 5.9 ps, TNS 0.0 ps
   flat_timing: shift SS, worst setup slack 51.0 ps, TNS 0.0 ps
   flat_timing: shift FF, worst hold slack 5.9 ps, TNS 0.0 ps

Every mode and corner passes. The worst setup path is still the grid map's
header arithmetic from ``cfg`` into ``grid_if``, and the worst hold paths
are scan inputs inside the engines, as in the engine's own run. No path
across the boundary is among the worst, so the early boundary registers
cost nothing measurable. ``make views flat-timing`` ran after the whole
sign-off, and the rule reports of both levels find no trunk segment below
the trunk layers, no padding violation and no shape on or beside a reserved
track.

Supply feed points
------------------

The larger die needs more bump pads. ``flow/bumps_masvingo_fft.py`` now
places 52 pads of each net (180 points) on the 25 um grid, against 48 (168)
for the earlier die, and the top's sign-off configuration holds the new
points. The whole run below had started with the earlier points, which
leave the die's new eastern and northern edge without a pad.

Sign-off
--------

The whole run was made with ``--record`` on this layout, after the engine's
whole run had passed, and took 51 minutes, 26 of them in DRC over 157
windows. It passed 27 checks, levels among them, and failed DRC::

   FAIL  drc          3 of 4 items passed, 3072 s
           fail rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
           at (114.32, 219.86) in masvingo_fft, (108.94, 219.86) in masvingo_fft, ... and 23 more; stock blocks have none
           note: the deck ran on 157 of the die's 782 windows; --seed draws others
   OPEN  size         1 of 2 items passed
           fail cells: 49886 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  levels       1 of 1 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL masvingo_fft (not signed off): 27 passed; failed: drc; open: size;
     not applicable: frozen, antenna, rebuilt, faults, record

Every marker sits on the top row of a V7 array where an M8 mesh stripe
crosses a single-track M7 strap. The grid trims each M7 strap at the far
edge of its last M8 stripe (the strap at x = 114.32 um runs from y = 2.28
to 219.88 um), and the array of 21 cuts at a 78 nm pitch fills the 1.6 um
stripe to within 4 nm of that edge. The strap is one cut wide, so neither
pair of sides has the 11 nm that the rule asks. The lower end of each
strap stops at the edge of its lowest M8 stripe in the same way, and only
157 windows were drawn, so more markers are likely. A via
array a few cuts shorter than the stripe, or M7 straps run to the core's
edge, would mend it. Neither was tried, because it takes a new grid, a new
layout and another whole run, and the item stands in ``signoff/pending``.

The size item stands there too: the top's own logic has 49,886 cells
against the plan's 30,000 and half again, because the exchange change
added about 14,000 cells after the plan's estimate.

=================================  ==============================  ==============
figure                             value                           target
=================================  ==============================  ==============
setup slack, SS                    +56.3 ps                        at least 0
hold slack, FF (SS)                +8.8 ps (+28.7)                 at least 0
clock latency (top's mean), skew   288 ps, 20.5 ps                 600, 100 ps
port skew                          12.1 ps
clock slew, TT                     25.6 ps                         at most 60 ps
worst slew, SS                     110 ps                          at most 320 ps
router violations, deck markers    0, 26                           0
IR drop, VDD and VSS               1.70%, 1.64% (11.9 mV)          at most 2%
power, workload                    257.5 mW (229.9 in macros)
flat setup and hold, worst         +50.0 ps, +5.9 ps               at least 0
flat clk_core latency, SS          263 to 344 ps                   at most 600 ps
SLVT share, top's own and whole    4.0%, 7.2%                      at most 32%
utilization                        83.6%
wire length                        539,074 um
=================================  ==============================  ==============

Not checked
-----------

The drop was judged with the earlier 168 feed points, since the run had
read its configuration before the new points were written, so the figure
above is pessimistic. The deck ran on 157 of the die's 782 windows. Every
timing figure that touches a staging bank rests on the SRAM's typical-only
view, and the top is timed by the engine's Liberty views, so they are
estimates.
