r24: one clean make signoff with the front end's mends
=====================================================

r24 is ``make signoff`` on a clean clone of ``1985347``, the RTL with the
front end's three mends (a record freed when the warp takes it during a
fabric reset, the warp's range judged on the rounded vertex, the parser's
flags cleared when the binner executes a status clear). Both levels were
built from synthesis to GDS by the build's own steps in one make, ECO rounds
and Vt stages included, with the committed thread counts (tile 14, top 10).
Before the top's sign-off began, the clone was moved to ``83fdd5b``, which
changes only the bench (``tb/``, ``tests/``, the run list in
``design.json``), the model's self-test, documents and CI's flow script, so
that the sign-off runs the bench with ``flush``, ``warprange`` and
``clearorder``.

The tile passes its sign-off. The top fails on three items, and the
project's flat timing and the top's view read-back fail.

The sign-off command's lines
----------------------------

``rast_tile`` (signoff 1.6d, ``--record``)::

  SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.002754 ns, u_right_edge.ramp_group[30] to g_group[5].g_column[5].u_column.code_q[9]/D
  hold/func/FF 0.006137 ns, u_right_edge.low_column1[2] to u_right_edge.low_clamped2[2]/D
  hold/shift/FF 0.005371 ns, u_staging.g_entry[4].slopes[44] to u_staging.g_slice[1].pointer_copy[0]/SI
  port_skew/func/SS/clk 0.035869 ns (at most 0.044445); clock slew at TT 30.598 ps
  mutants all: 86.667 %, 26 of 30 caught; control: 80 %, 16 of 20 caught
  drop 0.658 % (VSS); power 18.615 mW

``rast_top`` (signoff 1.6d, ``--record``, on r24's tile views)::

  FAIL  slack        41 of 42 items passed
        fail hold/shift/FF: -0.003319 ns (at least 0), u_row_join.g_tile[5].slice_q[17]$_DFF_P_/QN to u_feeder_7.sram_address[4]$_SDFF_PN0_/SI; 1 of 28294 endpoints miss
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk: 0.046676 ns (at most 0.044445), u_row_join.g_tile[5].slice_q[48]$_DFF_P_/CLK at 0.4562, mean 0.5029; 64 of 569 port registers over
  FAIL  rtl          5 of 6 items passed
        note: 4 registers of the RTL have no partner: u_front_end.u_arith.u_multiplier.rows_1_q[0][14], [0][13], [0][12], [0][11]
  PASS  mutants      2 of 2 items passed (survivors 16, 18 and 24, and 109 in the control draw)

Bench (16 of 16 items), coverage, gate-level simulation, equivalence,
crossings, electrical, power, drop, LVS and the other groups passed.

Causes
------

- ``rtl``: synthesis of the new front end flattened a different run of the
  multiplier's row registers (``rows_1_q[139]`` to ``[142]`` of the netlist,
  rows ``[0][11]`` to ``[0][14]`` of the RTL), while ``[[retimed]]`` still
  named r23's three. With the four listed, ``signoff run --only rtl`` on r24's
  netlist passes: 8 of 28,877 compare points rest on 20,000 random cycles.
  ``make check-multiplier`` compared 77,198,842 register bits over 200,000
  cycles on the same netlist with no difference.
- ``clocks`` and the shift hold miss have one cause. The row join's slice
  registers of tile 5 are clocked 46.7 ps before the mean at SS, behind their
  clock gate, and the same registers launch the scan path into feeder 7's
  scan input. The Vt stage's branch trim would have moved the branch later,
  but it was left alone: ``vt trim: u_row_join.g_tile\[5\].u_slice_gate.u_icg
  left alone, 2 of its registers under 13 ps of shift hold``. The two
  registers were short of hold on the paths that they launch, which a later
  branch lengthens.

The trim's guard now judges the shift hold of the paths that the move
shortens: those that the branch's registers capture where it moves later,
those that they launch where it moves earlier (``vt_report.tcl`` writes both
per cell). On a copy of r24's filled top (r24v, the Vt stage, final report
and the stage's check on 6 threads)::

  vt trim: u_row_join.g_tile\[5\].u_slice_gate.u_icg, 64 port registers at -48.9 to -46.7 ps (SS) and -27.3 to -26.6 ps (FF) from the mean, 9 of 9 buffers moved, then -30.2 to -28.1 and -22.6 to -21.9 ps
  vt rescue: 3 cells rescued, worst setup at SS 7.58 ps
  vt hold rescue: 25 cells, worst hold at FF 2.16 ps

