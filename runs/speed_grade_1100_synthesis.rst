Speed grade 1100, synthesis and outline
=======================================

Both levels of the speed grade were synthesized at the slow corner with
``clk_core`` at 909 ps, by ``make GRADE=1100 synth-engine synth-top`` at
e9b6bf8. The engine reads the released RTL. The top reads the released RTL
with ECO 1's change to ``cfg`` applied in a copy (``build/masvingo_fft_1100/src``),
with the engines as black boxes. Release 1.1's figures come from the same
synthesis at 1,000 ps, rebuilt at e9b6bf8 from a clean checkout. Its top
is release 1.0's netlist, on which ECO 1 later added 85 cells. The ECO's
own reference synthesis of the patched top is given as well.

Results
-------

==============================  =======  =========  ==========  ======  ======  ======  ============
netlist                         cells    registers  area (um2)  LVT     RVT     SLVT    worst (ps)
==============================  =======  =========  ==========  ======  ======  ======  ============
engine, release 1.1 (1,000 ps)  11,138   2,216      5,838.0     21.5%   70.2%   8.3%    -104.3
engine, grade (909 ps)          11,498   2,216      5,861.3     15.8%   72.5%   11.6%   -62.6
top, release 1.1 (1,000 ps)     49,960   12,432     10,188.3    2.0%    94.6%   3.3%    -57.6
top, ECO 1 reference (1,000)    49,000   12,432     10,130.4    1.6%    97.6%   0.8%    -77.5
top, grade (909 ps)             50,076   12,432     10,185.5    3.9%    94.6%   1.5%    -89.7
==============================  =======  =========  ==========  ======  ======  ======  ============

Cells include buffers and each SRAM as one cell, and the area includes the
SRAMs. The worst slack is synthesis' own estimate with ideal clocks and
wires by fan-out, before any repair, so it only ranks the netlists. The
engine grew by 360 cells (3.2%) but only 0.4% in area: synthesis spent
its cells on the butterfly's adder tree, which is where its worst path
lies. The top's registers are unchanged and its area equal within 0.1%.
Both levels stay under the grade's size limits (22,000 for the engine,
75,000 cells for the top's own logic).

Outline
-------

The floorplan derives the engine's outline from the netlist at 53% on
1.5:1, counting each flip-flop as its scan twin::

   floorplan: 1895.1 um2 of cells with scan, 4213.4 um2 of macros
   floorplan: derived die 134.190 x 89.370 um (11992.6 um2), released
              133.920 x 89.370 um (11968.4 um2), +0.20%, the released outline is kept

The grade's engine is 0.20% larger than the released one, within the
specification's 1%, so the grade keeps the released engine outline (133.920
x 89.370 um) and its 241 pins. The engine's abstract written from the
grade's routed layout is byte for byte that of release 1.1. With the same
partitions, the top's own area derives exactly the released top::

   floorplan: derived die 333.720 x 222.480 um (74246.0 um2), released
              333.720 x 222.480 um (74246.0 um2), +0.00%, the released outline is kept
   floorplan: 549 pins placed as released

The grade's outline goals are therefore those of release 1.1: an engine die
of 11,968 um2 within 1% (11,850 to 12,090) and a top of at most 75,000 um2
(74,246 um2). The grade's sign-off configurations carry them until the
grade's locked limits take them.
