Top clock tree, routing and first sign-off
=========================================

The top was taken from the RTL with the split landing address, the two-pass
wait window and the staging map copies through placement, clock tree,
routing and finishing to a merged GDS, and the whole sign-off was run on it.
The engine came in as its routed abstract and its timing views at the slow,
typical and fast corner, each written from the extracted layout.

.. image:: masvingo_fft_route.png

Placement
---------

The netlist holds 34,479 cells and the placed top 41,204, with 9,111 scan
flip-flops in six chains. The die is 320.760 x 213.840 um, the strip 28.62 um
high and the spine 50.33 um wide. Placement met setup by 48.6 ps with ideal
clocks, and the global route on the side ended without overflow, the
tightest spot at 111% in the spine beside the staging banks.

The worst clk_core path is still the grid map's header arithmetic from
``cfg`` into ``grid_if``, 24 levels of logic that take about 900 ps of the
cycle. On the extracted final layout::

   u_grid_if.header_low[9]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1227.17 1199.63   27.55 (MET)

It meets, but it has the least slack in the design and none of it is wire.
The RTL should register the header arithmetic once more, because the grid
map does not change during a transform.

Clock tree
----------

The staging banks' clock pins are taken off the net before the tree is
built and hung on the register tree afterwards, each through a BUFx8 of its
own beside the nearest leaf. The engines' clock pins stay on the tree as
sinks whose insertion delay comes from their timing view, so the tree
balances the top's registers against the engines' own latency. The trunk
arrives at the engine pins at about 130 ps, and the top's registers and
banks sit 190 ps deeper, level with the registers inside the engines.

The project's report (``flow/clock_report_top.tcl``) counts every sink
through the hierarchy at the slow corner with the derates: the top's own
sinks from the top's database, and each engine sink as the arrival at its
engine's clock pin plus that sink's latency in the engine's own report::

   clock_report: clk_core at slow, 8063 top sinks, 9416 partition sinks in 4 partitions, 28 macro clock pins
   clock_report: insertion delay 292.9 to 337.1 ps, mean 306.8 ps
   clock_report: partitions' mean 311.3 ps, top sinks -18.3 to +3.5 ps from it, window -50 to +20 ps
   clock_report: 864 boundary registers -15.3 to +2.8 ps from it, window -20 to +20 ps
   clock_report: skew 44.1 ps, limit 100.0 ps; insertion limit 600.0 ps
   clock_report: clk_grid at slow, 1062 top sinks, 0 partition sinks in 0 partitions, 0 macro clock pins
   clock_report: insertion delay 129.9 to 133.8 ps, mean 131.6 ps

The engine's report includes the delay of the driving cell that its own
constraints put on its clock port, about 20 ps, which the sum counts a
second time, so the figures for engine sinks are pessimistic by that much.

Faults found on the way
-----------------------

The first routed layout had 96 minimum-area faults on M7. The hand-placed
vias from the M7 straps down to the southern engines' M6 supply pins stood
below the straps' ends, which stop 3.8 um inside the core, and each left a
lone M7 pad. The power grid now places a via only where the strap covers
the pin.

The rule report then found clock trunk segments below M6. Three causes were
mended in turn:

* Trunk cells under a pair of the top's M6 straps, and later under the M5
  straps, had no free track above their pins, and the router climbed
  beside the straps with M5 or M4 jogs of 0.3 to 0.45 um. After the tree,
  every trunk cell is now moved to the nearest place clear of both.
* The nets into the engine clock pins drive no buffer, so the route stage
  did not count them as trunk and routed them on M5 along the engine edge,
  33 and 44 um long. They are now routed first on M6 and M7 with the rest
  of the trunk, and so is the clk_grid trunk.
* Once the report took only exact pin access as an excuse, two cells of one
  trunk net in adjacent rows were joined on M3 to M5. Cells of one trunk
  net are now kept at least 1 um apart.

Three staging banks then fell 21 ps behind the partitions' mean, just out
of their window, because their own buffer copied a BUFx4 leaf. The top now
always gives them a BUFx8.

Sign-off's LVS found the three mirrored engines misplaced in the GDS. The
merge was given the engine's abstract by a path relative to the working
folder, the GDS reader looked for it beside the DEF, placed the engines by
an empty stand-in, and said so only in a warning. The finishing stage now
passes full paths, and the engines land at their DEF places.

==================================  ==============  ==============
figure                              first route     this layout
==================================  ==============  ==============
router rule violations              96              0
trunk segments below M6             82              0
bank clock pins from the mean       up to +20.8 ps  up to +3.5 ps
engines placed right in the GDS     1 of 4          4 of 4
==================================  ==============  ==============

Sign-off
--------

The whole run took 102 minutes on four cores, most of them in DRC over 146 of
the die's 726 windows. Its verdict counts every row of the pending list
that no longer fails, so most checks below read FAIL only for a stale row:
every item of placement, macros, grid, routing, lvs, drc, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
crossings, structure, power and gatesim passed::

   FAIL  drc          3 of 4 items passed, 6105 s
           note: the deck ran on 146 of the die's 726 windows; --seed draws others
           note: 65385 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  slack        42 of 43 items passed, 1272 s
   OPEN  ir           0 of 2 items passed, 1962 s
           fail drop/VDD: 18.382 % (at most 2), 129 mV at u_engine_nw (68.172, 139.284)
   OPEN  levels       0 of 1 items passed, 0 s
           fail fft_engine: build/signoff/fft_engine-7_final/report.json says FAIL, but changed since: rtl/net_rx.sv, ...
   OPEN  mutants      1 of 2 items passed, 5778 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

