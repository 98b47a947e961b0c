Runs
====

One row per run that decided something. Setup slack is at the SS corner with
5% derate and 27 ps uncertainty; hold, routing overflow and DRC are blank until
a run reaches those stages. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `r01 <r01_tile_first_place.rst>`__
     - tile
     - first tile
     - detailed placement
     - -257.1
     - -841.1
     -
     -
     -
     - 62,203 (synthesis)
     - 8,015 um2 of cells, 64%
   * - `r02 <r02_tile_timing.rst>`__
     - tile
     - table as a shifting queue, Booth products, split entry stage
     - detailed placement
     - -126.8
     - -373.0
     -
     -
     -
     - 61,700 (synthesis)
     - core 121.6 x 121.8 um, 61% after placement
   * - `r03 <r03_top_place.rst>`__
     - top
     - first top, tile abstract of r02's predecessor
     - detailed placement
     - -134.9 (functional -25)
     - -73.0
     -
     -
     -
     - 40,401 own (synthesis)
     - die 327.5 x 510.0 um
   * - `r04 <r04_bench_mutants.rst>`__
     - top
     - as committed with r02
     - testbench and mutants
     -
     -
     -
     -
     -
     -
     -
   * - `r05 <r05_top_clock_tree.rst>`__
     - top
     - as r03
     - clock tree, probes
     -
     -
     - 10,622 hold buffers, RSZ-0060 (stock tree); 190 (own feeds)
     -
     -
     -
     - registers 445 to 925 ps (stock), 58 ps spread (own feeds)
   * - `r06 <r06_first_pass.rst>`__
     - tile, top
     - as r02 and r03
     - detailed routing, stopped
     - tile as r02; top -412.7 (scan enable at speed)
     -
     - tile 10,724 hold buffers
     - none at either level (tile at 17% derating)
     - tile 9,009 after two iterations
     -
     -
   * - `r07 <r07_frozen_rtl.rst>`__
     - tile, top
     - freeze, eb3af77
     - global routing at both levels; detailed routing started
     - tile -89.8 placed, -73.5 at global route; top -145.1 placed, -49.6 at global route
     - tile -29.4 placed, -20.9 at global route; top -0.57 placed, -0.07 at global route
     - met at global route; tile 4,657 buffers, top 6,515
     - none at either level
     - tile 4,271 after two iterations, top 4,644 in its first (cut)
     - tile 60,985, top 40,443 own (synthesis)
     - tile die 124.90 x 125.01 um, top die 327.89 x 511.11 um
   * - `r08 <r08_first_gds.rst>`__
     - tile, top
     - freeze, eb3af77
     - GDS and a full sign-off run at both levels
     - tile -65.4 at global route, -53.8 signed off; top -39.7 at global route, -7.6 signed off
     - tile -8.9 at global route, -3.95 signed off; top -0.08 at global route
     - tile met at global route (4,624 buffers), -0.2 ps at sign-off; top -30.3 ps at sign-off (FF, 294 endpoints)
     - none at either level
     - none at either level after detailed routing; sign-off DRC and LVS pass
     - tile 60,985, top 40,443 own (synthesis)
     - tile 67.6% after routing; dies as r07
   * - `tile mutants <tile_mutants.rst>`__
     - tile, top
     - as 430de59
     - testbench, coverage and mutants
     -
     -
     -
     -
     -
     -
     -
   * - `r09 <r09_make_signoff.rst>`__
     - tile, top
     - freeze with the feeder and warp changes (262ae40)
     - ``make signoff``: top from synthesis to GDS, sign-off and own checks at both levels
     - tile as r08; top -124.5 placed, -24.9 after the tree, +0.025 at global route, -30.6 signed off
     - top -1.06 signed off
     - top 346 buffers at the tree, 549 at global route; -0.7 ps at sign-off (FF, 2 endpoints)
     - none
     - top 14,581 to 0 in 7 iterations; sign-off LVS passes
     - tile 60,985 (r08); top 40,427 own (synthesis)
     - dies as r07
   * - `r10 <r10_closure_steps.rst>`__
     - tile, top
     - as r09
     - placement and tree stage from existing databases
     - tile -17.5 placed, -64.6 after the tree, -63.6 after global routing; top +8.7 placed
     - tile -0.47 placed, -13.3 after the tree, -8.9 after global routing; top 0 placed
     - tile 2,041 buffers at the tree
     -
     -
     - tile 63,958, top 42,432 placed (without taps)
     -
   * - `r11 <r11_routed_closure_steps.rst>`__
     - tile, top
     - as r09
     - r10's steps routed at both levels; sign-off (the top's without bench, coverage and mutants) and own checks
     - tile -45.5 signed off; top +21.6 placed, +0.1 at global route, -31.9 signed off
     - tile -4.39, top -0.06 signed off
     - tile -0.7 ps, top +0.2 ps at FF signed off
     - none
     - tile 0 after routing, sign-off DRC and LVS pass; top 13,231 to 0, DRC and LVS pass
     - tile 71,675 placed with fill and taps; top 51,492 placed
     - dies as r07 (frozen)
   * - `r12 <r12_routed_both_levels.rst>`__
     - tile, top
     - prep stage's partial select last (98c7495)
     - the current flow at both levels (useful skew at the tile's gates, input hold margins, Vt stage, the top's port feeds, leaf split, SRAM grid halo and slew limit); the top's early stages on the placed tile's views; tile sign-off in full, ECO on a copy
     - tile -23.5 placed, -78.7 at global route, -54.6 signed off; top +10.6 placed, +0.1 at global route, -22.0 signed off
     - tile -3.10, top -0.23 signed off
     - tile met signed off (+0.6 ps shift, +6.5 ps func at FF); top -8.6 ps at FF
     - none
     - tile 0 after routing, sign-off DRC and LVS pass; top 9,220 to 0
     - tile 73,358 placed with fill and taps
     - dies as r07 (frozen)
   * - `r13 <r13_edge_digits.rst>`__
     - tile
     - as r12
     - clock wires estimated on M5 from the tree, long leaf nets split; routed, filled, Vt stage (`tile tree <tile_tree.rst>`__ compares the stock estimate on the same placement)
     - -23.5 placed, -52.3 after the tree, -80.4 at global route, -59.5 routed (flow's timing as sign-off's)
     - -5.52 at global route, -1.31 routed
     - -5.3 ps at FF in shift, +2.8 ps in func (routed)
     - none
     - 0 after routing
     -
     - dies as r07 (frozen)
   * - `r14 <r13_edge_digits.rst>`__
     - tile
     - crossing-height digits formed a stage ahead (9ef7679)
     - flow of r13, from synthesis
     - +0.1 placed, -18.0 after the tree, -34.8 at global route
     - -0.08 after the tree, -0.33 at global route
     -
     - none
     -
     -
     - dies as r07 (frozen)
   * - `r15 <r13_edge_digits.rst>`__
     - tile
     - column product's digits too (6489294)
     - flow of r13, from synthesis
     - +0.0 placed, -0.03 after the tree, -47.8 at global route
     - 0.00 after the tree, -0.84 at global route
     -
     -
     -
     -
     - dies as r07 (frozen)
   * - `r16 <r16_make_signoff.rst>`__
     - tile, top
     - as r15 (branch ``edge-digits``)
     - ``make signoff`` on the branch; the tile's tree and global route from r15 (same placement) after the 30 ps hold margin at global route stalled; routed, filled, Vt stage, views, sign-off
     - tile: -47.8 at global route, -24.5 routed, -23.9 after the Vt stage (flow's timing); top +21.1 placed
     - tile: -0.84 at global route, -0.28 routed, -0.26 after the Vt stage
     - tile +7.7 ps at FF in both modes (sign-off; the flow's timing +1.9 ps); tile sign-off OPEN on setup alone
     - none
     - tile 0 after routing
     - tile 66,918 by threshold (SLVT 8.9%, RVT 70.5%)
     - dies as r07 (frozen)
   * - `r17 <r17_r18_booth_digits_main.rst>`__
     - tile
     - main at ``0b39a36`` (before the Booth digits)
     - ``make signoff`` from a clean clone, stopped in the tile's global route
     - tile: -23.5 placed, -60.5 after the tree stage (M3 after the tree)
     - tile: -2.13 after the tree stage
     - tile: 3,373 hold buffers at the tree stage
     -
     -
     -
     - dies as r07 (frozen)
   * - `r18 <r17_r18_booth_digits_main.rst>`__
     - tile
     - ``77a9e3a`` (the Booth digits, now main)
     - ``make signoff`` from r16's placement and tree stage (same flow); routed, filled, Vt stage, views; sign-off's slack, clocks and electrical groups; the top's stages stopped at its tree
     - tile: -20.3 at global route (flow's figure), -19.0 routed, -18.9 sign-off
     - tile: -0.27 routed, -0.26 sign-off
     - tile: met in both modes (sign-off; +8.8 ps at FF in func, +5.5 ps in shift, flow's timing)
     - none
     - tile 0 after routing
     - tile 67,149 by threshold after the Vt stage (SLVT 8.8%, RVT 70.4%)
     - dies as r07 (frozen)
   * - `ECO on r11 <eco_r11.rst>`__
     - tile, top
     - as r11
     - ECO stage on copies of r11's routed databases: timing, repair, legalization and global routing; detailed route stopped at 15 GB (tile)
     - tile -45.55 to -35.75, top -31.88 to +10.06 (stage's timing; after repair, estimate before routing)
     - tile -4.39 to -1.16, top -0.06 to 0 (estimate before routing)
     - tile -0.03 to +5.19 ps, top +0.22 to +5.25 ps at FF (estimate before routing)
     -
     -
     - tile 102 added, 482 resized; top 13 added, 22 resized
     -
   * - `multiplier rows <multiplier_pairing.rst>`__
     - top
     - as r09
     - r09's netlists: proof and simulation of the multiplier's registers against the RTL
     -
     -
     -
     -
     -
     -
     -
   * - `Vt recovery on r09 <vt_recovery_r09.rst>`__
     - tile, top
     - as r09
     - Vt recovery stage, final report and GDS on copies of r09's filled databases; hand-off views
     - tile -53.81 to -53.62, top -30.63 to -29.74 (stage's own timing, as sign-off's)
     - tile -3.96 to -3.85, top -1.08 to -1.05
     - unchanged: tile -3.46 ps, top -3.42 ps at FF
     - as r09
     - as r09 (no wire changed)
     - tile 71,444, top 50,596 own (final, without fillers, decaps and taps)
     - dies as r07
   * - `scan modes <scan_modes.rst>`__
     - tile, top
     - as r09
     - sign-off timing and flat timing on r09's databases, functional constraints changed
     - tile -53.8 signed off; top -30.6 signed off (48 endpoints); flat func -47.9 (was -55.4)
     - top -0.57 signed off (was -1.06)
     - tile -0.2 ps, top -0.2 ps in func and -0.7 ps in shift (FF); flat -2.1 ps in func, -3.6 ps in shift
     -
     -
     -
     -
   * - `tile gate skew <tile_gate_skew.rst>`__
     - tile
     - as r09
     - tree stage and global routing from the s4 placement
     - -64.6 without, -53.9 with delays at 15 clock gates (tree stage); -63.6 without, -47.5 with (global routing)
     - -13.3 without, -1.25 with (tree stage); -8.9 without, -2.28 with (global routing)
     - 2,041 without, 2,441 with (tree stage); 339 without, 353 with (global routing)
     - 0 with the step (global routing)
     -
     -
     -
   * - `top port clock <top_port_clock.rst>`__
     - top
     - as r11
     - tree stage and global routing from r11's placement
     - -0.2 without, -17.6 with (tree stage); +0.3 without, -17.7 with, 3 endpoints (global routing)
     - -0.00 without, -0.08 with (tree stage); 0.00 without, -0.05 with (global routing)
     - -60.4 ps without, -11.5 ps with at FF (global routing); hold buffers 203 and 19 without (repair stopped), 4,070 and 725 with
     - 0 without and with (global routing)
     -
     -
     -
   * - `top drop, slew and write data <top_drop_slew_write_data.rst>`__
     - top
     - as r09
     - r11's routed top with its grid rebuilt (sign-off's power and ir); the flow from r11's global placement to global routing
     - r11 -6.7 at global routing; +0.06 with the slew limit (estimates)
     -
     - +10.1 ps at FF with the slew limit (global routing)
     - none
     -
     -
     - drop on VSS 2.97 to 1.36% (estimate)
   * - `r20 <r20_make_signoff.rst>`__
     - tile, top
     - 57abbfd (table slots' gates on a read or at the tail slot)
     - one clean ``make signoff``, 3 h 04 min: both levels to GDS, Vt stage, views, sign-off (tile: 26 groups pass, slack open; top: 24 pass), checks
     - tile -43.5 (283 endpoints); top -9.0 (3, estimate)
     - tile -1.89; top -0.013
     - tile met; top -8.1 ps at FF in func, -21.2 ps at FF in shift
     - none
     - 0 at both levels
     - tile 67,901 (SLVT 9.8%, RVT 69.4%); top's own 53,977 (1.9%, 76.3%)
     - dies as r07 (frozen)
   * - `e20 <r20_make_signoff.rst>`__
     - tile
     - as r20
     - one ECO round (full reroute) on a copy of r20's routed tile, then fill, Vt, final report, views, sign-off: 26 groups pass, slack open
     - tile -7.8 (8 endpoints)
     - tile -0.028
     - met
     - none
     - 0
     -
     - dies as r07 (frozen)
   * - `t21 <r21_tile_eco_rescue.rst>`__
     - tile
     - as r20
     - the Vt stage with its setup rescue on a copy of r21's routed tile before its ECO round
     - tile -47.9 to -12.1 with 661 cells taken to a lower threshold (the stage's timing); the columns' ``code_q`` class left, all SLVT
     -
     - met (stage's timing)
     -
     -
     -
     - dies as r07 (frozen)
   * - `r21 <r21_tile_eco_rescue.rst>`__
     - tile
     - as r20 (``35f1166``; Vt stage of ``4ed910b``)
     - ``make signoff`` to the tile's final report with one ECO round and the Vt rescue, stopped before the top's tree; tile views and sign-off by hand
     - tile +0.40 (sign-off; -7.85 after the ECO round, -47.85 before it)
     - 0
     - met: +12.6 ps func, +5.0 ps shift at FF (sign-off)
     - none
     - 0 (deck on 36 of 169 windows); LVS passes
     - tile 68,100 (SLVT 10.2%, RVT 69.2%)
     - dies as r07 (frozen)
   * - `t22v <r22_top_on_passing_tile.rst>`__
     - tile
     - as r20 (r21's routed tile; Vt stage of ``5da99c8``)
     - Vt stage, final report, GDS, views and sign-off on a copy of r21's filled tile: SIGNOFF PASS, 27 groups
     - tile +0.40 (sign-off)
     - 0
     - met: +12.6 ps func, +5.1 ps shift at FF (sign-off)
     - none
     - 0; LVS passes
     - tile 68,100 (SLVT 10.2%, RVT 69.2%)
     - dies as r07 (frozen)
   * - `r22 <r22_top_on_passing_tile.rst>`__
     - top
     - as r20 (``9eaa634``; from the ECO round on, ``5da99c8``)
     - the top from synthesis on t22v's tile views, with its ECO round (clock trim, a route for each mode), Vt stage, GDS, sign-off, views and checks: SIGNOFF FAIL (mutant draw), open on hold, port skew and the rtl tool row
     - top met at every corner (sign-off)
     - 0
     - -3.39 ps at FF in func and shift, 9 endpoints (sign-off)
     - none
     - 0 (deck on 344 windows); LVS passes
     - top's own 54,203 (SLVT 1.8%, RVT 76.5%)
     - dies as r07 (frozen)
   * - `r23 <r23_vt_trim_hold_rescue.rst>`__
     - top
     - as r22 (the Vt stage of ``1648f23``, sign-off from ``9c1b219``)
     - r22's filled top through the Vt stage with the clock gate branch trim and the hold rescue, final report, GDS, views, checks and sign-off, no route: SIGNOFF PASS rast_top, 29 groups
     - top +7.85 ps, met at every corner (sign-off)
     - 0
     - +2.73 ps in func and +0.65 ps in shift at FF (sign-off)
     - none
     - 0 (deck on 344 windows); LVS passes
     - top's own 54,203 (SLVT 1.8%, RVT 76.6%)
     - dies as r07 (frozen)
   * - `r24 <r24_make_signoff.rst>`__
     - tile
     - front end mended (``1985347``)
     - ``make signoff`` from a clean clone, ECO round and Vt stage: SIGNOFF PASS, 27 groups
     - tile +2.75 (sign-off; -11.81 after the ECO round, -44.49 before it)
     - 0
     - met: +6.1 ps func, +5.4 ps shift at FF (sign-off)
     - none
     - 0 (deck on 36 of 169 windows); LVS passes
     - tile 68,085 (SLVT 10.4%, RVT 69.3%)
     - dies as r07 (frozen)
   * - `r24 <r24_make_signoff.rst>`__
     - top
     - front end mended (``1985347``)
     - the same ``make signoff``, on r24's tile: SIGNOFF FAIL (rtl, slack, clocks), flat timing and view read-back missed
     - top +7.88 (sign-off; -3.66 after the ECO round, -49.30 before it)
     - 0
     - func +0.09 ps, shift -3.32 ps at FF, 1 endpoint (sign-off)
     - none
     - 0 (deck on 344 windows); LVS passes
     - top's own 51,586 (SLVT 1.9%, RVT 76.0%)
     - dies as r07 (frozen)
   * - `r25 <r25_make_signoff.rst>`__
     - tile
     - Vt stage on its extraction at each corner (``70bbeeb``)
     - ``make signoff`` on a copy of r24's build, restarted at the Vt stage: SIGNOFF PASS, 27 groups
     - tile +2.75 (sign-off; -11.81 before the Vt stage)
     - 0
     - met: +6.1 ps func, +5.4 ps shift at FF (sign-off)
     - none
     - 0; LVS passes
     - tile 68,085 (SLVT 10.4%, RVT 69.3%)
     - dies as r07 (frozen)
   * - `r25 <r25_make_signoff.rst>`__
     - top
     - the tiles' clock pins carry the views' missing OCV (``70bbeeb``)
     - the same ``make signoff``, the top from synthesis on r25's tile: SIGNOFF FAIL (one shift hold path; the clocks row of the pending list)
     - top +7.37 (sign-off; -15.85 before the Vt stage)
     - 0
     - func +2.02 ps, shift -0.95 ps at FF, 1 endpoint (sign-off)
     - none
     - 0; LVS passes
     - top's own 52,952
     - dies as r07 (frozen)
   * - `r25v <r25_make_signoff.rst>`__
     - top
     - shift hold rescue in the Vt stage (``a526eb4``)
     - r25's filled top through the Vt stage, final report and GDS, and sign-off on r25's tile
     - top +7.37, met at every corner (sign-off)
     - 0
     - +2.02 ps at FF in both modes (sign-off)
     - none
     - 0; LVS passes
     - top's own 52,952 (SLVT 1.8%, RVT 76.3%)
     - dies as r07 (frozen)
