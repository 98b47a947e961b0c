r17 and r18: the previous RTL and the Booth digits on the M3 timing after the tree
==================================================================================

Both runs use main's flow with the built tree timed on M3 (``9c743d6``) and
hold repaired to 15 ps at global route (``0b015d4``), on the machine's 15
cores. r17 is ``make signoff`` from a clean clone of main at ``0b39a36``,
with the RTL that main still had then (no Booth digits). r18 is ``make
signoff`` in a clone of ``77a9e3a`` (main at ``0b39a36`` plus the Booth
digits), started from the placement and tree stage that the same flow had
already produced for r16's placement, as below. Neither is the clean single
run that closure asks for.

r17: the previous RTL
---------------------

r17 ran from synthesis through the tile's tree stage and into its global
route, and was stopped there (02:07) so that r18 had the machine. The tile's
placement read -23.5 ps after repair (as r12). The tree stage, with the
built tree timed on M3, ended here:

=========================================  ===========================  ===========================
tile tree stage                            r12 (M5 throughout)          r17 (M3 after the tree)
=========================================  ===========================  ===========================
setup at SS after repair                   -65.4 ps, 184 endpoints,     -60.5 ps, 191 endpoints,
                                           TNS -1.84 ns                 TNS -2.13 ns
worst endpoint                             not recorded                 ``u_left_edge.low_height2[13]``
hold buffers                               5,367                        3,373
stage time                                 27.5 min (10 threads)        28.8 min (14 threads)
=========================================  ===========================  ===========================

The left edge's crossing-height product (775 ps of logic in r12) still
bounds the tile by 60 ps once the clock skew is estimated as routing keeps
it. The useful skew step could not move its gates: the registers that feed
``u_left_edge.u_gate2``'s group read -184.9 ps before repair, and those that
it feeds -72.7 ps. The global route's setup repair was at -79.5 ps when the
run was stopped. This is the reason for the RTL change that main now
carries.

r18: the Booth digits
---------------------

What ran
~~~~~~~~

- r16's tile placement (SHA-1 ``89b9fdd5``, the same database as r15's) and
  a tree stage on it with the flow of ``9c743d6`` (tree built on M5, timed
  on M3 afterwards) had been run as a measurement the day before; that tree
  stage is the flow's own, and was copied in. Its global route there had
  used the 30 ps hold margin and was stopped, so it was not used.
- The top's synthesis, floorplan and placement were r16's (the same tile
  placement, so the same early views), copied in.
- 01:20, ``make signoff``, which began at the tile's global route.

Global route
~~~~~~~~~~~~

The tree stage that r18 starts from had repaired setup to +0.04 ps with 462
hold buffers (22.4 min). Global routing took 47.0 min on 14 threads, nearly
all of it repair: setup from 927 failing endpoints to -15.96 ps on 32 (TNS
-0.20 ns), then hold to +15.0 ps with 266 buffers, with no overflow. After
legalization the flow's own figure read -20.3 ps. The figure of -16.0 ps on
32 endpoints that ``9c743d6`` gives for this flow is the same setup repair's
end; its hold repair then had not run.

Detailed route and the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing began at 02:08 and was held stopped from 02:08 to 03:10,
while a detailed route of the top (below) had the memory; it then ran 74 min
on 14 threads to 0 violations (peak 24.5 GB). The Vt stage times the filled
database as sign-off does:

======================================  ===========================  ===========================
tile (flow's timing, sign-off's way)    r16 (M5 after the tree)      r18 (M3 after the tree)
======================================  ===========================  ===========================
setup at SS, func, before the Vt stage  -24.5 ps, TNS -0.28 ns       -19.0 ps, 32 endpoints,
                                                                     TNS -0.27 ns
hold at FF, func / shift                +1.9 / +1.9 ps               +8.8 / +5.5 ps
hold at SS, func / shift                +39.6 / +29.3 ps             +36.4 / +28.8 ps
leakage at SS, before the Vt stage      969.4 uW                     959.2 uW
======================================  ===========================  ===========================

The 32 failing endpoints at SS, from a report of the filled database with its
SPEF in the functional mode:

=====================================================  =====  ========
class                                                  ends   worst
=====================================================  =====  ========
the table slots' clock gate enables                    11     -19.0 ps
the columns' ``code_q`` in group 0 (columns 2 and 7)   19     -11.6 ps
``feed_data_q[65]``, ``u_staging`` payload             2      -5.2 ps
=====================================================  =====  ========

The worst path runs from the staging pointer copy
``u_staging.g_slice[3].pointer_copy[0]`` (clocked at 343.0 ps) through the
write decode (533 ps of logic) into the enable of slot 8's clock gate, whose
clock pin the tree reaches at 159.3 ps: 533 ps from the register's output
to the enable, against a gate clocked 184 ps before the register. The gate's
setup time is 73.1 ps, with 64.7 ps of slew at its enable from an
``OAI21x1``. The useful skew step delayed none of the slots' gates at the tree
stage (its log reads no failing endpoint that a delay would help); whether it
counts a gate's own enable check was not looked at.

ECO on a copy of the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage ran on a copy of the routed tile (``make -f flow/flow.mk
.../5_4_eco.odb ECO_ROUNDS=1``, 10 threads), from 04:46, beside the Vt stage
and the final report. Its sessions timed the routed database as sign-off
does, and equal to it: func setup at SS -18.99 ps on 32 endpoints (TNS
-0.268 ns), hold at FF +8.66 ps, no pin over the slew limit. The repair
resized or added 108 cells (43 added) and placed 61 again, and read before
routing:

