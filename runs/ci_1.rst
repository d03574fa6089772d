First CI runs
=============

``.ci/run`` was run from a fresh clone with an empty ``HOME``, first at
358fb83 and again at 6ab4e50. Each run took about 6 minutes, most of it in
the two early sign-off runs.

Cause
-----

At 358fb83 the placed engine failed two steps. The early sign-off run found
eight register inputs that nothing drives:

::

    FAIL  constrained  17 of 19 items passed, 67 s
            fail endpoints/func: 8 endpoints are unconstrained: u_butterfly.imag_carry_q[0]$_DFF_P_/D, ...

and the equivalence check refused the placed netlist for the same net
(``tools/logs/equiv_fft_engine.txt``). The eight registers are the
constant low bits of the butterfly's carry rows (``real_carry_q[2:0]``,
``imag_carry_q[2:0]``, ``wr_two[8]`` and ``wi_two[8]``), which synthesis
keeps because every register of the RTL is kept. Synthesis tied them low
with one tie cell, which also held both ``scan_out`` buffers. Scan
stitching in the placement stage takes the ``scan_out`` buffers off their
tie and disconnects the tie cell's output from the whole net, so the
registers were left undriven. The tie cell is in the DEF after the power
grid and gone after placement.

Fix
---

Synthesis now gives each constant output port a tie cell of its own
(6ab4e50), so the registers keep theirs when the chains are stitched. The
stitching script still disconnects a tie from every load of its net, which
is worth mending in the flow too.

The same run counted both bench steps as passed, because the missing bench
is on the pending list and the sign-off verdict was then partial. CI now
counts an item on the pending list as a failure.

Results
-------

=================  ==========  ==========
step               358fb83     6ab4e50
=================  ==========  ==========
tools              pass        pass
bench-engine       pass        fail
bench-top          pass        fail
place-engine       pass        pass
layout-engine      pass        fail
equiv-engine       fail        pass
early-engine       fail        pass
early-top          pass        pass
floorplan-engine   pass        pass
flow-checks        pass        pass
total              8 of 10     7 of 10
=================  ==========  ==========

At 6ab4e50 the placed engine has 0 unconstrained endpoints and +53.7 ps
of setup slack with ideal clocks, and both its synthesized and placed
netlists are proved equal to the RTL.

Still failing
-------------

Both bench steps fail because the top's bench is not written yet. The
layout step now finds the supply pins of the two buffers that stitching
adds at ``scan_out`` on no net:

::

    FAIL  grid         6 of 7 items passed, 16 s
            fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_out_0__scan_buffer/VDD, ...

Before 6ab4e50 stitching reused the buffers that synthesis had put on the
shared tie. The placement stage needs a ``global_connect`` after
stitching. The top's layout is not run in CI.
