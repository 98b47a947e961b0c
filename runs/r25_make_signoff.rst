r25: the Vt stage on sign-off's parasitics, and the tiles' boundary at the top
=============================================================================

r25 is ``make signoff`` in a clone of ``70bbeeb`` on a copy of r24's build
folder, with the committed thread counts (tile 14, top 10). Every file whose
content equals that of r24's clone kept r24's date, so the build's own
dependencies restarted each stage whose inputs changed: the top from
synthesis, since its constraints changed, and the tile at its Vt stage, whose
scripts changed (``vt_session.tcl``, ``vt_recover.tcl``, ``vt_report.tcl``;
the stage's rule does not name its scripts, so the tile's results from the
Vt stage on were removed by hand). The tile's RTL, constraints and every
earlier stage's inputs are r24's, so its stages up to fill are r24's.
Before the views were written, the clone was moved to ``b8325c0``, which
changes the hand-off views' script, its make rule and documents only.

Causes found on r24
-------------------

Each was read on r24's databases before the run.

- The Vt stage read its extraction once with three corners loaded, which
  served the slow corner alone. On a copy of r24's top, the stage put the
  clock of the row join's port registers 28 ps earlier at FF than sign-off
  did (``u_row_join.full1_q[3]``: 367.3 ps against 395.3 ps), and read the
  hold of the path from ``row_ready`` at +13.8 ps, where sign-off read
  -0.23 ps. With the extraction read under each corner's name the stage read
  the capture clock at 395.31 ps and the path at -1.22 ps. On r24's tile the
  stage's hold at FF before its swaps moved from 8.28 to 6.30 ps, against
  sign-off's 6.1 ps after them.
- The remaining 1.0 ps is the port budgets' reference register: sign-off
  chooses the register nearest the mean at FF alone, the stage the one
  nearest the mean at every corner at once. The hold rescue now counts each
  input path from sign-off's register.
- Flat timing's hold miss at ``u_tile_7/frag_credit`` (-8.1 ps) against the
  top's sign-off on the tile's view (+5.8 ps): write_timing_model takes no
  derate, so the view's setup and hold checks are nominal and the 5% on
  either side of the tile's clock latency and input path is missing. An
  OpenSTA session of r24's top on the tile's fast view read +5.8 ps, and
  -8.2 ps with 14 ps more hold uncertainty at the tiles' clock pins; flat
  timing reads -8.1 ps. At SS the view read the setup of
  ``u_tile_0/frag_credit`` at +46.8 ps and flat timing +18.1 ps. The top's
  constraints now give the tiles' clock pins 14 ps more hold and 29 ps more
  setup uncertainty where the tiles are views. ``signoff run --only slack``
  on r24 with them read hold at FF -9.66 ps into ``u_tile_7/feed_valid``
  (3 endpoints in func, 4 in shift) and setup +7.88 ps, unchanged.
- The top's view read-back (``row_ready`` 6.2 ps apart): the view was
  written with the constraints' driving buffer at every input, whose delay
  write_timing_model adds to each arc, and the read-back drives the view
  again. Written without driving cells and with its inputs at 16 ps, the
  buffer's edge at SS, r24's top view read its five sampled ports within
  1.3 ps of the netlist.

Tried and left out: setting the cut layers' resistance from the platform's
``setRC.tcl`` before OpenRCX changed no value in r24's top SPEF (the rules
carry the vias). The tile's hand-off views (``views.tcl``) are not the
views that the top's flow and sign-off read (the flow's abstract step): on
r24 the hand-off fast view put every clock-to-output arc 14.7 to 19.4 ps
later, while flat timing agrees with the flow's view within 4.4 ps on
``u_tile_0/frag_valid`` at SS. The top was therefore not moved onto the
hand-off script's views, and the difference is open.

Stages
------

From the run's log (``stage`` lines): the tile's Vt stage 04:14 to 04:35,
its final report, the stage's check and views to 04:48, its sign-off to
05:32; the top's synthesis, floorplan and placement 04:14 to 04:22 beside
the tile, its tree from 04:48, global route to 05:07, detailed route to
05:51, the ECO rounds (functional and shift repair, each routed) to 07:10,
the Vt stage to 07:19, its sign-off 07:25 to 08:08 beside the checks and
views.

