r12: the prep fix, useful skew and the top's clock and grid fixes, routed
========================================================================

r12 builds both levels from the current RTL and flow: the prep stage's
partial select moved behind the offset subtraction (``98c7495``), the tile's
useful skew at its clock gates, the input hold margins and the Vt recovery
stage, all built into a routed database for the first time, and at the top
the port register feeds, the split leaf nets, the SRAM grid's halo and the
stated slew limit. The tile was built from a clone of ``98c7495`` with
``make flow-tile-abstract FLOW_CORES=10``. The top's early stages and its
final stages ran from the same clone at ``8d31326`` with ``make
flow-top-place`` and ``make flow-top-final TOP_CORES=10``, which read the
tile's placed views and then its routed ones. The tile flow's files did not
change between the two commits. It is a measurement run, not one ``make
signoff``: the targets were started by hand, since the top's fixes landed
while the tile was routed.

Tile
----

The tile took 3 h 32 min from synthesis to its views. Repair dominates the
tree and global route stages again, and the tree stage inserted 5,367 hold
buffers (r10's placement took 2,041 without useful skew), most of them on the
scan inputs of the table slots whose gates the skew step delayed by 60 ps.

=================================  ===========  ===========================================
stage                              time         result
=================================  ===========  ===========================================
synthesis to placement             18 min       -23.5 ps placed (TNS -0.33 ns)
tree, useful skew and repair       27.5 min     14 gates delayed (24 buffers), -65.4 ps, 5,367 hold buffers
global route and repair            41 min       -78.7 ps, 377 endpoints, TNS -7.25 ns, 257 hold buffers, no overflow
detailed route (10 threads)        82.5 min     0 violations, peak 23.9 GB
fill                               0.5 min
Vt recovery                        26 min       leakage at SS 1,171.5 to 1,008.3 uW (-13.9%)
final report and GDS               5.5 min
Vt check, both modes               9.5 min      setup -54.89 to -54.58 ps, hold at FF +7.64 to +8.39 ps
views, one session a corner        2 min
=================================  ===========  ===========================================

The sign-off run (full, 4 cores) is below. Setup is the only miss, and the
port register skew, missed in r11 by 0.9 ps, now passes, so its pending row
failed as stale and is removed.

.. code-block:: text

   OPEN  slack  29 of 30 items passed
     fail setup/func/SS: -0.054585 ns (at least 0), u_left_edge.low_mantissa1[8]$_SDFF_PP0_/QN to
       u_left_edge.low_height2[13]$_DFF_P_/D; 182 of 8596 endpoints miss, by 3.103 ns in all
   FAIL  clocks  10 of 11 items passed
     fail pending/*: nothing fails under the pending row rast_tile:clocks: remove the row

The classes of the setup misses (count, worst):

==========================================================  =====  ========
launch to capture                                           ends   worst
==========================================================  =====  ========
left edge's final registers (``ramp_group``, ``first``)     91     -43.4 ps
into the columns' ``code_q``
left edge's ``low_mantissa1`` into ``low_height2``          6      -54.6 ps
the step registers into the columns                         42     -17.9 ps
prep's ``left_delta`` into ``left_reciprocal3``              7      -31.8 ps
the right edge's crossing heights, ``height4`` into         9      -19.3 ps
``first``, staging into the table, smaller ones
==========================================================  =====  ========

The feed register's partial bit, r11's largest class (101 endpoints at
-45.5 ps), is gone. The classes that remain are set by the clock more than by
the logic. The worst column path has 740 ps of logic and is launched 96 ps
after its capture: the left edge's last gate took 20 ps from the skew step,
and one of its leaf buffers drives a long net (75 ps). The multiplier stage
of the left edge (775 ps of logic) loses 41 ps the same way between its
first and second gates. The skew step chose its delays on the flow's estimate
of the clock wires at the tree, which reads the gated groups 6 to 61 ps later
against the ungated registers than global routing does (``tile_tree.rst``),
so it placed skew where routing does not keep it.

======================================  =========================  =========================
tile, sign-off                          r11                        r12
======================================  =========================  =========================
setup at SS, func                       -45.5 ps, 240, -4.39 ns    -54.6 ps, 182, -3.10 ns
hold at FF                              -0.7 ps (2 endpoints)      met in both modes
port register skew (limit 44.4 ps)      45.3 ps                    passes
slew, capacitance                       met                        met
leakage at SS (Vt stage)                                           -13.9%
======================================  =========================  =========================

ECO on a copy of the routed tile
--------------------------------

The ECO stage ran on a copy of r12's routed tile with ``ECO_ROUNDS=1`` (6
threads). It timed func setup at SS at -54.89 ps (182 endpoints, TNS
-3.174 ns), equal to sign-off's figure, and hold at FF at +8.35 ps. Its repair
resized or added 490 cells (109 added) and read -46.69 ps (129 endpoints, TNS
-1.909 ns) before routing, with 836 nets to route again. The detailed route
of those nets took 24 minutes for its first pass at a peak of 22.7 GB, and
left 1,687 violations for the next. It was stopped there so that the top's
route had the memory, so the stage's routed result is still not measured.
A repair round costs about a first route.

Project checks on the tile
--------------------------

``make check-scan-tile`` passed (8 chains, longest 1,064 flops, two seeds),
as did ``check-xstate``, ``check-latency`` (within 5 and 9 cycles) and
``check-scan-enable`` (k-induction). ``check-multiplier`` reads the top's
netlist and did not run here.

Top
---

The tile's abstract from its placement (written in 2 minutes at 04:47, one
session a corner, with the fixed obstruction box) let the top's synthesis,
floorplan and placement run while the tile was routed. The first box
(0.409 um from the bottom edge) did not hold the routed tile's shapes, whose
bottom reached 0.373 um, and the obstruction script stopped the build, as
it should. The box now takes the die's full height, and the top's early
stages ran again on the new abstract (12 minutes at 10 threads). The routed
tile's abstract then equalled the early one byte for byte, and the top's tree
started at 07:11.

=================================  ===========  ===========================================
stage                              time         result
=================================  ===========  ===========================================
synthesis to placement             12 min       +10.6 ps placed
tree, port feeds, leaf split       10.5 min     38 of 59 port registers on feeds, 34 leaf nets split (51 buffers), 3,929 hold endpoints before repair, 2,468 hold buffers, setup +1.9 ps
global route and repair            15.5 min     setup +0.1 ps, 710 hold buffers, no overflow
detailed route (10 threads)
=================================  ===========  ===========================================

Not run
-------

- One ``make signoff`` from a clean checkout.
- The top's ``drc``, ``mutants``, ``bench`` and ``coverage`` groups.
- Flat timing across both levels, the top's scan shift and the multiplier
  check, which need the top's final netlist.
