Engine placement, first netlist
===============================

The first synthesized engine netlist (11,537 cells, 2,434 flip-flops, six
banks) was taken through floorplan, power grid and placement, with the
engine's constraints and the manufacturability script's padding and
reserved tracks.

Floorplan
---------

The outline follows from the netlist: 1,900 um2 of cells with every flop
counted as its scan twin, plus 4,213 um2 of banks, at 53% gives a die of
134.244 x 89.370 um (1.502:1). The bank pairs stand on the north edge from
west to east in the order P, W, L, with 9.1 um register channels between
the banks of a pair. All 237 pins are on the east edge below the banks, and
``clk_core`` is at the middle of that edge.

.. image:: fft_engine_place_1.png

Results
-------

The worst path is inside the butterfly, from the difference register
through the multiplier's adder tree to the write register::

   Startpoint: u_butterfly.d_im[19]$_DFF_P_
   Endpoint: u_butterfly.im_wr_high[22]$_DFF_P_
                                 905.22   data arrival time
                                  24.58   slack (MET)

Bank reads have about 670 ps to spare, bank writes about 670 ps, the
inputs 170 ps and the outputs 208 ps. The first port buffers were SLVT
``BUFx3``, which spent SLVT cells on paths with hundreds of picoseconds of
slack, so the ports now get RVT ``BUFx4``.

==========================  ==================  =================
figure                      SLVT port buffers   RVT port buffers
==========================  ==================  =================
worst setup slack           +24.6 ps            +28.1 ps
TNS                         0                   0
SLVT share of cells         8.5%                10.3%
utilization                 54.1%               54.1%
global route overflow       0                   0
scan chains                 2 x 1,217 flops     2 x 1,217 flops
``scan_en`` direct loads    3                   2
==========================  ==================  =================

The SLVT share moved with the repairs that the placer chose and stays far
under the limit of 32%. The tightest routing area is at the north end of
the P pair's channel, at 108% of what detailed routing can fill over 0.3%
of the die.

Not checked
-----------

Clocks are ideal, so hold and skew are not judged. The butterfly's
multiply stage uses 905 ps of the 970 ps that the uncertainty leaves, and
it will lose some of its 28 ps to the clock tree and to routed wires. If it
fails later, the RTL should split the multiplier's final addition from the
rounding.
