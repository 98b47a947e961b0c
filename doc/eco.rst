ECO after routing
=================

The flow repairs timing for the last time at global routing, on the global
router's estimate of every wire. Detailed routing then moves each path by tens
of ps either way, so a routed level can miss sign-off by a few endpoints that
no earlier stage saw. On r11 the tile missed functional setup at SS by 45.5 ps
(240 endpoints, TNS -4.39 ns) and hold at FF by 0.7 ps (two endpoints behind
``cfg_offset[5]``), and the top missed setup by 31.9 ps on four endpoints into
an SRAM's write data. The ECO stage repairs these on the routed database, so
that one ``make signoff`` closes without edits by hand.

The stage
---------

The stage runs at each level between detailed routing and fill, as stage
``eco`` of ``make flow-tile-final`` and ``make flow-top-final``
(``flow/scripts/eco_rounds.sh`` and ``flow/scripts/eco.tcl``). It reads the
routed database with its fillers (``5_3_fillcell.odb``), writes
``5_4_eco.odb``, and copies that over ``5_route.odb``, which the fill stage,
Vt recovery and the final report read in turn. make runs it again only when
the routed database or one of its two scripts is newer than ``5_4_eco.odb``.

Each session times one mode as sign-off times it:

- The routed database is extracted with the platform's rules, as the final
  report extracts it, and the one SPEF is read for the slow and the fast corner
  under their own names. The first session on a database writes the SPEF and
  the next one reads it.
- The mode's own constraints are read as sign-off reads them
  (``SIGNOFF_MODE``, the tree built), with propagated clocks and recovery,
  removal and clock gating checks.
- Setup at SS and hold at FF decide whether the mode is repaired. Both are
  printed with setup at FF and hold at SS, as WNS, TNS and the count of
  endpoints under 0, on lines that begin with ``eco: round``.
- So does a pin over sign-off's slew limit of 0.32 ns at either corner. The
  session states that limit (``set_max_transition 320``), which the
  constraints leave to sign-off in its mode, and prints the count of pins
  over it.

A mode with an endpoint below the threshold is repaired in the same session:

- Fillers are removed, every driver is sized or buffered to the slew margin
  (``ECO_SLEW_MARGIN``, 10% under the limit, since r12's routed top read
  slews up to 22 ps above the flow's last estimate), setup is repaired to the
  setup margin, then hold to the hold margin at both corners without taking
  setup below 0.
- The functional session repairs no SI hold, since the functional
  constraints disable the scan flops' SI checks; the shift session repairs
  those. A form of the stage that enabled the SI checks again for the
  functional session's hold repair (``unset_disable_timing``) was run in r22
  at the top: its repair listed no SI endpoint, and the shift session then
  repaired 209 endpoints and routed the top a second time. It was removed.
  That shift repair, timed in shift mode only, left hold at FF 3.39 ps short
  on 9 functional endpoints of r22's top. The Vt stage's hold rescue took
  them to +2.73 ps in func and +0.65 ps in shift without a route (r23,
  ``doc/vt_mix.rst``).
- repair_timing estimates the nets that it changes from placement, and every
  other net keeps its extracted parasitics. On a routed database it would
  otherwise rebuild a changed net's global route from its wires, and that
  stops where the wires miss a pin's grid cell (RSZ-0074, seen on r11's tile).
- Cells that were added, resized or cloned are legalized while every other
  cell is locked. A threshold swap keeps the cell's footprint and pins, so
  such a cell keeps its place and its wires.
- Every signal net then loses its wires, and the level is routed again from
  a new global route with the route stage's layer adjustments and arguments.
  An earlier form of the stage removed only the wires of the nets that the
  repair touched, and kept the rest. On r18's routed tile its detailed route
  did not converge: about 770 metal spacing and end-of-line markers on M1 and
  M2 stayed through three passes, and the router's own check finds the same
  kind of marker on the routed database away from every change (28 in one
  box of 14 by 22 um, before and after the repair alike). It then stopped
  with DRT-1231 on a pin that no change was near. A route from scratch is
  what the route stage does, and it converged there. On a copy of r18's
  routed tile (run e19, 8 threads, beside another detailed route) the
  stage's repair reached -0.65 ps before routing; its detailed route left
  16,543 violations after the first pass and 2,144 after the second, and was
  stopped in the third because the two routes together filled the memory.
  On a copy of r20's routed tile (run e20, 8 threads) one round took the
  stage's functional setup at SS from -44.1 ps (294 endpoints) to -3.7 ps
  before routing (702 cells added or resized) and to -8.0 ps after the
  route, which converged to no violations; the round took 57 minutes.
  Sign-off on the filled, recovered and streamed result read setup -7.8 ps
  on 8 endpoints (TNS -0.028 ns), every other group passing. In r21's clean
  build (14 threads) the round took the stage's functional setup at SS from
  -47.85 ps (294 endpoints) to -4.01 ps before routing (572 cells added or
  resized, 202 of them added) and to -7.85 ps on 29 endpoints after the
  route, in 80 minutes on a machine that ran the tile's first detailed
  route in 64; the Vt stage's setup rescue takes the rest where a lower
  threshold can (``doc/vt_mix.rst``).
