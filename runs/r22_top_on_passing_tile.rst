r22 and t22v: the top on the passing tile, with the top's ECO round
==================================================================

t22v is the tile of r21b again from its filled database (a copy of r21's,
after the tile's ECO round), through the Vt stage of ``5da99c8``, whose
recovery keeps the loads of a cell with under 6 ps of shift hold, then the
final report, GDS, views one session a corner, the Vt check and ``signoff
run --record``, each by the build's own commands.

r22 is the top rebuilt on a clean clone of ``9eaa634`` (the RTL, the
constraints and the top's flow equal ``35f1166``'s), from synthesis through
placement, tree, global and detailed routing, with t22v's tile views (the
abstract equals r21b's, byte for byte, and so do the views' clock tree
paths). After detailed routing the clone was moved to ``5da99c8`` (the ECO
round with the clock trim, the Vt stage's new rule) and the top went through
one ECO round, fill, the Vt stage, the final report and GDS on t22v's tile,
the Vt check, ``signoff run --record`` and the project's checks. The ECO
round's third session, which only times both modes again, was left out for
time: the fill stage read the shift session's database.

Neither is one ``make signoff`` from a clean checkout: on this machine the
tile alone takes about 5 hours from a clean build to its sign-off (r21), so
the two levels were carried by hand through the build's own steps.

The sign-off command's lines
----------------------------

t22v, ``rast_tile`` (signoff 1.6d, ``--record``)::

  SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.000401 ns; hold/func/FF 0.012551 ns; hold/shift/FF 0.005078 ns
  port skew 0.036707 ns (at most 0.044445); clock slew at TT 28.444 ps; drop 0.656 %; power 18.607 mW

r22, ``rast_top`` (signoff 1.6d, ``--record``, on t22v's tile views)::

  SIGNOFF FAIL rast_top (not signed off): 24 passed; failed: mutants, levels; open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
  fail hold/func/FF: -0.003391 ns (at least 0), u_front_end.u_splitter.run_word[98]$_DFFE_PP_/QN to u_front_end.u_command.cmd_data[98]$_SDFF_PP0_/D; 9 of 10969 endpoints miss, by 0.01073 ns in all
  fail hold/shift/FF: -0.003391 ns (at least 0), the same path; 9 of 28285 endpoints miss, by 0.01073 ns in all
  fail port_skew/func/SS/clk: 0.045237 ns (at most 0.044445), u_row_join.g_tile[5].slice_q[8]$_DFF_P_/CLK at 0.4809, mean 0.5262; 42 of 569 port registers over
  fail registers: 6 of 8637 registers' next states differ from the RTL: u_front_end.u_arith.u_multiplier.carry_2[14], carry_2[15], carry_2[17], sum_2[13], sum_2[14] and 1 more
  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  fail pending/*: nothing fails under the pending row rast_top:levels: remove the row

Setup is met at every corner and mode (+7.85 ps at SS in func), clock slew at
TT reads 29.2 ps (r20: 82.3 ps), drop 1.47%, power 225.9 mW (214.1 mW of it in
the macros), and DRC (the deck on 344 windows), LVS, gate-level simulation,
crossings and the bench pass. The ``levels`` item now passes (t22v's sign-off
on the same GDS), and its pending row is removed; the failure above is that
row's. The ``rtl`` item leaves rows_1_q[0][13], [14] and [16] of the RTL
unpaired at 1.6d (r20 at 1.6c: [13] and [14]), a ``tool:`` row;
``make check-multiplier`` on r22's netlist compared 77,198,842 register bits
over 200,000 cycles with no difference. The mutant draw's survivors lie in
the tile's RTL as the top's bench runs it (``signoff/pending``). The top's
figures are estimates on the SRAM's typical model.

The project's checks on r22
---------------------------

- Passed: scan shift through every chain (tile 8 of 8, top 74 of 74,
  longest 1,070 flops), four-state reset, both latencies (3 and 9 cycles),
  the multiplier against the RTL, the table gate and scan enable proofs,
  the Vt mix and final floorplan checks, the Vt stage's comparison at both
  levels, and the top's abstract against the reserved M7 bands.
- Failed: flat timing (setup -26.7 ps at SS in func from ``row_ready`` into
  ``u_row_join.row_count_q[10]``, whose budget the flat session counts from
  the mean arrival of every register with the tiles' flops, 603.3 ps, where
  the top's sign-off counts from 526.2 ps; hold -3.4 ps at FF, the top's own
  miss; across the tile ports +17.4 ps setup and +2.7 ps hold) and the top's
  timing view read back against its netlist (``row_ready`` 10.76 ps in setup
  and 10.09 ps in hold apart, over 5 ps).

The top's clock feeds after routing
-----------------------------------

``eco clock trim`` lines of the functional session (``eco_1_func.log``), on
the routed top's extraction; the registers' mean at 570.8 ps at SS (late)
and 335.1 ps at FF (early), the tile view's insertion 278.0 ps. Offsets are
each feed's registers' mean from the registers' means, late at SS and early
at FF; a tile's is its flops' late arrival (pin plus insertion).

===========  ==================  ===============  ==================
feed         routed (SS / FF)    delay buffers    after (estimate)
===========  ==================  ===============  ==================
group clk_0  +59.4 / +15.3       14 to 12         +21.9 / -3.4
group clk_1  +74.2 / +24.3       14 to 11         +17.5 / -3.9
group clk_2  +56.7 / +12.4       14 to 12         +19.3 / -6.3
group clk_3  +30.5 / -3.0        14 to 13         +10.1 / -13.2
group clk_4  +55.4 / +5.5        17 to 15         +16.0 / -14.1
group clk_5  +70.7 / +14.7       17 to 15         +29.0 / -6.0
group clk_6  +51.4 / -13.0       25 to 24         +30.5 / -23.4
u_tile_0     +39.3               12 to 10         -1.9
u_tile_1     +24.5               7 to 6           +3.4
u_tile_2     +43.3               3 to 1           +0.2
u_tile_3     +13.9               0                +14.1
u_tile_4     +27.8               11 to 10         +5.8
u_tile_5     +23.7               7 to 6           -0.2
u_tile_6     +22.8               3 to 2           +3.1
u_tile_7     +33.6               0                +33.8
===========  ==================  ===============  ==================

Every feed came out of routing late: the port register groups by 30 to 74
ps at SS, which is r20's port register skew (61.1 ps) again, and the tiles'
flops by 14 to 43 ps. The same flow's estimate after global routing (the
clock report on ``5_1_grt.odb``, placement parasitics with the clock on M5)
had put the port registers within -38.5 to +30.4 ps of a mean of 603.2 ps;
routed, the mean fell to 570.8 ps while the feeds' inverter and buffer
chains kept their delay. Tiles 3 and 7 have no delay buffer left to remove.

The ECO round
-------------

::

  eco: round 0 before, shift FF hold: WNS -25.01 ps, TNS -0.300 ns, 36 endpoints under 0
  eco: round 0 before, shift SS hold: WNS -11.65 ps, TNS -0.036 ns, 5 endpoints under 0
  eco: round 1 before, func SS setup: WNS -17.76 ps, TNS -0.054 ns, 5 endpoints under 0
  eco: round 1 before, func FF hold: WNS -24.62 ps, TNS -0.222 ns, 27 endpoints under 0
  eco: round 1 after the clock trim, func SS setup: WNS -17.76 ps, TNS -0.054 ns, 5 endpoints under 0
  eco: round 1 after the clock trim, func FF hold: WNS -13.34 ps, TNS -0.111 ns, 18 endpoints under 0
  eco: round 1 func, 86 cells added or resized (77 added), 79 placed again
  eco: round 1 after repair, before routing, func SS setup: WNS 10.69 ps, TNS 0.000 ns, 0 endpoints under 0
  eco: round 1 after repair, before routing, func FF hold: WNS 5.06 ps, TNS 0.000 ns, 0 endpoints under 0
  eco: round 1 func, 173 nets touched by the repair, 55282 nets routed again
  eco: round 1 before, shift FF hold: WNS -16.64 ps, TNS -0.251 ns, 78 endpoints under 0
  eco: round 1 shift, 209 cells added or resized (209 added), 209 placed again
  eco: round 1 after repair, before routing, shift FF hold: WNS 5.02 ps, TNS 0.000 ns, 0 endpoints under 0
  eco: round 1 shift, 410 nets touched by the repair, 55491 nets routed again

Both routes converged to no violations (12,864 after the first pass, 0
after the seventh; 12,863 and 0 after the eighth). The functional session
took 61 min with round 0's timing (01:23 to 02:24), the shift session 58 min.

``5da99c8`` had the functional session's hold repair time the SI checks as
well (``unset_disable_timing`` on the scan flops' CLK to SI arcs), so that
the shift mode's misses would be repaired under the first route. Its repair
listed no SI endpoint, only D pins, and the shift session then found 78
endpoints under 0 and routed the top a second time. That part of the stage
is removed.

The shift session's hold repair is timed in shift mode only, and 4 of the
endpoints that it listed were D pins (``u_front_end.u_arith.u_multiplier
.b_0[11]`` among them), whose functional setup it cannot see. The Vt stage's
timing on the result read functional setup at SS -83.29 ps (TNS -0.161 ns)
and hold at FF -3.88 ps in both modes (TNS -0.027 ns). The Vt stage's rescue
took setup back (below); the hold miss is what the ECO stage's design leaves:
a shift repair that slows functional paths, and no mode timed after the last
route.

The Vt stages
-------------

t22v, the tile (the stage's own logs)::

  vt recovery: 15528 candidates, kept clock 10208 dont_touch 0 shift 4
  vt rescue: 239 cells rescued, worst setup at SS 0.13 ps

Against r21b on the same filled database, the new rule kept 4 more cells at
their threshold; the shift hold at FF read 3.03 ps before and after (r21b:
2.96 after), and ``make check-vt-stage``'s comparison passed. Setup at SS
-7.85 to +0.40 ps, leakage at SS 1,047.7 to 887.6 uW (-15.3%), SLVT 6,953
and RVT 47,150 of 68,100 cells.

r22, the top::

  vt rescue: pass 1, 25 endpoints under 5 ps (worst -83.29 ps), 80 cells to a lower threshold, 0 returned
  vt rescue: pass 2, 1 endpoints under 5 ps (worst 1.77 ps), 12 cells to a lower threshold, 0 returned
  vt rescue: 91 cells rescued, worst setup at SS 7.76 ps
  vt recovery: final check 1, 0 of 5750 swapped cells miss the margins
  vt recovery: 5841 cells swapped

After the stage (the stage's own timing with three corners loaded):
functional setup at SS -83.29 to +7.76 ps, hold at FF -3.88 ps before and
after in both modes (the stage mends no hold), leakage of the top's own
cells at SS 627.3 to 501.6 uW (-20.0%), SLVT 1.8% and RVT 76.5% of 54,203
cells. The comparison after the stage passed at both levels (``make
check-vt-stage``). ``doc/vt_mix.rst`` is generated from these reports.

Timeline
--------

=================================  ========  ==========  =======
stage                              start     time        threads
=================================  ========  ==========  =======
top synthesis                      23:36     2.3 min     12
top floorplan and placement        23:38     10.5 min    12
top tree                           23:49     10.4 min    12
top global route                   23:59     20.4 min    12
top detailed route                 00:19     63.5 min    12
t22v tile Vt stage                 00:12     30.0 min    3
t22v tile final report, Vt check   00:42     14.0 min    3
t22v tile GDS and views            01:00     3.2 min     3
t22v tile sign-off                 01:03     95.6 min    3
top ECO round, functional session  01:23     61.0 min    14
top ECO round, shift session       02:24     58.2 min    14
top fill and Vt stage              03:22     9.9 min     8
top final report and GDS           03:32     4.5 min     14
top sign-off                       03:37     76.1 min    10
top views and view checks          03:37     12.5 min    2
project's checks (top's part)      03:37     56.7 min    3
=================================  ========  ==========  =======

Not run
-------

- One ``make signoff`` of both levels from a clean checkout.
- The ECO round's last timing sessions (round 2), for time.
