r09: make signoff
=================

``make signoff FLOW_CORES=10 SIGNOFF_CORES=4`` ran in one invocation on a
fresh clone of commit 430de59 with the warp change (761825e) and the export
of the tile views' folder (262ae40) pulled in before the top's synthesis. Its
build folder held the tile's stages from r08's build, since none of the tile's
inputs had changed in content (``git diff`` of the tile's RTL, constraints,
configuration and scripts from r08's commits to 262ae40 is empty), and make
took them as current. Everything of the top was built from synthesis, against
the routed tile's views, written by the run in one session a corner.

The target ran the tile's ``signoff run`` beside the top's build, then the
top's beside the project's own checks, all with ``--record``. A first attempt
stopped at the top's tree stage, because the top's configuration did not
export the tile views' folder to the tree script (fixed in 262ae40); that
attempt's tile sign-off was stopped with it, and the run was started again.

Top
---

=====================================  =========================  =========================
stage                                  r08                        r09
=====================================  =========================  =========================
placed, SS, ideal clocks               -143.1 ps                  -124.5 ps (scan enable tree)
after the tree and repair              -27.2 ps                   -24.9 ps (scan_out[68])
hold buffers at the tree               5,100                      346
after global routing                   -39.7 ps, TNS -0.08 ns     +0.025 ps, 549 hold buffers
detailed routing                       52 min, 13 threads         58 min, 10 threads
violations by iteration                13,418 ... 0               14,581, 1,703, 1,164, 28, 2, 2, 0
=====================================  =========================  =========================

Built against the routed tile's views, the top's tree needed 346 hold buffers
where r08's, balanced to the tile's tree-stage views, needed 5,100. Hold at
sign-off went from -30.3 ps on 294 endpoints at FF to -0.7 ps on two scan
inputs.

The top's sign-off, against r08's:

=======================  ===================================  ===================================
group                    r08                                  r09
=======================  ===================================  ===================================
slack, setup SS          -7.6 ps (binner bus), output -13.8   -30.6 ps, 111 endpoints (clipper), output -16.7
slack, hold FF           -30.3 ps, 294 endpoints              -0.7 ps, 2 endpoints (scan inputs)
electrical, slew SS      91 pins, worst 0.410 ns              74 pins, worst 0.466 ns
clocks, port skew SS     105.9 ps, 26 of 583                  63.8 ps, 91 of 582
clocks, slew TT          151 ps, 47 pins                      99.6 ps, 19 pins
rtl                      277 registers differ                 4 registers differ
macros                   tile LEF differs                     tile LEF matches (see below)
grid, equiv, ir          failed before the supply fix         pass
=======================  ===================================  ===================================

The top's run ended ``SIGNOFF FAIL`` with 23 groups passed: open on its
pending rows were rtl, slack, clocks, electrical and levels, and ``macros``
failed only because its pending row from r08 was still listed while nothing
failed under it (the row is gone now). DRC passed on 344 of the die's 1,716
windows, LVS, crossings, equiv, grid, IR (1.19%, an estimate) and power
(229.1 mW with each tile at its own run's 19.17 mW, an estimate) passed, and
the mutant draw caught 26 of 30 and 18 of 20.

The four registers that ``rtl`` still finds are the multiplier's
``carry_2[14:15]`` and ``sum_2[13:14]``. Every difference comes through bits
13 and 14 of the first carry-save row register, which the check pairs with no
netlist register, while the netlist holds them as ``rows_1_q[141]`` and
``[142]`` beside their neighbours that it does pair. That was not resolved
here; the bench and the gate-level simulation of the final netlist pass.

The new setup misses are in the front end: the clipper's read pointer into
``end_in`` and its neighbours, with launch and capture on different branches
of the top's tree. They were not in r08, whose tree differed (5,100 hold
buffers there against 346).

Tile
----

The tile's database is r08's, and its sign-off repeats r08's figures: 22
groups pass, and mutants, slack, clocks and electrical stay open on their
pending rows (setup -53.8 ps into the table slots' clock gate enables, 152
scan enable pins over the slew limit, port register skew 50.7 ps). Its
mutant draw is 24 of 30, since the sharper bench checks (``tile
mutants``) came after this run's commit; on main the draw is 26 of 30.

The project's own checks
------------------------

================================  ==========================================================
check                             r09
================================  ==========================================================
scan shift                        tile 8 of 8 chains, top 74 of 74 (tiles linked), two seeds
four-state reset                  no unknown control output in 400 cycles
latencies                         within 5 and 9 cycles
Vt mix                            tile SLVT 13.4%, RVT 44.1%; top SLVT 4.0%, RVT 42.4%
final floorplan                   all passed
flat timing, func SS              setup -55.4 ps (scan_in[28] into u_tile_3's chain), hold +7.2 ps
flat timing, func FF              setup +171.1 ps, hold -3.6 ps (scan_in[65] into the parser)
flat timing, shift SS             setup +199.5 ps, hold +7.2 ps
flat timing, shift FF             setup +545.7 ps, hold -3.6 ps
hold inside a tile, flat/alone    24.9/24.8 ps at SS, 6.2/5.5 ps at FF
================================  ==========================================================

All eight flat timing sessions ran this time, each in about 15 minutes (r08's
took 37), two at a time. Across the tiles' ports the worst hold at FF is
-2.1 ps, from ``u_feeder_6.feed_end`` into tile 6's ``feed_end_q``. The
functional setup miss at SS is the top's 20% budget for test inputs timed
against the tiles' scan chains, which the top's own sign-off, reading the
tile's views, does not see. ``make signoff`` exited with an error because the
flat timing check failed on these figures, as it should.

Times
-----

================================  ============
part                              wall time
================================  ============
tile views (three sessions)       about 5 min
top synthesis to placement        about 10 min
top tree stage                    6 min
top global routing                16 min
top detailed routing              58 min
top fill, report and GDS          about 5 min
tile sign-off (beside the top)    49 min
top sign-off (beside the checks)  2 h 27 min
whole target                      4 h 6 min
checks (beside the top's)         about 70 min
================================  ============
