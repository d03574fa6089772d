Top grid mended at the M7 strap ends
====================================

The top's whole run of :doc:`masvingo_fft_route_2` failed DRC on 26 markers
of V7.M7.EN.1. This run mends the power grid at the cause, checks both
levels for the same pattern, and draws the deck's windows five times at
each level.

Cause and fix
-------------

The M7 straps are one track wide (0.032 um), because a wider strap would
need more than one free track between the reserved ones. The grid
generator trims each strap at the far edge of its last M8 stripe, so the
end cut of the V7 array under that stripe lies 4 nm from the strap's end,
and a cut as wide as its strap needs 11 nm of M7 beyond it on the other
pair of sides. The top's grid script now runs every M7 strap to the core's
edge once the generator is done, so that the last V7 array sits well
inside the strap at both ends::

   pdn: 124 M7 straps run to the core's edge
   pdn: 4998 vias from the M7 straps to the partitions' M6 pins

The straps now also cross the partitions' lowest M6 pin rows, which adds 98
vias to the partitions' supply pins. A one-off query of the supply cuts of
both levels after the power grid stage (each cut from V4 up, with the lower
metal that encloses it, against 11 nm on two opposite sides) found:

=====================  ==================  ==================
level                  before              after
=====================  ==================  ==================
``fft_engine``         0 of 15,585 cuts    unchanged
``masvingo_fft``       162 of 349,554      0 of 349,652
=====================  ==================  ==================

The engine's M5 straps are 0.12 um wide and its M6 straps end at the
core's edge, beyond every V5 cut, so it has no such end. At the top, the
162 cuts were the end cuts at both ends of the M7 straps (the lower ends at
y = 4.88 um, the upper ones at y = 218.12 and 219.88 um). The query is not
a project check and was not kept; the deck below is what judges the layout.

DRC draws
---------

The deck runs on a sample of 10 um windows. Each level was run with the
default draw in its whole run and with seeds 2 to 5 (``signoff run ...
--only drc --seed N``, each with its own output folder), on the same
layout. Window centres were read from the clipped layout of each window.

================  =======  ===========  ===============  =====================
level             draw     windows      judged markers   stock markers
================  =======  ===========  ===============  =====================
``fft_engine``    default  36 of 126    0                13,568
``fft_engine``    seed 2   36 of 126    0                13,981
``fft_engine``    seed 3   36 of 126    0                14,301
``fft_engine``    seed 4   36 of 126    0                12,582
``fft_engine``    seed 5   36 of 126    0                12,647
``masvingo_fft``  default  157 of 782   0                75,322
``masvingo_fft``  seed 2   157 of 782   0                77,263
``masvingo_fft``  seed 3   157 of 782   0                75,485
``masvingo_fft``  seed 4   157 of 782   0                74,731
``masvingo_fft``  seed 5   157 of 782   0                75,856
================  =======  ===========  ===============  =====================

Together the five draws covered about 81 of the engine's 126 windows and
281 of the top's 782. The draws favour windows with logic, so most of the
top's lie in the north strip and the spine. Each top draw held 13 to 18
windows in the band within 8 um of the core's upper edge, where the
straps used to end, and up to two near the lower edge. Every marker left
lies in a rule that stock blocks break too (for example V4.M5.AUX.2,
M1.S.2 and LIG.S.4-5), which the deck counts and does not judge. About
500 of the top's 782 windows and 45 of the engine's 126 were never drawn,
so the die is not shown clean everywhere, only in every window drawn.

Clock window at the boundary
----------------------------

The flow's clock report printed MISS for the top's boundary registers,
which arrive up to 24 ps ahead of the partitions' mean, against a window of
-20 to +20 ps that the flow had set without a derivation. The window is now
derived in the plan (Clock tree, Boundary window) from the engine's port
budgets, the clock-to-output at FF and the derates: -34 to 0 ps, set by the
hold budgets of the two directions. The layout and the tree were not
changed for it, so the timing is the same before and after:

=======================================  =================  =================
figure                                   before             after
=======================================  =================  =================
boundary registers from the mean, SS     -23.8 to -5.6 ps   -23.8 to -5.6 ps
window                                   -20 to +20 ps      -34 to 0 ps
report                                   MISS, 739 outside  PASS
flat setup, SS, and hold, FF             +50.0, +5.9 ps     +61.4, +5.9 ps
=======================================  =================  =================

The flat timing figures before come from the layout of
:doc:`masvingo_fft_route_2`, those after from the layout with the mended
grid, in :doc:`signoff_1`. The setup gain comes from the new layout, not
from the window, which changes no path. In both, the worst flat hold path
is a scan input inside an engine, not a path across the boundary.

Not checked
-----------

The window centres are estimates from the clipped layout of each window,
good to a few um, so the counts of distinct windows are approximate. The
derived window rests on the engine's port budgets and on clock-to-output
figures of the kit's flip-flops; the late limit of 0 ps leaves the top's
capture registers' own hold time to the top, as the plan states.
