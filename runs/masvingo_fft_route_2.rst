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
cost nothing measurable. These runs were made by hand with the commands of
``make flat-timing``, while the top's sign-off was still in DRC, on the
sign-off's netlists and parasitics of this layout (its ``final.def`` is
byte for byte the routed DEF).

Supply feed points
------------------

The larger die needs more bump pads. ``flow/bumps_masvingo_fft.py`` now
places 52 pads of each net (180 points) on the 25 um grid, against 48 (168)
for the earlier die, and the top's sign-off configuration holds the new
points. The whole run below had started with the earlier points, which
leave the die's new eastern and northern edge without a pad.

Sign-off
--------

The whole run was started with ``--record`` on this layout, after the
engine's whole run had passed. It had not finished when this record was
written: DRC ran over 157 windows, 15 at a time at about three minutes
each, and the drop, clock, constraint and level checks were still waiting.
What had finished::

   OPEN  size         1 of 2 items passed
           fail cells: 49886 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed

Lock, structure, placement, grid, macros, crossings, coverage, parasitics,
corners and rtl passed as well. The size item stands in
``signoff/pending``: the top's own logic has 49,886 cells against the plan's
30,000 and half again, because the exchange change added about 14,000
cells after the plan's estimate.

=================================  ==============================  ==============
figure                             value                           target
=================================  ==============================  ==============
setup slack, SS                    +56.3 ps                        at least 0
hold slack, FF (SS)                +8.8 ps (+28.7)                 at least 0
worst slew, SS                     110 ps                          at most 320 ps
router violations                  0                               0
flat setup and hold, worst         +50.0 ps, +5.9 ps               at least 0
flat clk_core latency, SS          263 to 344 ps                   at most 600 ps
SLVT share, top's own and whole    4.0%, 7.2%                      at most 32%
=================================  ==============================  ==============

Not checked
-----------

DRC, static drop with the new feed points, the clock, constraint and
exception checks, levels and the record of the top's figures did not
finish in this run, so ``runs/signoff.csv`` still holds the top's earlier
figures and the hand-off views were not rebuilt. Every timing figure that
touches a staging bank rests on the SRAM's typical-only view, and the top
is timed by the engine's Liberty views, so they are estimates.
