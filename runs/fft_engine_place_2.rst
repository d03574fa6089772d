Engine placement, second netlist
================================

The engine was placed again from the updated synthesized netlist (2,574
flip-flops, 1,978 um2 of cells with every flop counted as its scan twin),
after the M6 tracks of both levels were moved from the kit's offset of
0.016 um to 0.020 um.

Cause of the track shift
------------------------

The top places the engine mirrored (MX and R180 for the south copies). A
mirrored copy lands on the top's tracks only where its own tracks, counted
from its far edge, meet the top's. For M4, which carries the engine's pins,
and M6, which carries its reserved tracks and supply pins, that needs the two
layers' track offsets to differ by a multiple of 8 nm, because the pitches
are 0.048 and 0.064 um. The kit's offsets (0.012 and 0.016 um) differ by 4
nm, so no position of a south copy puts both layers on track. With M6 at
0.020 um, the top's floorplan finds such a position for every copy:

=============  ======  ==================  ==============================
copy           orient  lower left (um)     tracks that land on the top's
=============  ======  ==================  ==============================
u_engine_nw    R0      1.104, 95.616       M4, M5, M6
u_engine_ne    MY      185.034, 95.616     M4, M5, M6
u_engine_sw    MX      1.104, 1.188        M4, M5, M6
u_engine_se    R180    185.034, 1.188      M4, M5, M6
=============  ======  ==================  ==============================

The M1 and M3 tracks of the east copies are off the top's grid. The top has
no shape on those layers over a partition, so that is allowed.

Results
-------

.. image:: fft_engine_place.png

==========================  ===================  ===================
figure                      first netlist        second netlist
==========================  ===================  ===================
die                         134.244 x 89.370 um  135.054 x 90.180 um
utilization (placed)        54.1%                54.0%
worst setup slack           +28.1 ps             +50.3 ps
TNS                         0                    0
SLVT share of cells         10.3%                8.4%
flip-flops on the chains    2 x 1,217            2 x 1,287
global route overflow       0                    0
tightest routing area       108%, P channel      114%, P channel mouth
==========================  ===================  ===================

The worst path is still inside the butterfly. The floorplan check passes
all 18 of its checks on this placement, and the rule report finds no
padding violation and no shape on a reserved track.

Not checked
-----------

Clocks are ideal, so hold, skew and insertion delay are not judged. The
static IR drop of the grid is not computed yet.