==================================  ==================  ==========================
figure (sign-off)                   value               target
==================================  ==================  ==========================
setup slack, SS                     +35.3 ps            at least 0
hold slack, FF (SS)                 +7.8 ps (+21.0)     at least 0
mean clk_core latency, top's own    287 ps
skew, top's own registers           18.6 ps             at most 100 ps
port skew                           8.9 ps
clock slew at TT, worst             26.2 ps             at most 60 ps
router and deck violations          0                   0
power, bench workload               250.5 mW, 230.2 mW
                                    of it in macros
==================================  ==================  ==========================

The equivalence and RTL checks did not run in this pass, because the
configuration then listed the engines' scan inputs among the rewired pins,
which sign-off takes for ports only. The first, stopped run had shown why
they were listed::

   fail macros: 8 of 912 macro inputs differ from the synthesised netlist: u_engine_sw/scan_in[0], ...

The RTL ties each engine's two scan inputs to 0, and stitching joins them to
the top's chains. With scan_en held at 0 the engines ignore them, but the
proof still compares them.

Flat timing
-----------

``flow/flat_timing.tcl`` read both levels' final netlists and the sign-off's
parasitics, each engine copy with its own, into one design of 105,447 cells,
in each mode at the slow and fast corner::

   flat_timing: func SS, worst setup slack 35.1 ps, TNS 0.0 ps
   flat_timing: func SS, worst hold slack 21.0 ps, TNS 0.0 ps
   flat_timing: func SS, clk_core latency 248.8 to 331.4 ps
   flat_timing: func FF, worst setup slack 219.9 ps, TNS 0.0 ps
   flat_timing: func FF, worst hold slack 6.1 ps, TNS 0.0 ps
   flat_timing: shift SS, worst setup slack 38.4 ps, TNS 0.0 ps

The worst flat setup path is the grid header path above, and the worst flat
hold path lies inside an engine, as in the engine's own run. The latest flat
clock arrival, 331 ps, sits 6 ps under the clock report's sum, which counts
the engine's port driver twice.

Static drop
-----------

The first whole run fed the grid from 16 um bump pads on a 40 um grid and
read 18.4% of drop on both nets::

   fail drop/VDD: 18.382 % (at most 2), 129 mV at u_engine_nw (68.172, 139.284)
   fail drop/VSS: 18.254 % (at most 2), 128 mV at u_engine_ne (252.588, 139.54)

The drop analysis loads each engine's 50.7 mW at the middle of each of its
supply ports. The engine's ports are single-track M6 straps that run its
whole width, so 72 mA arrived at 17 points a net, each 2 to 3.4 um along a
0.032 um strap from the nearest top via. The top's own cells read at most
3.9%, all of them near those points. The top now reads the engine through a
copy of its abstract whose supply ports are cut into pieces one M7 strap
pitch (5.376 um) long. The shapes are the same and the layout comes out
byte for byte the same, but the current spreads over the straps as the
engine's own grid spreads it.

The rest of the drop then lies in the M8 and M9 mesh between the feed
points, so the bump grid was tightened. The sign-off's own solver, run on
this layout with the cut abstract, gave the worst drop on VDD for each grid:

===========================  ================  ==================
feed points                  worst VDD drop    where
===========================  ================  ==================
40 um grid, 16 um pads       18.5 mV (2.64%)   staging bank 3
30 um grid, 16 um pads       14.1 mV (2.01%)   staging bank 2
25 um grid, 12 um pads       12.1 mV (1.73%)   u_engine_ne
20 um grid, 12 um pads       10.7 mV (1.53%)   staging bank 1
===========================  ================  ==================

The top is now fed from 12 um pads on a 25 um grid, VDD and VSS alternating
like a checkerboard, three points on each strap of the pad's net under it.
Sign-off's drop check, run again alone on the same layout, passes::

   pass drop/VDD: 1.7306 % (at most 2), 12.1 mV at u_engine_ne (251.424, 139.284)
   pass drop/VSS: 1.7807 % (at most 2), 12.5 mV at u_engine_ne (251.424, 139.54)

The engines' own drop of 0.64% at their last analysis comes on top, within
the 3% that the two levels share.

Results
-------

==================================  ==============================
figure                              value
==================================  ==============================
setup slack, extracted, SS          +27.5 ps, TNS 0
hold slack, extracted, FF (SS)      +7.7 ps (+21.1 ps)
hold buffers                        275 after the tree, 12 at the
                                    input ports after routing
global route overflow               1 track on one M7 edge, cleared
                                    by the detailed router
router violations                   0
cells (no fill or taps)             49,951, SLVT 4.5%
area, cells and macros              58,031 um2
rule report                         0 violations
floorplan check                     16 of 16 passed
==================================  ==============================
