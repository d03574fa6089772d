RTL freeze
==========

The RTL is frozen at fd878ff, the last commit that touches ``rtl/``. From
here on an RTL change needs a reason from a report, a review or a failing
test, and the record of the run that asks for it.

What stands behind the freeze:

=====================================  ==============================================
item                                   figure
=====================================  ==============================================
bench, 11 runs                         all pass, from zeros, all ones and three
                                       random starts, in both simulators
line and branch coverage, top          99.8% and 99.1% (bars 90%)
line and branch coverage, engine       100% and 100%
mutants, top                           29 of 30 and 17 of 20 in control logic
mutants, engine                        28 of 30 and 17 of 20 in control logic
dimension time, sustained workload     1,536 cycles in every steady-state interval
exchange models                        both pass, with each fix's variant failing
=====================================  ==============================================

The coverage and mutant figures come from the CI run on 8c92383 (``signoff
run --only lock,design,bench,coverage,mutants`` on both levels).

Known candidates for a change after the freeze, each with the report that
would ask for it:

* ``grid_if``'s header arithmetic, 24 levels from the grid map registers to
  ``header_low``, has the least setup slack of the top (+27.5 ps on the
  extracted layout) and is left undecided by sign-off's proof against the
  RTL (see :doc:`masvingo_fft_route_1`). The grid map is constant during a
  transform, so one more register stage costs nothing in function.
* The engine's datapath clock gate is enabled whenever a stream is live, so
  its test-enable and enable mutants survive: the bench cannot tell a gate
  that is always open. That is a power question, not a functional one.

Reopened
--------

The second review of the plan found two deadlocks in the exchange (see
:doc:`exchange_deadlock`), so the RTL was changed after the freeze: rotating
home pairs in the engine, four VCs, landing records of two passes, the
restart of idle engines and the staging read order at the top. Its final
state is a4702cb, with the testbench of 660db03. Both levels were laid out
again from it (:doc:`fft_engine_route_3`, :doc:`masvingo_fft_route_2`).
