Engine re-closed on the final RTL
=================================

The engine was rebuilt from synthesis to the merged GDS on the final RTL,
with the rotating landing pairs, ``ctl_pair``, ``ctl_restart``,
``land_pair`` and ``land_ready``. The netlist holds 11,132 cells and 2,216
scan flip-flops in two chains of 1,108. The floorplan, power grid and
constraints are those of the earlier runs, and every stage met its own
figures at the first attempt. The first whole sign-off failed electrical
alone among the layout checks, on the scan enable tree.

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

Sign-off
--------

The whole run that followed, with ``--record``, passed every layout,
timing and function check. Its only failures were the pending rows for gate-level
simulation, power and IR drop, which had nothing left failing under them,
and the design check's ``bench/inside`` item, which is the testbench's::

   FAIL  design       13 of 14 items passed
           fail bench/inside: 6 places where the bench reaches inside the design:
           tb/masvingo_fft_tb.sv:83 dut.u_engine_se, ... tb/masvingo_fft_tb.sv:127 dut.u_out_path and 1 more

Those three rows were removed, and the ``bench/inside`` item is listed in
``signoff/pending``. The record check wrote 16 figures into
``runs/signoff.csv``, among them the moved cell count, area, endpoint count
and wire length and the new ``bench_last_pass_cycles`` and
``bench_transform_cycles``. A last whole run on the same layout says OPEN, with
27 checks passed and the record check within its bounds::

   SIGNOFF OPEN fft_engine-7_final (not signed off): 27 passed; open: design;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults

=================================  ==========================  ==============
figure                             value                       target
=================================  ==========================  ==============
setup slack, SS                    +57.1 ps                    at least 0
hold slack, worst corner           +5.9 ps                     at least 0
clock latency (mean), skew         180 ps, 12.6 ps             600, 100 ps
clock slew, TT                     26.0 ps                     at most 60 ps
DRC (router, deck)                 0, 0                        0
IR drop                            0.64% (4.5 mV)              at most 1%
power, workload                    50.6 mW (41.1 in the banks)
SLVT share                         12.1%                       at most 32%
utilization                        55.7%
wire length                        113,269 um
=================================  ==========================  ==============

The flow's own clock report on the extracted layout, with the six SRAM
clock pins, gives 183.0 to 220.1 ps of insertion delay and 37.1 ps of skew.

Not checked
-----------

The deck ran on 36 of the die's 126 windows. Power and IR drop rest on the
SRAM's Liberty, and every timing figure that touches a bank on its
typical-only view, so they are estimates.
