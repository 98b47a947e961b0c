r23: the top's hold and port skew closed in the Vt stage
=======================================================

r23 is r22's top again from its filled database (``6_1_fill.odb``, after the
ECO round), on t22v's tile views, through the Vt stage of ``1648f23``, the
final report and GDS, the Vt check, the views and the project's checks, and
``signoff run --record``, first from a checkout of ``5303b66`` and then from
``9c1b219``. Nothing was routed again: every change of the stage is a
threshold swap.

r22's sign-off had left two timing items open on the top. Hold at FF missed
by 3.39 ps on 9 endpoints in both modes, all into the command stage's gated
data registers (``u_front_end.u_command.cmd_data``), whose clock branch
arrives 75 ps after the splitter's leaf. The paths held two RVT gates behind
the launching register, so no threshold was left on the logic, but the
launching registers were LVT. Port register skew read 45.2 ps against
44.4 ps: the row join's slice registers of tiles 5 and 6, behind their clock
gates, were clocked 45 ps before the mean, which no feed of the tree stage or
the ECO's clock trim reaches.

Two steps were added to the Vt stage, ahead of the recovery:

- A clock gate's branch whose port registers lie more than 38 ps from the
  mean arrival of their clock's registers, at SS or FF, takes its buffers one
  threshold higher (early) or lower (late), where every register of the
  branch has 13 ps of shift hold or more before the stage.
- Cells on paths under 2 ps of hold at FF take the next higher threshold, the
  launching register included, where setup at SS keeps its 10 ps margin.

The stage's own lines (``vt_recover.log``, slow and fast corners loaded)::

  vt trim: u_row_join.g_tile\[5\].u_slice_gate.u_icg, 64 port registers at -47.2 to -45.8 ps (SS) and -34.6 to -33.7 ps (FF) from the mean, 9 of 9 buffers moved, then -28.7 to -27.2 and -29.9 to -29.1 ps
  vt trim: u_row_join.g_tile\[6\].u_slice_gate.u_icg, 64 port registers at -46.0 to -41.1 ps (SS) and -33.1 to -29.6 ps (FF) from the mean, 9 of 9 buffers moved, then -26.6 to -21.6 and -28.1 to -24.6 ps
  vt rescue: 91 cells rescued, worst setup at SS 7.76 ps
  vt hold rescue: pass 1, 36 endpoints under 2 ps at FF (worst -3.88 ps), 35 cells to a higher threshold, 0 returned
  vt hold rescue: pass 2, 4 endpoints under 2 ps at FF (worst -0.66 ps), 4 cells to a higher threshold, 0 returned
  vt hold rescue: 39 cells, worst hold at FF 2.22 ps
  vt recovery: final check 1, 0 of 5750 swapped cells miss the margins
  vt recovery: 5898 cells swapped

The committed script, rerun on the same database after its two rescue checks
were merged into one procedure, wrote the same swap list byte for byte.

The sign-off command's lines
----------------------------

