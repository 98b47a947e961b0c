Vt recovery on r09's databases
==============================

The Vt recovery stage (``flow/scripts/vt_recover.tcl``) was tried on copies of
r09's routed and filled databases (``6_1_fill.odb``) of both levels, then the
final report applied the swap lists, the GDS was streamed again and both modes
were timed on the final databases. The stage's sessions ran with one thread
each, the two levels side by side. The top read r09's tile views throughout,
so its figures are estimates. The hand-off views were then written from the
recovered databases. Nothing else of r09 was rebuilt.

Vt mix check by count
---------------------

``make check-vt-mix`` now counts cells. On r09's final databases both levels
pass by count as they did by area:

::

   vt mix: tile SLVT  16.4% of cells (11720),  13.4% of area
   vt mix: tile RVT   58.9% of cells (42102),  44.1% of area
   vt mix: top SLVT   4.8% of cells (2448),   4.0% of area
   vt mix: top RVT   66.9% of cells (33838),  42.4% of area

On a copy of the tile with every RVT cell swapped to SLVT it failed:

::

   FAIL: tile SLVT 75.3% of cells, at most 25%
   FAIL: tile RVT 0.0% of cells, at least 30%

Three rules
-----------

The stage's check after the final report compares each mode's worst slack
with its figure before the stage. The first two rules failed it on the top.

1. Every SLVT and LVT cell outside the tree's buffers was offered, registers
   and the tree's dummy loads included, and a cell was kept where its own pins
   held the margins. The top took 12,053 swaps, and functional setup at SS went
   from -30.63 to -32.13 ps and hold at FF from -3.42 to -3.71 ps, on paths
   without a swapped cell. A higher-threshold register has less clock pin
   capacitance, so its leaf's arrival moves, and with it the paths of every
   register on the leaf.
2. Every cell on a clock net kept its master, and hold was also checked at the
   drivers of a swapped cell's inputs. Hold returned to -3.42 ps, and setup
   read -32.31 ps, from the clipper's ``read_pointer[1]`` into ``end_in``.
   None of that path's cells was swapped, but its worst path now ran through
   ``_67930_``, and the slew at ``_54035_/Y`` had risen from 32.03 to 36.25 ps:
   a swapped cell on a side input gives a slower slew, and the timer carries
   the worst slew at a pin into every path through it.
3. Setup was also checked at the outputs of the cells that a swapped cell
   drives. The check then passed at both levels:

   ::

      vt recovery: 5259 cells swapped                            (top)
      vt recovery: 6464 cells swapped                            (tile)
      vt recovery: no mode lost slack below its margin or its figure before the stage

A first version swapped back every cell of a chunk that missed a margin. Its
second sweep recovered almost nothing (1 and 17 cells on the tile), since the
cells that conflicted in the first sweep conflicted again. Swapping back the
half that saves least, until none misses, kept more of each chunk.

Figures
-------

=========================  ===================  ===================
figure                     tile, before/after   top, before/after
=========================  ===================  ===================
SLVT, of cells             16.4% / 12.9%        4.8% / 1.7%
RVT, of cells              58.9% / 66.2%        66.9% / 75.5%
leakage at SS              1181.6 / 1021.4 uW   603.0 / 477.1 uW
leakage at TT              161.0 / 135.7 uW     69.4 / 50.7 uW
setup, func, SS            -53.81 / -53.62 ps   -30.63 / -29.74 ps
hold, func, FF             -3.46 / -3.46 ps     -3.42 / -3.42 ps
setup, shift, SS           3638.19 / 3638.47    199.54 / 199.55 ps
column loop setup, SS      49.67 / 37.93 ps
feeder bus setup, SS       28.05 / 28.05 ps     288.00 / 251.77 ps
offset and threshold, SS   -14.09 / -13.69 ps   258.89 / 258.89 ps
recovery session           19 min               6 min
=========================  ===================  ===================

The recovery sessions ran on one thread; each level's reports before and
after took about 10 minutes more. Leakage is OpenSTA's at each corner with
equal state probabilities, for the level's own cells. The tile's share is smaller than the top's because it
misses setup already, so its near paths hold many of its SLVT cells, and
its 8,511 registers stay LVT.

Views
-----

``make views`` wrote both levels' views from the recovered databases. The
top's LEF passed the reserved band check, which failed on a copy with one M7
obstruction added in band 2 and, earlier, on an abstract written with the
top's routing obstructions still in the database (42 rectangles). The timing
view check failed: the top's slow view is within 1.5 ps of its netlist on
three ports and 5.5 and 9.8 ps off on ``s_axis_tlast`` and ``row_ready``,
against 5 ps, and it stands in ``signoff/pending``.

Not run
-------

- The top was not built again against the recovered tile's views, and
  ``make signoff`` was not run on the stage's output; sign-off has not judged
  the recovered databases.
- Flat timing across both levels was not run on them.
- The stage's sessions were pinned to one thread here; ``make`` pins them to
  ``VT_CORES`` (2).