- Antennas are checked and repaired, fillers are placed again, and the
  database is written. The cells that changed are listed in
  ``5_4_eco_ROUND_MODE_cells.txt`` beside the level's reports.

Round 0 times the shift mode on the routed database. Each later round times
the functional mode and then the shift mode, and repairs a mode where it
misses. The functional mode goes first because its repair usually covers the
shift mode's misses as well. Rounds repeat while one of them repairs, up to
``ECO_ROUNDS``, and one more round only times, so that the log always ends
with both modes' figures on the final database.

Each repair routes the whole level again, at about the time and memory of its
first detailed route. ``TILE_ECO_ROUNDS`` and ``TOP_ECO_ROUNDS`` bound the
rounds of each level; both take one (``ECO_ROUNDS``, 1).

Clock feeds at the top
----------------------

The top's tree stage (``flow/scripts/top_post_cts.tcl``) feeds each tile's
clock pin and each group of late port registers through an inverter chain
from a root buffer at the clock port, with delay buffers (``BUFx4f``) at the
root end, and sets their count against the registers' mean arrival on
placement estimates. The tree is mostly wire and the feeds mostly cells, so
routing moves the two apart: r20's routed top read port register skew of
61.1 ps against 44.4 ps (``u_row_join.full1_q[3]`` at 594.5 ps, mean 533.4
ps), where the same flow's global routing had read the port registers within
-26.7 to +37.8 ps on r11's placement.

With ``RAST_ECO_CLOCK_TRIM`` set (the top's configuration), the functional
session of the first round runs ``flow/scripts/eco_clock_trim.tcl`` on the
routed, extracted timing before its repair, and goes on to the repair and
the route even where no endpoint misses. It finds each feed by its first
inverter (``clkbuf_port_0_GROUP``, ``clkbuf_feed_0_TILE``) and walks the
chain of delay buffers back to the root net. By the tree stage's rules, a
port register group's count changes by the sum of its mean late offset at SS
and its mean early offset at FF from the registers' means, divided by one
delay buffer's delay at SS plus its delay at FF; a tile's count changes by
its pin's late arrival at SS plus the tile view's insertion (the middle of
its clock tree paths) less the registers' late mean, divided by one buffer's
delay at SS. The delays are read from the chain's first buffer. Buffers are
cut from the tail of the chain, or added beside its last one, and the new
ones are legalized and routed with the repair's cells. Every feed's offsets
are printed before and after on lines that begin with ``eco clock trim``;
the figures after are estimates, since the changed nets have no extraction
until the route.

Margins
-------

The margins are in ps and set in ``flow/flow.mk``. The uncertainty (27 ps
setup, 8 ps hold) and the 5% derates are in the constraints already, so the
margins cover only what the stage does not see.

The threshold (``ECO_THRESHOLD``, 1 ps) covers the difference between the
stage's timing and sign-off's. On r11, before the stage:

============================  ========================  ========================
check                         stage                     sign-off
============================  ========================  ========================
tile, func, setup at SS       -45.55 ps, 240 endpoints  -45.55 ps, 240 endpoints
tile, func, setup TNS at SS   -4.388 ns                 -4.388 ns
tile, func, hold at FF        -0.03 ps, 1 endpoint      -0.71 ps, 2 endpoints
tile, shift, hold at FF       -0.03 ps, 1 endpoint      -0.71 ps, 2 endpoints
tile, shift, hold at SS       24.88 ps                  24.88 ps
tile, func, hold at SS        27.87 ps                  24.88 ps
top, func, setup at SS        -31.88 ps, 4 endpoints    -31.9 ps, 4 endpoints
top, func, hold at FF         0.22 ps                   0.2 ps
top, shift, setup at SS       194.21 ps                 194.2 ps
============================  ========================  ========================

Setup is the same to 0.01 ps. Hold at an input differs because the port
budgets count from the register at the mean clock arrival. Sign-off loads one
corner at a time and takes ``u_staging.g_entry[7].payload[59]`` at SS and
``payload[41]`` at FF, while the stage loads both corners and takes one
register for both. The tile's inputs then read hold at FF up to 0.7 ps better
in the stage. Sign-off's functional hold at SS is a scan input path, which the
stage times in the shift mode.

The setup margin (``ECO_SETUP_MARGIN``, 10 ps) and the hold margin
(``ECO_HOLD_MARGIN``, 5 ps) cover the 0.7 ps above and the difference between
a changed net's placement estimate and its routed extraction. That difference
has not been measured yet, because no repaired database has been routed to
its end (see the run record of the stage on r11).

Run time and memory
-------------------

A timing session of the tile takes 2 to 3 minutes and 3.5 GB (extraction
45 s, reading the SPEF at two corners 40 s). The tile's functional repair on
r11 took 8 minutes on 4 threads. The detailed router works over the whole die
however few nets changed: at the tile its pin access took 13 minutes on 4
threads, and its first pass grew to 15 GB (with the session's 3.5 GB) within
5 minutes. At the top, with 91 nets to route again, the first pass reached
11.3 GB within 2 minutes. A round needs about as much memory as the level's
first detailed route (23 GB for the tile and 26 GB for the top on 10 threads).
