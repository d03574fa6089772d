Engine power grid: M6 straps between reserved tracks
====================================================

The engine's grid has M1 and M2 rails, M5 straps and M6 straps with the M6
supply pins. Every fourth M6 track is reserved for the node, and the
reserved tracks are 0.256 um apart.

Cause
-----

The specification allows M6 straps up to 0.16 um wide between the reserved
tracks. The kit's M6 spacing table asks 0.072 um next to any shape wider
than 0.033 um, because the wider of two shapes sets the spacing. A 0.16 um
strap then needs 0.16 + 2 x 0.072 = 0.304 um, and the gap between two
reserved wires is 0.224 um. The manufacturability script finds the same::

   mfg_rules: widest M6 shape between reserved tracks 0.160 um at the minimum spacing of 0.032 um
   mfg_rules: widest M6 shape between reserved tracks 0.032 um under the width-dependent spacing table

Only minimum-width (0.032 um) M6 straps fit, on the three free tracks of a
gap. The grid generator built no via from a 0.12 um M5 strap onto a 0.032
um M6 strap, with its own via rule or with the fixed via ``VIA56``, and then
removed the M6 straps as floating::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (1.3200, 1.3920) - (1.4400, 1.4240) on VSS
   [WARNING PDN-0200] Removing floating shape: VSS (1.0800, 1.3920) - (127.0620, 1.4240) on M6
   [ERROR PSM-0025] VDD does not contain any terminals

Fix
---

The power grid script draws the M6 straps itself: VDD on the three free
tracks of one gap and VSS on those of the next, repeated every 5.376 um
(21 reserved pitches), each strap also a supply pin. It places one
``VIA56`` at every crossing with an M5 strap of the same net. Neighbouring
tracks are 0.064 um apart, which leaves 0.032 um between cuts against the
0.034 um cut spacing, so the cuts of the middle track are shifted 0.03 um
east and the others 0.03 um west within the M5 strap.

=============================  ===============================  ==================================
figure                         generated straps                 drawn straps
=============================  ===============================  ==================================
M6 straps and pins             0 (removed as floating)          102
M5 to M6 vias                  0                                2,352
supply connectivity            no terminals on VDD              all shapes connected, both nets
M6 shapes on reserved tracks   none                             none
=============================  ===============================  ==================================

Open points
-----------

The M6 straps carry three 0.032 um wires per net where the plan had one
0.16 um strap, so their resistance is about 1.7 times higher. The static
drop inside the engine is not yet computed. The straps stand exactly 0.032
um from the reserved wires. The rule report first counted that as a
violation and, once its comparison was corrected, passes with none. The
global router showed no capacity loss on M6 from the reserved-track
obstructions, so its M6 figures are optimistic until an adjustment is set
for routing.
