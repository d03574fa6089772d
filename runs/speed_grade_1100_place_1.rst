Speed grade 1100, first placement of both levels
================================================

Both levels of the speed grade were taken through floorplan, power grid and
placement at 909 ps, at e9b6bf8, on the released outlines and pins that the
floorplan keeps (see :doc:`speed_grade_1100_synthesis`), with scan
flip-flops, the clock gates, the 5% OCV derates and the uncertainties in::

   make GRADE=1100 place-engine          # 8 threads
   make GRADE=1100 place-top             # after the engine's views

The top needs the engine's timing views, so the engine went on through the
clock tree, routing and the final stage first. The top was then taken on in
the same way. Those later stages decided nothing here and are given as
information for the grade's closure, which is the next step. All figures
below are the flow's own at the slow corner, not sign-off's.

Placement
---------

===============================  ==================  ==================  ==================  ==================
figure                           engine, 1,000 ps    engine, 909 ps      top, 1,000 ps       top, 909 ps
===============================  ==================  ==================  ==================  ==================
worst setup slack                +32.7 ps            +34.1 ps            +11.3 ps            -2.8 ps
TNS                              0                   0                   0                   -2.8 ps
SLVT share of cells              5.7%                8.9%                1.7%                3.2%
cell area (um2)                  6,223               6,249               60,104              60,063
global route overflow            3                   1                   1                   1
===============================  ==================  ==================  ==================  ==================

The 1,000 ps columns are release 1.1's placement, rebuilt at e9b6bf8. The
top's area includes the four engines as blocks.

Both levels are within the specification's 5% of the period (about 45 ps)
at the first placement, so no change to the flow or the settings was made
and no further attempt was needed. These are the worst paths that the plan
named, read from the placed databases with placement parasitics:

=========================================  ========  =============================================
path                                       slack     reading
=========================================  ========  =============================================
engine: ``u_butterfly.d_im[27]`` to        +34.1 ps  the difference register through the
``imag_sum_q[40]``                                   multiplier's adder tree, 13 cells, mostly
                                                     ``FAx1``
top: ``u_engine_sw/scan_out[1]`` to        -2.8 ps   the SW engine's chain end to the north
``scan_out[2]``                                      edge through three buffers
top: ``u_out_fifo.entries[4][96]`` to      +16.1 ps  the read multiplexer (``OA332x1``,
``grid_out_data[96]``                                ``NAND2x1``) and the port buffer, 293 ps
                                                     against the 309 ps that the 909 ps bound
                                                     leaves after the 600 ps output delay
top: ``u_cfg.grid_kmask[9]`` to            +22.8 ps  the header arithmetic through
``u_grid_if.header_low[7]``                          ``map_addr``, 20 cells
top: ``u_rx_steer.entry_data[0][0][29]``   +18.6 ps  the landing buffer's write data
=========================================  ========  =============================================

The one failing path at the top is a scan chain's tail. In the functional
mode the engine's ``scan_out`` pins are budgeted like its other outputs, 440
ps outside, and the top's ``scan_out`` ports like the network port, 400 ps
outside, so the two budgets together leave the top only 10 ps for the wire
from the SW engine's east edge to the north edge. With ideal clocks the
engine's chain end arrives 200 ps after its clock pin and the three
buffers take 280 ps. Once the clock tree is built the path meets (below),
so it was left to the closure step.

After placement
---------------

================================  ==============  ==============
figure, flow's final stage        engine, 909 ps  top, 909 ps
================================  ==============  ==============
worst setup slack, slow corner    +37.9 ps        +45.6 ps
worst hold slack, fast corner     +6.7 ps         +5.2 ps
router's rule violations          0               0
global route overflow             3               1
SLVT share of cells (own)         11.3%           7.3%
cell area (um2)                   6,404           60,988
clock skew                        27.7 ps         48.0 ps
================================  ==============  ==============

The top's clock report passes: ``clk_core`` insertion 299.9 to 347.9 ps,
the top's sinks -25.5 to -1.6 ps from the partitions' mean and the 3,010
boundary registers -25.4 to -9.8 ps, inside the -34 to 0 ps window. The
worst routed paths are the header arithmetic (``u_cfg.grid_kmask[0]`` to
``header_low[9]``, +45.6 ps) and the FIFO words under the 909 ps bound
(``entries[1][122]`` to ``grid_out_data[122]``, +47.6 ps), then the
butterfly in the engine (``wr_two[8]`` to ``real_sum_q[35]``, +37.9 ps).
Hold is thin at both levels, as in release 1.1.

The abstracts written from these routed layouts are byte for byte those of
release 1.1: the engine's ``build/fft_engine_1100/views/fft_engine.lef``
equals the released engine's, and the top's
``build/masvingo_fft_1100/views/masvingo_fft.lef`` equals the committed
``views/masvingo_fft.lef``. The grade therefore changes nothing of the
node's floorplan.

Not run
-------

Sign-off was not run on the grade, so none of these figures is signed off.
Every figure rests on the SRAM's typical-only timing view with its 10%
derate, so all are estimates. The grade's testbench at 909 ps was
run as described in :doc:`bench_periods`.