The sign-off command's lines
----------------------------

``rast_tile`` (signoff 1.6d, ``--record``)::

  SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.002754 ns, u_right_edge.ramp_group[30] to g_group[5].g_column[5].u_column.code_q[9]/D
  hold/func/FF 0.006137 ns; hold/shift/FF 0.005371 ns
  port_skew/func/SS/clk 0.030096 ns (at most 0.044445); clock slew at TT 30.598 ps
  mutants all: 26 of 30 caught; control: 16 of 20 caught
  drop 0.658 % (VSS); power 18.614 mW

The tile's branch trim now moved ``g_group[5].u_mirror_gate``'s three
buffers (its port registers from -40.0 to -23.8 ps of the mean at SS), which
r24's guard had left alone; the port register skew fell from 35.9 to 30.1 ps.

``rast_top`` on r25 (signoff 1.6d, ``--record``, on r25's tile views)::

  SIGNOFF FAIL rast_top (not signed off): 27 passed; failed: clocks; open: slack
  fail hold/shift/FF: -0.000954 ns, u_feeder_4.new_row_q[8]/QN to u_feeder_4.feed_data[118]/SI; 1 of 28294 endpoints miss
  fail pending/*: nothing fails under the pending row rast_top:clocks: remove the row

The Vt stage read the same path at -0.95 ps in shift mode after its swaps,
but its hold rescue timed the functional mode, which does not check scan
inputs. The path runs from an LVT register through two RVT hold buffers.

r25v
----

r25v is r25's filled top (``6_1_fill.odb``) through the Vt stage with the
shift hold rescue (``a526eb4``), the final report and the GDS, in a folder of
its own on 4 threads, and the top's sign-off on it with r25's tile views and
r25's tile sign-off in place. The stage's log::

  vt hold rescue: pass 1, 9 endpoints under 2 ps at FF (worst -4.27 ps), 10 cells to a higher threshold, 0 returned
  vt hold rescue: 10 cells, worst hold at FF 2.02 ps, inputs counted from sign-off's register
  vt shift hold rescue: 9 registers launch shift paths under 2 ps at FF, 2 to a higher threshold, 0 returned

The first sign-off of r25v failed ``lvs`` and ``levels``, both on the
folder rather than the layout: the GDS had been streamed without the tile's
early abstract in that folder, so the tiles went in as dummy cells, and the
tile's own sign-off was not under ``build/signoff``. Streamed again with the
abstract in place (``make signoff`` reads it from its own build), the GDS
passes ``lvs``, and ``signoff run --only levels`` passes with r25's tile
sign-off in place.

``rast_top`` on r25v (signoff 1.6d, ``--record``, on r25's tile views)::

  SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS 0.007365 ns, u_reset_sync_core.stage2 to u_front_end.u_parser.coef_f[17]/D
  hold/func/FF 0.002021 ns; hold/shift/FF 0.002021 ns, u_row_join.row_count_q[5] to row_count_q[8]/D
  port_skew/func/SS/clk 0.040903 ns (at most 0.044445); clock slew at TT 36.368 ps
  mutants all: 27 of 30 caught; control: 19 of 20 caught
  drop 1.698 % (VSS); power 226.3 mW; levels: build/signoff/rast_tile/report.json says PASS

Timing, power and drop of the top rest on the tile's views and the SRAM's
typical-only model, so they are estimates.

Project checks on r25v (``make check-flat-timing`` with r25's tile): flat
timing setup +2.8 ps at SS and hold +2.0 ps at FF in both modes, all slack
positive (r24: hold -8.1 ps across ``frag_credit``). On r25 the view
read-back passed (the five ports within 5 ps), and the checks stage ran its
other checks on r25's top, whose netlist differs from r25v's only in the two
registers' thresholds. ``make check-vt-mix`` and the scan checks were not
run again on r25v.

CI (``.ci/run`` on a clean clone of ``a526eb4`` with an empty HOME) passed in
about 15 minutes.
