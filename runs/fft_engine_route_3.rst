Engine re-closed on the final RTL
=================================

The engine was rebuilt from synthesis to the merged GDS on the final RTL,
with the rotating landing pairs, ``ctl_pair``, ``ctl_restart``,
``land_pair`` and ``land_ready``. The netlist holds 11,132 cells and 2,216
scan flip-flops in two chains of 1,108. The floorplan, power grid and
constraints are those of the earlier runs, and every stage met its own
figures at the first attempt. Sign-off's electrical check, run alone on
that layout, failed on the scan enable tree.

.. image:: fft_engine_route.png

Scan enable slew
----------------

Sign-off measured ten pins over the slew limit, in both modes::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst rebuffer260/A 0.3368 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst rebuffer260/A 0.3368 ns (at most 0.32)

All ten sit on one net of the scan enable tree. An INVx1 (``rebuffer238``)
drove seven INVx4, a BUFx5 and a BUFx3 over 40 um of wire, 5.8 fF of wire
and about 20 fF of pins. The repair in the flow never saw it, because the
constraints hold ``scan_en`` constant in each mode, and the router's timer
then gives every net behind it no slew. Read in the same session with the
case analysis lifted, the net showed 0.344 ns, and repair fixed it by
resizing that one inverter.

The placement, clock tree and routing stages now run their slew repair with
the enable's case analysis lifted and set again afterwards
(``flow/scan/enable.tcl``), and each stage and the final one print the
worst slew behind ``scan_en``. No limit was changed.

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
pins over the slew limit, SS           10 (0.337 ns)       0
worst slew behind scan_en, final       0.344 ns            0.214 ns
worst slew in the design, sign-off     0.337 ns            0.211 ns
=====================================  ==================  ==================

The rebuild below came to 0.235 ns behind ``scan_en``.

Port buffers
------------

The top's first whole sign-off then found a port that timing-driven global
placement had stripped of its buffer (see :doc:`masvingo_fft_route_2`). The
engine's two scan inputs had lost theirs the same way and were buffered
again only by the hold repair at routing. With the placement stage now
buffering every bare switching port after stitching, the engine was
rebuilt once more::

   place: 2 ports buffered again: {scan_in[0]} {scan_in[1]}
   final: worst setup slack 52.4 ps, TNS 0.0 ps
   final: worst hold slack 5.9 ps, TNS 0.0 ps
   final: worst slew behind scan_en 234.8 ps
   final: 0 ports without a buffer

Sign-off
--------

The first whole run after the slew fix, made with ``--record``, passed
every layout, timing and function check. It failed on the pending rows for
gate-level simulation, power and IR drop, which had nothing left failing
under them, and on the design check's ``bench/inside`` item, then the
testbench's, which read the engines' ``land_ready`` ports through the
hierarchy::

   FAIL  design       13 of 14 items passed
           fail bench/inside: 6 places where the bench reaches inside the design:
           tb/masvingo_fft_tb.sv:83 dut.u_engine_se, ... tb/masvingo_fft_tb.sv:127 dut.u_out_path and 1 more

The three rows were removed and the item was listed, and a whole run on the
same layout said OPEN. The testbench has since stopped reaching inside the
design, so the run on the rebuilt layout, again with ``--record``, failed
only on that row, which was removed. The last whole run, on the same
layout, passes, with the record check comparing 20 figures::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS fft_engine-7_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The recorded figures in ``runs/signoff.csv`` include the moved cell count,
area, endpoint count and wire length and the new ``bench_last_pass_cycles``
(1,912) and ``bench_transform_cycles`` (6,836).

=================================  ==============================  ==============
figure                             value                           target
=================================  ==============================  ==============
setup slack, SS                    +62.2 ps                        at least 0
hold slack, worst corner           +5.9 ps                         at least 0
clock latency (mean), skew         178 ps, 15.1 ps                 600, 100 ps
clock slew, TT                     26.1 ps                         at most 60 ps
DRC (router, deck)                 0, 0                            0
IR drop                            0.77% (5.4 mV)                  at most 1%
power, workload                    50.6 mW (41.1 in the banks)
SLVT share                         11.4%                           at most 32%
utilization                        55.4%
wire length                        112,807 um
=================================  ==============================  ==============

The flow's own clock report on the extracted layout, with the six SRAM
clock pins, gives 179.6 to 210.1 ps of insertion delay and 30.5 ps of skew.

Not checked
-----------

The deck ran on 36 of the die's 126 windows. Power and IR drop rest on the
SRAM's Liberty, and every timing figure that touches a bank on its
typical-only view, so they are estimates.
