Top placement, first netlist
============================

The top was taken through floorplan, power grid and placement with the
engine's abstract and slow-corner timing view from its placement, the top's
constraints, and a netlist synthesized from the committed RTL with the
engine as a black box (33,496 cells, 8,862 flip-flops). That netlist came
from a separate synthesis run, not from the project's make target, so the
figures are those of the RTL as it stood and will move with the real one.

Floorplan
---------

The die height follows from the partitions, the channel and the strip, and
the strip's height from the 264 grid pins on its west edge at 0.096 um each.
3:2 then gives the width and the spine takes what is left.

==================  =======================
item                size
==================  =======================
die                 321.192 x 214.110 um
engine              135.054 x 90.180 um
strip               27.27 um high
spine               48.92 um wide
channel             4.32 um (soft-blocked)
top's own area      8,398 um2, 44% of the area outside the engines
==================  =======================

The four staging banks are stacked in the middle of the spine with their
pins facing west, so both halves of the spine hold logic next to the
engines' pins. The units were seeded at random in their guide boxes (the
strip around the spine for ``net_rx``, ``net_tx`` and ``cfg``, the strip's
west end for ``grid_if``, the spine for ``rx_steer``, ``out_path`` and
``pass_ctl``) before timing-driven placement, which was then free to move
them.

.. image:: masvingo_fft_place.png

Results
-------

==========================  =========================
figure                      value
==========================  =========================
worst setup slack           +18.9 ps (clk_core)
clk_grid worst slack        +83.9 ps (grid output)
TNS                         0
SLVT share of cells         1.7%
global route overflow       0 (tightest 114%, spine)
rule report                 0 violations
floorplan check             15 of 16 passed
==========================  =========================

The worst path runs from the grid map register in ``cfg`` through 25 levels
of header arithmetic into ``grid_if``::

   Startpoint: u_cfg.grid_kmask[0]$_SDFFE_PP0P_
   Endpoint: u_grid_if.header_low[8]$_SDFFE_PP0P_
                                918.85   data arrival time
                                 18.85   slack (MET)

Almost all of it is logic, not wire. The RTL should register the header
arithmetic once more, since the grid map is static during a transform.

The floorplan check misses the chains, because it follows a chain through
at most three buffers, and repair put four buffers on the long hop from the
last top flop of chain 0 to ``u_engine_nw``::

   check_floorplan: MISS scan chains            scan_in[0] breaks at net _06900_

The chain is connected in the netlist. The check should follow buffer
chains of any length.

Not checked
-----------

The engine's timing view is from its placement, with ideal clocks, so the
boundary paths are estimates. Hold, the clock tree and the static IR drop of
the top's grid are not judged yet.