==========================================  ==========  ==========
stage's own timing (three corners loaded)   r24         r24v
==========================================  ==========  ==========
setup at SS, func                           +7.88 ps    +7.88 ps
hold at FF, func                            +2.16 ps    +2.16 ps
hold at FF, shift                           -5.52 ps    -0.84 ps
tile 5 slices from the mean at SS           -48.9 ps    -30.2 ps
top's own leakage at SS                     492.6 uW    491.4 uW
==========================================  ==========  ==========

``signoff run --only slack,clocks`` on r24v (from ``2736c39``)::

  PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk 0.031988 ns (at most 0.044445), u_row_join.g_tile[0].slice_q[44] at 0.4711, mean 0.5031; 0 of 569 port registers over
  FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.000231 ns (at least 0), row_ready to u_row_join.full1_q[3]$_SDFF_PN0_/D; 1 of 10972 endpoints miss
        fail hold/shift/FF: -0.000231 ns (at least 0), the same path; 1 of 28294 endpoints miss

The scan path into feeder 7 and the port skew are met. The last miss is an
input path from ``row_ready``, which r24's sign-off read at +0.09 ps (its
worst hold in func at FF) and the stage's own timing at over 2 ps, above its
hold rescue target, so the rescue did not see it. A second copy with the
hold rescue target at 5 ps (113 cells taken, the stage's worst hold at FF
+5.09 ps) read the same -0.23 ps in sign-off, so the target stays at 2 ps.
r24v has not been through the other groups.

The project's checks on r24
---------------------------

- Passed: scan shift through every chain (tile 8 of 8, top 74 of 74,
  longest 1,070 flops), four-state reset, both latencies, ``make
  check-multiplier``, the Vt mix (tile SLVT 10.4% and RVT 69.3% of 68,085
  cells, top's own 1.9% and 76.0% of 51,586), ``make check-vt-stage`` at
  both levels, the final floorplan, and the top's abstract against the
  reserved M7 bands.
- Failed: flat timing, hold -8.1 ps at FF in both modes across a tile port,
  from ``u_row_join.frag_credit[1]`` into ``u_tile_7/frag_credit_q``, which
  the tile alone reads at 39.8 ps and the top's sign-off on the tile's view
  passes. Setup flat is +2.8 ps at SS (the tile's own path).
- Failed: the top's timing view against its netlist, ``row_ready`` 6.19 ps in
  hold and 6.18 ps in setup apart against 5 ps (r23: 10.76 and 10.09).

Timeline
--------

The tile's synthesis to placement ran from 21:37 to 21:48, ahead of the
first stage line.

=================================  ========  ==========  =======
stage                              start     time        threads
=================================  ========  ==========  =======
tile synthesis to placement        21:37     11.0 min    14
tile early views                   21:48     1.0 min     14
top synthesis to placement         21:49     12.4 min    10
tile tree                          21:48     13.1 min    14
tile global route                  22:01     18.4 min    14
tile detailed route                22:20     32.9 min    14
tile ECO round                     22:52     39.6 min    14
tile fill and Vt stage             23:32     14.5 min    2
tile final report, Vt check        23:47     7.4 min     14, 2
tile views, one session a corner   23:54     1.5 min     14
tile sign-off                      23:55     32.7 min    4
top tree                           23:55     4.4 min     10
top global route                   00:00     5.3 min     10
top detailed route                 00:05     36.2 min    10
top ECO round (both sessions)      00:41     76.9 min    10
top fill and Vt stage              01:58     about 8 min 2
top final report and Vt check      02:06     about 3 min 10, 2
top sign-off                       02:09     over 40 min 10
project's checks                   02:09     29.1 min    3
=================================  ========  ==========  =======

The top's ECO round: the functional session's clock trim took hold at FF
from -24.6 to -7.2 ps, its repair (81 cells) and route left setup at
-3.66 ps on one endpoint and hold at +0.52 ps; the shift session repaired
hold at FF from -16.5 ps (57 cells), leaving -3.32 ps on one endpoint. From
the clean clone to the tile's sign-off took 2 h 51 min here, and the top's
stages reached sign-off 4 h 32 min after the start.
