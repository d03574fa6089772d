First synthesis of both levels
==============================

Both levels were synthesized at the slow corner with ``PENCILS`` = 8, from
the first RTL of each, to check the cell budgets of the plan before the
floorplans were sized. The engine was synthesized on its own. The top was
synthesized with the four engines as black boxes, so its count is that of
its own logic and staging banks alone. ``make synth-engine`` and ``make
synth-top`` repeat the runs, and ``tools/logs/`` keeps the synthesis notes.

Results
-------

================  ============  =======  =========  ==========  ===========  ======  ======  ======
level             RTL           cells    registers  area (um2)  SRAM (um2)   LVT     RVT     SLVT
================  ============  =======  =========  ==========  ===========  ======  ======  ======
fft_engine        b2feeb1       11,543   2,434      5,850       4,128        18.9%   68.2%   12.9%
masvingo_fft      9144b3c       31,952   8,885      7,701       2,752        2.4%    95.3%   2.3%
================  ============  =======  =========  ==========  ===========  ======  ======  ======

The area includes the SRAMs. The cell counts include buffers and the clock
gate, and each SRAM counts as one cell. Against the plan's estimates:

================  ========  ========  ===================
level             estimate  result    size limit (1.5 x)
================  ========  ========  ===================
fft_engine        25,000    11,543    75,000
masvingo_fft      15,000    31,952    45,000
================  ========  ========  ===================

The engine is under half of its estimate, because most of its area is the
six banks. The top is twice its estimate, because it holds 128-bit words in
flip-flops. At 8e4b09a its registers were 2,419 in ``grid_if`` (the two
grid FIFOs), 2,232 in ``net_rx`` (the two receive FIFOs), 2,066 in
``rx_steer`` (the landing buffers and arrival masks), 1,019 in
``out_path``, 686 in ``cfg``, 401 in ``net_tx`` and 95 in ``pass_ctl``.
Both levels stay inside the sign-off's size limit.

Decision
--------

``PENCILS`` stays at 8. The released memory holds exactly 8 pencils per
bank, the engine's logic is small beside its banks, and a smaller value
would leave the banks partly unused without shrinking them. The floorplan
sizes the partition from the synthesized netlist, so the smaller engine
gives a core near 133 x 88 um instead of the plan's 162 x 108 um.

SLVT cells are 12.9% of the engine and 2.3% of the top, below the
specification's 32%. Synthesis has no limit on a Vt share (see
``tools/README.rst``), so the share is measured after every synthesis and
placement instead.

Later RTL
---------

The engine's twiddle multiply was later rebuilt as Booth partial products
in carry-save form (2a2f642). At 8e4b09a the two levels gave:

================  =======  =========  ==========  ======  ======  ======
level             cells    registers  area (um2)  LVT     RVT     SLVT
================  =======  =========  ==========  ======  ======  ======
fft_engine        10,961   2,348      5,849       18.8%   73.7%   7.5%
masvingo_fft      33,814   8,922      7,779       2.9%    95.6%   1.5%
================  =======  =========  ==========  ======  ======  ======

Repeatability
-------------

Two runs of the engine's synthesis on four threads gave netlists with the
same SHA-256, so a stage after synthesis is only redone when the RTL,
constraints or script change.

Not checked
-----------

The slack of synthesis rests on estimated wires, ideal clocks and the
SRAM's typical-only timing view, so it is not in the table. The netlists
were proved equal to their RTL only for the engine; the top's netlist has
no equivalence check yet.