================================  ===========================  ===========================
tile, func (ECO stage's timing)   routed                       repaired, before routing
================================  ===========================  ===========================
setup at SS                       -18.99 ps, 32 endpoints,     -0.65 ps, 1 endpoint,
                                  TNS -0.268 ns                TNS -0.001 ns
hold at FF                        +8.66 ps                     +8.66 ps
setup at FF                       +154.0 ps                    +166.3 ps
pins over the slew limit          0                            0
================================  ===========================  ===========================

231 nets were routed again. The detailed router worked over the whole die
for them: its first pass took 28 min and left 1,456 violations, the second
798. In its third pass, at 05:48, it stopped with DRT-1231 (``Pin
u_prep.height_mantissa3\[6\]$_DFF_P_/D does not have access point``), and the
stage ended with that error: its retry, which removes such a net's wires and
routes again, did not take it up. The session's last line reads ``Error:
eco.tcl, 207 DRT-1231``, so the error that reached the script carried the
code without the pin's name, which the retry reads from the message. The
ECO's routed result is therefore not measured, and the build still leaves
the stage out.

Vt stage and final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Vt stage took 30.5 min and swapped 5,741 cells: 2,106 swaps from SLVT to
LVT and 4,600 from LVT to RVT over two sweeps each, some cells taking both.

======================================  ===========================  ===========================
tile (flow's timing, sign-off's way)    before the Vt stage          after it (final database)
======================================  ===========================  ===========================
setup at SS, func                       -18.99 ps, TNS -0.267 ns     -18.86 ps, TNS -0.258 ns
hold at FF, func / shift                +8.8 / +5.5 ps               +8.8 / +5.5 ps
leakage at SS, func                     959.2 uW                     815.7 uW (-15.0%)
cells by threshold                      SLVT 8,033, LVT 16,446,      SLVT 5,927 (8.8%), LVT
                                        RVT 42,670                   13,952, RVT 47,270 (70.4%)
                                                                     of 67,149
======================================  ===========================  ===========================

Of the risk paths that the Vt notes name, the column loop's setup fell from
+64.0 to +16.4 ps (above the 10 ps margin) and its hold rose from +20.6 to
+25.6 ps, the feeder bus stayed at -5.2 ps setup and +30.0 ps hold, and the
offset and threshold fan-out went from -1.1 to -0.2 ps setup.

Sign-off on the final tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rast_tile.toml --only slack,clocks,electrical`` (2
cores, 8.5 min) on r18's final database:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 507 s
           fail slew/func/SS: 36 pins over; worst _068856_/A 0.3376 ns (at most 0.32), _068857_/A1 0.3375 ns (at most 0.32)
           fail slew/shift/SS: 36 pins over; worst _068856_/A 0.3376 ns (at most 0.32), _068857_/A1 0.3375 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed, 508 s
           fail setup/func/SS: -0.01886 ns (at least 0), u_staging.g_slice[3].pointer_copy[0]$_SDFFE_PN0P_/QN to
             u_table.g_slot[8].u_gate.u_icg/ENA; 32 of 8646 endpoints miss, by 0.2575 ns in all

The clocks group passed (10 of 10 items, 1,368 s), with the electrical and
slack groups above.

The 36 pins over the slew limit are loads of one net, ``net13549``, which a
placement buffer (``place13550``) drives to 104 loads. The Vt stage had
taken it to ``BUFx5_ASAP7_75t_R``; before the stage the ECO stage's session
counted no pin over the limit on the routed database. The Vt stage checked
the slack of every path through and beside a swapped cell, but not the slew
that the cell gives its loads. It now does: a cell keeps its threshold
where a load's slew would pass 90% of the 0.32 ns limit after the swap
(``VT_SLEW_LIMIT``, ``VT_SLEW_MARGIN``).

The stage was run again with the slew rule on a copy of r18's filled tile
(2 threads): it swapped 5,744 cells and left ``place13550`` at LVT. Its
final report was not reached (the copy's final stage saw its synthesis as
out of date and was stopped), so the check was made in a timing session of
its own on r18's filled database and SPEF with each swap list applied, the
func constraints and a 320 ps limit at SS: r18's list gives the same 36 pins
over, worst 337.64 ps at ``_068856_/A`` as sign-off read, and the new list
gives none.

Timeline
~~~~~~~~

==================================  ========  ============  =======
stage                               start     time          threads
==================================  ========  ============  =======
tile global route (repair)          01:20     47.0 min      14
tile detailed route                 02:08     136.5 min,    14
                                              of which 62
                                              held stopped
tile fill                           04:24     0.4 min
tile Vt stage                       04:24     30.5 min      2
tile final report and GDS           04:55     5.0 min       14
tile Vt check, both modes           05:00     9.8 min       2
tile views, one session a corner    05:10     2.9 min       14
top tree (on r18's tile views)      05:13     10.1 min      10
top global route                    05:23     running       10
==================================  ========  ============  =======

The tile's full sign-off run started at 05:13 and was stopped, since it
would not have ended before this record; its slack, clocks and electrical
groups ran on their own above. From global route to views the tile took
3 h 52 min here, or 2 h 50 min without the hour that its detailed route was
held. With synthesis, placement and the tree (about 45 min in r16 and r17),
the tile reaches its views in about 3 h 35 min.

Not run
~~~~~~~

- The tile's bench, mutants, gate-level, DRC, LVS and the other groups of
  its sign-off on r18; the project's checks on r18.
- The top's detailed route and sign-off on r18's tile views. Its tree
  stage read +20.1 ps (2,893 hold buffers) and its global route's repair
  +20.06 ps setup and +15.0 ps hold (637 buffers), as r16's did; the stage
  was still running when this record was written.
- One clean ``make signoff`` in a single invocation.
