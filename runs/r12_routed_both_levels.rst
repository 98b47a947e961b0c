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
detailed route (10 threads)        58.5 min     9,220 violations after the first pass, 0 after the sixth, peak 25.5 GB
fill                               0.5 min
=================================  ===========  ===========================================

The Vt stage's first session times the filled database as sign-off times it
(both corners' extraction, the func mode's constraints). It reads setup at SS
-21.9 ps (TNS -0.23 ns) and hold at FF -6.6 ps (TNS -0.05 ns, 22 endpoints):

.. code-block:: text

   u_feeder_1.placed$_SDFFE_PN1P_/D       -21.92 (launched at 540 ps, captured at 466 ps)
   u_binner.last_row_q[54]$_SDFFE_PN0P_/D -12.90
   u_front_end.u_command.cmd_data[96]/D    -6.62 at FF (launched at 301 ps, captured at 384 ps)

Both come from skew between groups of registers. The command data registers
were r11's clock slew offenders, and their split leaf nets now clock them
84 ps after the splitter's registers that feed them, which the tree stage's
hold repair, on its estimate, did not see. The feeders' placed flags capture
74 ps before the feed data that launches into them. r11's write data paths
into the SRAM are not among the misses.

The top's sign-off ran on its slack, clocks, electrical, ir, power and macros
groups (9 minutes, 8 cores). The drop, the TT clock slew and the macros check
pass, so the stale macros row failed as the tile's clocks row did:

.. code-block:: text

   PASS  ir      drop 1.3444 % on VDD, 1.436 % on VSS (at most 2)
   FAIL  macros  fail pending/*: nothing fails under the pending row rast_top:macros: remove the row
   OPEN  slack   fail setup/func/SS: -0.021952 ns, u_feeder_1.feed_data[117]$_DFF_P_/QN to
                   u_feeder_1.placed$_SDFFE_PN1P_/D; 42 of 10969 endpoints miss, by 0.227 ns in all
                 fail hold/func/FF: -0.008646 ns, row_ready to u_row_join.row_last$_SDFFE_PN0P_/D; 24 endpoints
                 fail hold/shift/SS: -0.016137 ns, u_row_join.write_pointer_q[5]/QN to u_row_join.full1_q[5]/SI
   OPEN  clocks  fail port_skew/func/SS/clk: 0.045466 ns (at most 0.044445), 4 of 569 port registers over
                 slew/func/TT 30.17 ps (at most 60), 0 of 8602 pins over
   OPEN  electrical  fail slew/func/SS: 11 pins over; worst u_frame_sequencer.cfg_offset[105]$_DFF_P_/D 0.3423 ns

======================================  =========================  =========================
top, sign-off                           r11                        r12
======================================  =========================  =========================
setup at SS, func                       -31.9 ps, 4, -0.06 ns      -22.0 ps, 42, -0.23 ns
hold at FF                              +0.2 ps                    -8.6 ps (row_ready, 24)
slew over 0.32 ns at SS                 2 pins, 0.384 ns           11 pins, 0.342 ns
port register skew (limit 44.4 ps)      76.8 ps, 37 of 584         45.5 ps, 4 of 569
clock slew at TT (limit 60 ps)          70.3 ps, 29 pins           30.2 ps
static drop (limit 2.0%)                2.97% on VSS               1.44% on VSS
power at SS (estimate)                  228.8 mW                   229.7 mW
macros                                  fails (other tile LEF)     passes
======================================  =========================  =========================

Timeline
--------

======================================  ========  ========  =======
stage                                   start     time      threads
======================================  ========  ========  =======
tile synthesis to placement             03:18     18 min    10
tile tree                               03:36     27.5 min  10
tile global route                       04:04     41 min    10
tile early views                        04:48     2 min     2
tile detailed route                     04:45     82.5 min  10
top synthesis to placement (first box)  05:40     13 min    4
tile fill, Vt stage, final report       06:07     31.5 min  2 to 10
tile Vt check, views                    06:39     11.5 min  2
top early stages again (full box)       06:55     13 min    10
tile sign-off                           06:55     60 min    4
top tree                                07:12     10.5 min  10
top global route                        07:22     15.5 min  10
top detailed route                      07:38     58.5 min  10
top fill, Vt stage, final report        08:36     15 min    2 to 10
top sign-off (six groups)               08:53     9 min     8
======================================  ========  ========  =======

With the top's early stages beside the tile's routing, the top's critical
path after the tile's views was 1 h 25 min to fill, then its Vt stage, final
report and sign-off. The tile's own 3 h 32 min to its views holds 69 minutes
of repair at the tree and global route and 26 minutes of Vt recovery.

Tried, not taken
----------------

On r12's placement, a tree step that removes the tree builder's delay buffers
and gives each gated group a buffer chain up to one common target put the
groups' means within 14 ps and halved the hold buffers at the tree (5,367 to
2,590), but global routing then read -93.3 ps against -78.7 ps, because the
worst path's skew lies between leaves inside the left edge's gates, which
the groups' means do not show (``tile_tree.rst``). The same placement without
the useful-skew step (``RAST_GATE_SKEW=0``) reached the tree stage's end at
the same -65.4 ps but with TNS -4.30 ns on 319 endpoints (with the step -1.84
ns on 184) and 4,284 hold buffers (5,367 with it), and started global
routing's repair with 1,093 failing endpoints (953 with it). It was stopped
with the session during that repair. The step pays for its TNS with about
1,100 hold buffers.

Not run
-------

- One ``make signoff`` from a clean checkout.
- The top's sign-off groups other than slack, clocks, electrical, ir, power
  and macros, and its Vt check's figures are not read here.
- Flat timing across both levels, the top's scan shift and the multiplier
  check, which need the top's final netlist.
