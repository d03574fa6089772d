Exchange deadlocks of the fixed landing pair
=============================================

A second review of the plan gave five cases. The testbench got a directed
run for each and a test network with bounded buffers (24 packets per VC,
credits returned as the network accepts a flit), and every run was made
on the design as it stood at 8c3de85, with two VCs chosen by ``tag[0]``
and one landing pair freed by stage 0. The test network of the earlier
bench had unbounded buffers, which hid both deadlocks.

Runs on the design as it stood
------------------------------

Eight of fifteen runs hung. The three new directed runs and the sustained
workload show the two faults:

::

    test=landing,seed=13: FAIL: ... timed out waiting for the results of pass 0 (31 packets, 0 grid beats seen)
    cycle 940: a tag 1 fragment for engine 0 slot 6 point 0 waits on VC 1, the slot's base tag is 0
      VC 1: router holds 80 flits for the node (80 of them its own) and 0 of its credits; ...
      staging holds 224 packets, quarters empty 0000

    test=runahead,seed=14: FAIL: ... no answer in 3000 cycles to a status read sent while B's fragments wait
    cycle 1451: a tag 2 fragment for engine 0 slot 0 point 0 waits on VC 0, the slot's base tag is 0
      VC 0: router holds 380 flits for the node (0 of them its own) and 0 of its credits; ...

    test=last_pencil,seed=15: FAIL: ... timed out waiting for the results of pass 0 (32 packets, 0 grid beats seen)
    test=workload,seed=1: FAIL: ... timed out waiting for the first result of pass 3

In ``landing`` a spreading map sends the first results to every landing
slot. The fragment for slot 6 waits on VC 1 because stage 0 reads that
slot only in time slot 18, the network fills with the node's own
packets, staging fills (224 of 256 rows), the quarter hold stops the
engines, and slot 6 is never read. In ``runahead`` a node two passes
ahead fills VC 0 with tag 2 fragments in front of the late tag 0
fragments and of a status read. ``last_pencil`` hangs the same way as
``landing``, before its own case (a hold that would stop pencil 7) is
reached. The pencil-map workload alone still gave 1,536 cycles.

Fix
---

The specification took rotating home pairs, a landing record of two
passes per slot, three data VCs by ``tag mod 3`` and one for configuration
and status, the restart of idle engines, and a staging read order by
butterfly (see the design review, R11 to R27). The message model found the
same two deadlocks in its variants with one fixed landing pair and with two
VCs by tag parity, and passes with the change. The schedule model expects
1,608 cycles a pass for the sustained workload with a spreading map at
every second boundary (1,536 and 1,680 by boundary).

What was not run
----------------

These runs are on the RTL only; the layout of the design as it stood was
not judged against them.
