r20 and e20: one clean ``make signoff``, and a routed ECO round on its tile
==========================================================================

r20 is ``make signoff`` in one invocation on a clean clone of ``57abbfd``
(the table slots' clock gates opened on a read or at the tail slot,
``ac86309``; the table gate proof; the ECO stage that routes every signal
net again, left out of the build then). Both levels went from synthesis to
GDS, through the Vt stage, views, ``signoff run`` at each level (mutant
draws included) and the project's checks, in 3 h 04 min on this 15-core
machine. e20 is the ECO stage, one round, run by its own script on a copy of
r20's routed tile, followed by fill, the Vt stage, the final report, views
and a full tile sign-off.

The sign-off command's lines
----------------------------

r20, ``rast_tile``::

  SIGNOFF OPEN rast_tile (not signed off): 26 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  setup/func/SS: -0.043476 ns (at least 0), u_staging.g_slice[1].pointer_copy[1]$_SDFFE_PN0P_/QN to u_table.g_slot[9].stored[57]$_DFF_P_/D; 283 of 8646 endpoints miss, by 1.886 ns in all

r20, ``rast_top`` (on r20's tile views)::

  SIGNOFF FAIL rast_top (not signed off): 24 passed; failed: rtl, electrical; open: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
  fail pending/*: nothing fails under the pending row rast_top:electrical: remove the row
  fail setup/func/SS: -0.008988 ns (at least 0), u_front_end.u_clipper.state[0]$_DFF_P_/QN to u_front_end.u_command.u_data_gate.u_icg/ENA; 3 of 10969 endpoints miss, by 0.01274 ns in all
  fail hold/func/FF: -0.008123 ns (at least 0), u_tile_reset.settle_q[2]$_SDFF_PN0_/QN to u_tile_reset.settle_q[3]$_SDFF_PN0_/D; 23 of 10969 endpoints miss, by 0.07732 ns in all
  fail hold/shift/SS: -0.002626 ns (at least 0), u_feeder_7.capture_q$_SDFF_PN0_/QN to u_status.sts_aet_overflow[6]$_SDFF_PN0_/SI; 1 of 28285 endpoints miss
  fail hold/shift/TT: -0.012357 ns (at least 0), u_row_join.g_tile[1].slice_q[36]$_DFF_P_/QN to u_row_join.full0_q[1]$_SDFF_PN0_/SI; 3 of 28285 endpoints miss
  fail hold/shift/FF: -0.02115 ns (at least 0), u_row_join.g_tile[1].slice_q[36]$_DFF_P_/QN to u_row_join.full0_q[1]$_SDFF_PN0_/SI; 31 of 28285 endpoints miss, by 0.1412 ns in all
  fail port_skew/func/SS/clk: 0.061103 ns (at most 0.044445), u_row_join.full1_q[3]$_SDFF_PN0_/CLK at 0.5945, mean 0.5334; 28 of 569 port registers over
  fail slew/func/TT: 82.267 ps (at most 60), u_front_end.u_command.cmd_kind[0]$_SDFF_PN0_/CLK; 1 of 8602 pins over
  fail registers: 4 of 8638 registers' next states differ from the RTL: u_front_end.u_arith.u_multiplier.carry_2[14], carry_2[15], sum_2[13], sum_2[14]

The top's electrical group now has no miss (r12: slew over the limit on 11
pins); its row is removed. The ``rtl`` item is the multiplier's pairing
(``rows_1_q[0][13:14]`` of the RTL against ``rows_1_q[141]`` and ``[142]``
of the netlist), now listed in ``signoff/pending``; ``make
check-multiplier`` passed in r20 (200,000 cycles, 77,198,842 register bits
compared). The top's mutant draw passed in r20's sign-off (2 of 2 items).

e20, ``rast_tile`` after one ECO round::

  SIGNOFF FAIL rast_tile (not signed off): 26 passed; failed: record; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  setup/func/SS: -0.007849 ns (at least 0), u_left_edge.low_area_sum3[2]$_DFF_P_/QN to u_left_edge.first[41]$_DFF_P_/D; 8 of 8646 endpoints miss, by 0.02827 ns in all

e20's ``record`` item compares its figures with ``runs/signoff.csv``, which
holds r20's; it was run without ``--record``, so the moved figures fail it.

Classes of the tile's setup misses
----------------------------------

Counted in a timing session of the project's own on r20's final database and
sign-off's SS parasitics, func constraints, by endpoint register.

==============================================  =========  ==========  ===============
endpoints                                       count      worst (ps)  e20 (sign-off)
==============================================  =========  ==========  ===============
table slots' ``stored`` (from the staging)      42         -43.5       met
columns' ``code_q`` (from the left edge)        226        -22.4       met
staging ``payload``                             8          -8.5        met
left edge ``first``                             5          -5.7        -7.8, 8 endpoints in all
left edge ``low_negated0``, prep reciprocal     2          -2.8        met
==============================================  =========  ==========  ===============

The table class is new with ``ac86309``: the slot clock gates are no longer
on the path (r18: 11 of 32 misses), but the staging's read mux, selected by
the pointer copies (63 and 95 loads behind two placement buffers), reaches
the slots' D inputs in about 850 ps, launched 40 ps after the slots' gated
clocks. The ``code_q`` class is launched by the left edge's ``first``
registers at 385 ps and captured at 301 ps: the left edge's gate
``u_gate4`` drives a subtree whose branch buffer carries 57.8 fF, and its
leaf buffer adds 83.5 ps. Both are skew between gated branches that the
routed tree widened; the ECO round repaired both classes by sizing and
buffering (702 cells, 188 of them added).

Timeline
--------

=================================  ========  ==========  =======
stage                              start     time        threads
=================================  ========  ==========  =======
tile synthesis to placement        11:41     8.2 min     14
top synthesis to placement         11:49     6.0 min     10
tile tree                          11:49     10.1 min    14
tile global route                  11:59     14.9 min    14
tile detailed route                12:14     26.3 min    14
tile fill and Vt stage             12:40     12.4 min    2
tile final report, Vt check        12:53     7.5 min     14, 2
tile views, one session a corner   13:00     1.4 min     14
tile sign-off                      13:01     32.8 min    4
top tree                           13:01     4.4 min     10
top global route                   13:06     7.9 min     10
top detailed route                 13:14     35.3 min    10
top fill and Vt stage              13:49     5.9 min     2
top final report, Vt check         13:55     5.3 min     10, 2
top sign-off                       14:00     42.8 min    4
views                              14:00     4.4 min     2
project's checks                   14:00     44.0 min    3
=================================  ========  ==========  =======

From a clean checkout to the last check: 3 h 04 min, within the 6 hours.
e20's round took 57 min on 8 threads (repair and legalization, then a new
global and a full detailed route of 67,657 nets, converged to no
violations), and fill to views 25 min; its tile sign-off took 36 min on 4
cores.

Project checks in r20
---------------------

- Passed: scan shift through every chain (tile 8 of 8, top 74 of 74, longest
  chain 1,070 flops), four-state reset (both levels), latencies (within 5
  and 9 cycles), the multiplier's registers against the RTL, the table gate
  and scan enable proofs (SBY PASS).
- Ran, results not read for this record: the Vt mix and final floorplan
  checks (``doc/vt_mix.rst`` gives the stage's own counts, met at both
  levels).
- Failed: flat timing (setup -43.9 ps at SS in func, inside the tiles as the
  tile alone; across tile ports -8.7 ps from ``u_row_join.frag_credit[1]``
  into the tiles' ``frag_credit_q``; hold -8.1 ps in func and -21.2 ps in
  shift at FF, and -2.6 ps in shift at SS, all the top's own, as its
  sign-off; hold across the tile ports met, 6.2 ps at FF), and the top's
  Liberty read back against its netlist (``row_ready`` setup 12.79 ps and
  hold 13.81 ps apart, over 5 ps).

Not run
-------

- A clean ``make signoff`` with the tile's ECO round in the build; e20 ran
  the same script by hand on a copy, and the top was not rebuilt on e20's
  tile views.
- An ECO round at the top.