From ``5303b66`` (the new bench, the ``rtl`` row still in
``signoff/pending``)::

  SIGNOFF OPEN rast_top (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  rtl          5 of 6 items passed, 1987 s
  note: 3 registers of the RTL have no partner: u_front_end.u_arith.u_multiplier.rows_1_q[0][16], u_front_end.u_arith.u_multiplier.rows_1_q[0][14], u_front_end.u_arith.u_multiplier.rows_1_q[0][13]
  note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Synthesis flattens the multiplier's row registers into one vector, and the
command pairs every row bit but these three (``runs/multiplier_pairing.rst``
has the netlist lines and the proof that their next states equal the RTL's).
``9c1b219`` lists the three RTL registers under ``[[retimed]]`` with that
reason, as the note advises, and removes the ``tool:`` row. ``signoff run
--only rtl`` on the same database then read::

  PASS  rtl          7 of 7 items passed, 404 s
  note: not a full proof: 6 of 28871 compare points rest on 20000 random cycles (u_front_end.u_arith.u_multiplier.carry_2[14], u_front_end.u_arith.u_multiplier.carry_2[15], u_front_end.u_arith.u_multiplier.carry_2[17] and 3 more)

From ``9c1b219`` (``--record``)::

  SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS 0.007848 ns, u_front_end.u_ingress.read_pointer[0] to u_front_end.u_parser.decoded_ok/D
  hold/func/FF 0.002731 ns, u_front_end.u_splitter.x_row[7] to u_front_end.u_command.cmd_data[58]/D
  hold/shift/FF 0.000652 ns, u_front_end.u_splitter.plan_bottom[12] to u_front_end.u_command.cmd_data[117]/SI
  port_skew/func/SS/clk: 0.029001 ns (at most 0.044445), u_row_join.g_tile[2].slice_q[20] at 0.4975, mean 0.5265; 0 of 569 port registers over
  port_skew/func/FF/clk: 0.032391 ns (at most 0.044445), u_row_join.g_tile[5].slice_q[21] at 0.3228, mean 0.3552
  slew/func/TT: 29.209 ps (at most 60)
  mutants all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent); control: 95 %, 19 of 20 caught
  rtl: 7 of 7 items passed; not a full proof: 6 of 28871 compare points rest on 20000 random cycles

Drop reads 1.47% and power 225.9 mW (214.1 mW of it in the macros). DRC (the
deck on 344 windows), LVS, gate-level simulation, crossings and the bench
pass. ``runs/signoff.csv`` holds this run's top figures (``--record``). The
survivors of the draw are 15 (a clock gate's test enable stuck at 1, whose
registers are read only once they hold the same value either way), 16 (a
sequencer term that changes no output) and 24 (a reciprocal table bit, at
most 2 units of 2^-17), and 109 in the control draw (timing only).

=====================================  ==========================  ==========================
item                                   r22                         r23
=====================================  ==========================  ==========================
setup at SS, func                      +7.85 ps                    +7.85 ps
hold at FF, func                       -3.39 ps (9 endpoints)      +2.73 ps
hold at FF, shift                      -3.39 ps (9 endpoints)      +0.65 ps
port register skew at SS               45.24 ps (42 of 569)        29.00 ps (0 of 569)
top's own leakage at SS (stage)        627.3 to 501.6 uW           627.3 to 498.3 uW
mutant draw                            25 of 30                    27 of 30
=====================================  ==========================  ==========================

Shift hold at FF is met by 0.65 ps, into a scan input of the same command
data registers (``cmd_data[117]``): the hold rescue times the functional
mode only, where scan inputs are not checked. The stage's own timing, with
three corners loaded, reads shift hold at FF at -1.52 ps after the stage (before: -3.88 ps), which
``make check-vt-stage`` accepts as no loss against the figure before.

The project's checks on r23
---------------------------

- Passed: scan shift through every chain (tile 8 of 8, top 74 of 74,
  longest 1,070 flops), four-state reset, both latencies (3 and 9 cycles),
  ``make check-multiplier`` (200,000 cycles, 77,198,842 register bits), the Vt
  mix (top's own cells SLVT 1.8%, RVT 76.6% of 54,203), the final floorplan
  (tile utilization 57.4% at the floorplan), ``make check-vt-stage`` at both
  levels, and the top's abstract against the reserved M7 bands.
- Flat timing passed in both modes at SS and FF, with the top's port budgets
  counted from the register that the top's sign-off counts from (a session of
  the top alone with the tile's view names it: 7,546 registers, mean 526.5 ps
  at SS, ``u_binner.bin_length[34]``, as sign-off). Func: setup +0.4 ps at SS
  (the tile's own path), hold +2.7 ps at FF, across the tile ports +17.4 ps
  setup at SS and +2.7 ps hold at FF. Shift: hold +0.7 ps at FF and +9.9 ps at
  SS. On r22 the same session had read -26.7 ps at SS from ``row_ready``
  against the flat mean, which takes in the tiles' flops.
- Failed: the top's timing view read back against its netlist, ``row_ready``
  10.76 ps in setup and 10.09 ps in hold apart against 5 ps (r22 the same);
  the other ports agree within 4.1 ps.

The flat check's new reference session was seen to fail on a bad input: with
the SRAM's Liberty named in place of the tile's view it stops with "FAIL:
u_tile_0 is not the tile's timing view", and the flat session without the
reference stops with "FAIL: reference registers: RAST_REFERENCE_PINS is not
set". The first of these also showed that the link check let a black box
pass (OpenSTA gives its Liberty cell as NULL), which the check now catches.

Timeline
--------

=================================  ========  ==========  =======
stage                              start     time        threads
=================================  ========  ==========  =======
top Vt stage (recovery session)    06:12     6.4 min     8
top final report and GDS           06:19     7.7 min     12
top views and view checks          07:02     14.6 min    2
project's checks                   07:02     94 min      2
top sign-off (``5303b66``)         07:09     86.1 min    8
top sign-off, rtl only (``9c1b219``)  08:28     6.7 min     3
top sign-off (``9c1b219``)         08:41     76.8 min    8
=================================  ========  ==========  =======

The Vt stage's reports before the swaps (25 min with the first, failed
recovery session) came from 05:59. A first sign-off of the same database from
the stage's working tree (06:26 to 07:09) passed slack and clocks and was
stopped once the new bench was committed, so that the draw would run on it.

Not run
-------

- One ``make signoff`` of both levels from a clean checkout.
- The tile's Vt stage with the new steps: the tile is t22v's. On the tile the
  hold rescue finds no path under 2 ps in the functional mode (+12.6 ps at
  FF), and the trim would move a gate's branch only if the stage read its port
  registers more than 38 ps from the mean (sign-off: 36.7 ps at most).
