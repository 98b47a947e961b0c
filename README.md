# groningen-rast

groningen-rast is the polygon-to-mirror rasterizer of a maskless direct-imaging
controller: one hard macro per 512-column stripe of a 2560 x 1600 micromirror
array, on ASAP7 at 1.125 GHz. Trapezoid records arrive on a 128-bit AXI4-Stream
ingress, are warped onto the tilted mirror grid, clipped and split into
row-bounded pieces, and filed into eight bins of 256 words, one SRAM per
64-column tile. Every frame the eight hardened tiles (`rast_tile`) replay their
bins, compute the exact covered area of each mirror cell, threshold it, and the
top (`rast_top`) joins the fragments into one 512-bit row per valid/ready
transfer.

![rast_top after routing: two columns of four tiles, shown as their abstracts, with the SRAMs, the front end and the row join routed in the spine](doc/images/rast_top_routed.png)

The picture is the flow's own final routing image (OpenROAD-flow-scripts'
final report) of run r25v, copied as it was written.

Both levels pass their sign-off on the current RTL (`1985347`), with the top
built on the tile's views ([r25](runs/r25_make_signoff.rst)). r25 is `make
signoff` on a copy of r24's build, restarted by the build's own dependencies
where inputs changed: the tile at its Vt stage, the top from synthesis. The
tile: SIGNOFF PASS at `rast_tile`, 27 groups, setup +2.75 ps at SS, hold
+6.1 ps in func and +5.4 ps in shift at FF, port register skew 30.1 ps, drop
0.66%, 18.61 mW, mutant draw 26 of 30 and 16 of 20. r25's top failed on one
shift hold path (-0.95 ps into a scan input), which the Vt stage's functional
session could not see; the stage now rescues shift hold as well, and r25v,
the stage, final report and GDS redone on a copy of r25's filled top, passes:
SIGNOFF PASS at `rast_top`, 29 groups, setup +7.37 ps at SS, hold +2.02 ps
at FF in both modes, port register skew 40.9 ps, drop 1.70%, 226.3 mW, mutant
draw 27 of 30 and 19 of 20 (estimates on the tile's views and the SRAM's
typical model). Three faults in the closure flow were found on r24 and
mended for r25: the Vt stage read its extraction for the slow corner only
(28 ps of clock at FF), the tiles' timing views omit the OCV inside a tile
from their input checks (the top's constraints now carry it at the tiles'
clock pins), and the hand-off views counted the constraints' driving buffer
into every input arc. `signoff/pending` lists every open item with its
latest figure. The tables below still give earlier runs' figures where r25
is not named.

## RTL freeze

The RTL is frozen at commit `eb3af77`. A later RTL change needs a reason from
a report, a review or a failing test. Six have been made since:

- Each feeder compares against its own register of the new word's start row
  (`d651387`), because the binner's word bus crossed the die into the compare
  in one cycle (-143.1 ps placed in r08). At placement the feeders' paths went
  to +50.5 ps.
- The warp's vertex target register keeps its binary code (`761825e`).
  Synthesis had recoded it one-hot as a state machine, and the sign-off `rtl`
  check then found 259 warp registers without a matching next state (r08).
- The tile's prep stage forms the x of both word kinds side by side and lets
  the partial flag choose last (`98c7495`), because the flag's 109 loads sat
  ahead of the offset subtraction and missed setup by 45.5 ps on 101
  endpoints in r11's sign-off. The module was proved equal to the previous
  one (Yosys `equiv_induct`), and r12's sign-off has no path from that flag
  among its misses.
- The tile edge forms the Booth digits of its crossing-height and column
  products a stage ahead and registers them in place of the multiplicands
  (`77a9e3a`, first built as `9ef7679` and `6489294`), because r12's
  sign-off missed setup by 54.6 ps on the left edge's crossing-height
  product, which held 775 ps of logic. The new multipliers were proved equal
  to the previous ones in Yosys, and the tile bench's output is equal bit for
  bit ([r13 to r15](runs/r13_edge_digits.rst), `doc/design_review.rst`,
  "Changes after the RTL freeze"). On the same flow, r17 with the previous
  RTL still read -60.5 ps on that path after the tree stage.
- Each table slot's clock gate opens on a read or at the tail slot, from
  registers only (`ac86309`), because r18's sign-off missed setup on 11
  slots' gate enables (-19.0 ps), which the write request reached after
  533 ps of staging compare. `make check-table-gate` proves by k-induction
  that the head and every slot below the count equal those of the previous
  table, that the sequencer never reads it empty and that the count stays at
  most 16. In r20 the gates are off the failing paths.
- The top's front end mends three faults that the testbench now catches
  (`1985347`, `doc/design_review.rst`, "Changes after the RTL freeze"). The
  parser frees its record register when the warp takes the record during a
  fabric reset, which had filed the record twice (`flush`). The warp judges
  its range on the rounded vertex, so a vertex that rounds to -2^31 is kept
  (`warprange`). The parser clears its two flags when the binner executes a
  status clear, after the running frame, and keeps those raised by later
  packets (`clearorder`).

With the Booth digits, the top's mutant draw moved, and two of its mutants
(15 and 18) are equivalent but their proofs take about as long as the
sign-off command's CPU limit of 92 s: the draw read 24 of 30 with a flow run
beside it, 25 alone at -j 6 and 26 alone at -j 2 (the bar is 26), and 24
twice during r16, at -j 6 with `patience = 2` and at -j 2. `patience`, which
the command documents as multiplying every tool's time-out, left the proofs'
CPU limits as they were. The other four survivors were interpolation and
table faults (3, 20, 24) and one that changes no output (16). The bench's
`thin` case now holds one-row bars in every tile whose edge widths sit just
past a reciprocal segment's start, where the interpolation digits' faults (3
and 20) wrap the product and move the slope by about 2%, and r23's draw
caught 27 of 30. The table fault (24) moves the reciprocal by at most 2 units
of 2^-17, within the specification's area bound, and 15 (a clock gate's
test enable stuck at 1 in tile 2) only opens the gate of registers that are
read once their value is the same either way. The result depends on
the load, so a row in `signoff/pending` can't hold it (the command fails a
row under which nothing fails). The test command therefore leaves the
mutant draws out, `make mutants` runs them alone, and each level's sign-off
in `make signoff` runs its own: a top sign-off whose draw reads under 26 is
SIGNOFF FAIL on mutants alone. The tile's draw passed with the new RTL
(r16's tile sign-off).

The outlines that the 58% starting utilization of the tile gives (tile r07
to r09, top r09) are fixed in the flow:

| level | core | die | die area |
|---|---|---|---|
| `rast_tile` | 122.74 x 122.85 um | 124.90 x 125.01 um | 15,614 um2 |
| `rast_top` | 323.84 x 506.79 um | 328.16 x 511.11 um | 167,725 um2 (0.168 mm2) |

## Targets and results

Figures come from the runs in [runs/index.rst](runs/index.rst), named in each
row. Cycle counts come from simulation of the RTL. Sign-off figures are from
`signoff run` on the routed, extracted levels: the tile's slack, clocks and
electrical groups from r18 (the current RTL), its other groups from r12 in
full (the previous RTL), the top's from r12 on its slack, clocks,
electrical, ir, power and macros groups,
and from r11 for the rest (without its bench, coverage and mutants, whose RTL
is r09's). The top's
figures rest on the tile's timing views and the SRAM's typical-only model, so
its timing, power and drop are estimates.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| frame time, full table (`FIGURE frame_cycles`) | 28,800 cycles | 28,800 | r04, `+test=workload`, again in r09's sign-off |
| frame packet to last row (`FIGURE frame_total_cycles`) | 35,156 cycles | 28,845 | r04, again in r09's sign-off |
| bin read to tile input register | 5 cycles | 3 | `make check-latency`, r12 |
| last entry of a row to `row_valid` | 9 cycles | 9, at every row | `make check-latency`, r12 |
| line and branch coverage | 90% | top 99.2% lines, 98.5% branches; tile alone passes | `make bench`, r09 sign-off |
| tile cells at `AET_DEPTH` 16 | corrected plan about 61,000; size check at most 78,000 (1.5 times 52,000) | 61,687, met (60,985 before the prep stage's two added subtractors) | r12 (r07 to r11 before) |
| top's own cells | corrected plan about 41,000; size check at most 51,000 (1.5 times 34,000) | 41,031, met | r09 (40,443 in r07, before the feeder registers) |
| placed setup at SS, ideal clocks | within about 5% of the period | tile -23.5 ps, top +10.6 ps | r12 |
| setup slack at SS, tile | met | +2.75 ps (`u_right_edge.ramp_group[30]` to a column's `code_q[9]`), met (the ECO round took -44.5 to -11.8 ps, the Vt stage's rescue the rest) | r25 sign-off ([r25](runs/r25_make_signoff.rst)) |
| setup slack at SS, top | met | +7.37 ps, met at every corner and mode (the ECO rounds left -15.85 ps, the Vt stage's rescue took it) | r25v sign-off (estimate) |
| hold slack, tile | met | met in both modes: +6.1 ps in func and +5.4 ps in shift at FF | r25 sign-off |
| hold slack, top | met | +2.02 ps at FF in both modes, met (r25 before the shift hold rescue: -0.95 ps in shift into `u_feeder_4.feed_data[118]/SI`) | r25v sign-off (estimate) |
| flat timing across both levels | met | setup +2.8 ps at SS, hold +2.0 ps at FF in both modes, met (r24: hold -8.1 ps across the tile port `frag_credit`, before the tiles' clock pins carried the OCV that their views omit) | r25v, `make check-flat-timing` |
| slew at the register and gate pins | 0.32 ns | tile: 36 pins over at SS (0.338 ns) after the Vt stage took a 104-load buffer to RVT, missed; the stage now keeps slew 10% under the limit, and its new swap list gives no pin over in the project's own timing session (not yet through sign-off); top 0.342 ns on 11 pins at SS (r11: 2, r09: 74), missed | r18 sign-off and its Vt rerun; top r12 sign-off |
| scan enable slew at placement | | tile 144.6 ps, top 136.3 ps (302.4 and 208.1 ps before) | r10 |
| port register skew | 44.4 ps | tile 30.1 ps, top 40.9 ps at SS, met | r25 and r25v sign-off |
| clock slew at TT | 60 ps | tile 30.6 ps, top 36.4 ps, met | r25 and r25v sign-off |
| scan chains | about 1,000 flops each | top 942 and 943 (core), 525 and 526 (fabric); tile 1,063 and 1,064, over | r09 |
| scan shift through every chain | every chain | tile 8 of 8, top 74 of 74 (tiles linked, longest 1,070 flops), on the routed netlists | `make check-scan-tile` and `check-scan-top`, r24 |
| tile starting utilization | 58% | 57.9% at the floorplan, in the frozen outline | r11, `make check-floorplan-final` |
| channels between tiles | at most 12 um | 2.19 um | r07 to r09 |
| reserved M7 | one third, bands of at most about 8 um | 0.333, no signal wire in the bands | r11, `make check-floorplan-final` |
| global routing overflow | none | none at either level | r12 |
| detailed routing | no violations | none at either level (top: 9,220 to 0 in 58 min, tile in 82 min) | r12 |
| DRC and LVS | no class beyond a stock block's | both pass at both levels | r25 and r25v sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | tile 26 of 30 and 15 of 20 (r12 sign-off), passed with the Booth digits (r16 sign-off); top with the Booth digits 24 to 26 of 30 depending on the load (two equivalent mutants' proofs at the command's CPU limit), top before them 26 of 30 and 18 of 20 (r09) ; top in r22's sign-off 25 of 30 (83.3%), failed; top in r23's sign-off 27 of 30 and 19 of 20, passed (the bench's `thin` and `malformed` cases catch 3, 20 and 106); r24: tile 26 of 30 and 16 of 20, top 27 of 30 and 19 of 20, passed; r25: tile 26 of 30 and 16 of 20, r25v: top 27 of 30 and 19 of 20, passed | `make mutants`, r16, r22, r23, r24, r25 and r25v sign-off, [tile mutants](runs/tile_mutants.rst) |
| clock skew at the registers (P1 to P99, SS) | | tile 76.9 ps (r08's tree); top 102.8 ps at the tree stage | r09, clock report |
| SLVT at most 25%, RVT at least 30% of cells | per level | tile 16.1% and 59.2% of 71,675 cells, top's own 4.6% and 66.8% of 51,492 (by area 13.2% and 44.4%, 3.7% and 42.8%); met | r11, `make check-vt-mix` |
| the same after Vt recovery | per level | tile 10.4% and 69.3% of 68,085 cells (`make check-vt-mix`, r25); top's own 1.8% and 76.3% of 52,952 (the Vt stage's report, r25v); met | r25 and r25v, [doc/vt_mix.rst](doc/vt_mix.rst) |
| leakage after Vt recovery, without losing slack | | tile -15.5% at SS (1,055.7 to 892.0 uW), setup -11.8 to +2.8 ps (the rescue), hold at FF 6.3 to 6.1 ps; top's own -19.1% (608.0 to 491.9 uW, estimate), setup -15.8 to +7.4 ps, hold at FF -4.3 to +2.0 ps in both modes (the hold rescues); the stage's check passes at both levels | r25 and r25v, [doc/vt_mix.rst](doc/vt_mix.rst) |
| static IR drop | 1.0% tile, 2.0% top | tile 0.66%; top 1.70% (estimate), met | r25 and r25v sign-off |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the ASAP7
platform, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command: the model's own checks, the testbench with its coverage, the testbench's runs again from a random start (`make check-random-start`), the tile through detailed placement with its checks and the floorplan and scan targets (every target but the chain length that `signoff/pending` lists as `tile_scan_chains`), and `signoff run --early` at both levels; the mutant draws are left out (see RTL freeze) |
| `make mutants` | the mutant draws of both levels, alone, at two threads |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile`, `make top` | each level through detailed placement, with the floorplan check and a layout picture |
| `make flow-tile-clock-report`, `make flow-top-clock-report` | insertion delay and skew at each level's registers (and the tiles' flops at the top) on the tree's database |
| `make signoff` | both levels from a clean build to GDS, with the Vt recovery stage between fill and the final report, `signoff run` at each level (mutant draws included), the project's own checks and the hand-off views; takes hours |
| `make views` | the hand-off views of both levels into `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of each mode), with the check of the top's LEF against the reserved M7 bands and the top's Liberty timed against its netlist |
| `make vt-doc VT_RUN=...` | writes [doc/vt_mix.rst](doc/vt_mix.rst) from the Vt recovery stage's reports |
| `make checks` | the project's own checks: scan shift through every chain at both levels, the proof that every scan enable register follows `scan_en`, a four-state reset run, the testbench's runs from a random start, the two latencies, the top multiplier's registers against the RTL, flat timing across both levels, the Vt mix, the Vt stage's figures after against before, and the final floorplan |
| `python3 tests/tile/run_tile.py --seed 1`, `make -C tests/top bench smoke`, `make -C tests/fe bench` | unit benches of the tile, the back end (with the smoke test of the whole top) and the front end |

Build outputs go to `build/`, which may be a link to a scratch disk.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, the pipeline, clocks, timing budget and test
- [doc/interface.rst](doc/interface.rst): ports, packets, resets and outcomes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [doc/vt_mix.rst](doc/vt_mix.rst): the Vt budget, the recovery stage and its margins, with its figures (generated)
- [doc/eco.rst](doc/eco.rst): the ECO stage after routing, its rounds and margins
- [doc/integration.rst](doc/integration.rst): outline, pins, reserved bands, power, clocks, budgets, scan and the views for the chip team
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Open items

Misses that stand are listed in `signoff/pending`, each with its figure and
run: the tile's scan chains of 1,064 flops, and reloads during replay. The
top's hold, port register skew, flat timing and view read-back, open after
r24, are met in r25 and r25v. The tile's hand-off views (`make views`) are
not the views that the top's flow and sign-off read (the flow's abstract
step): on r24 the hand-off fast view put every clock-to-output arc 14.7 to
19.4 ps later, and flat timing agrees with the flow's view within 4.4 ps on
the one output path compared; that difference is open. The
top's `rtl` check passes with the multiplier's four flattened row registers
(`rows_1_q[0][11]` to `[0][14]`, which r24's synthesis names `rows_1_q[139]`
to `[142]`) listed under `[[retimed]]`, as the command's own note advises:
the 8 registers that they feed rest on its random cycles rather than a proof.
Synthesis picks these bits anew when the front end changes, so the list
follows the netlist. A SAT proof had shown two of them equal to the RTL's
next states on r09's netlist ([multiplier rows](runs/multiplier_pairing.rst)),
and `make check-multiplier` compares every register bit of the multiplier's
data path in the final netlist with the RTL each cycle (r24: 200,000 cycles,
77,198,842 register bits, no difference).

The Vt stage's hold rescue times the functional mode; a register that
launches shift paths under the target before the stage takes a higher
threshold too, judged on the shift report from before the stage, so shift
misses through a cell that the functional session moves are seen only by the
stage's check afterwards. With the extraction read at each corner, the
stage's timing equalled sign-off's on r25's top to the hundredth of a ps. The ECO round's
shift session repairs hold timed in shift mode only, so it can slow
functional paths, which the Vt stage's setup rescue takes back.

r12 ([record](runs/r12_routed_both_levels.rst)) moved the prep stage's
partial select behind its subtraction and built the useful-skew step, the
input hold margins and the Vt stage into a routed tile. Its worst path, the
left edge's crossing-height product, held 775 ps of logic; the Booth digits
now formed a stage ahead remove it ([r13 to r15](runs/r13_edge_digits.rst)).
The tree is built on an M5 estimate of its wires ([tile
tree](runs/tile_tree.rst)), and since global routing routes the nets into
registers and gates on M1 to M4, the flow times the built tree on M3 for the
useful skew step and the repair. With both, r18's routed tile misses setup
by 18.9 ps, led by the table slots' clock gate enables: the write decode
(533 ps) reaches gates that the tree clocks 184 ps before the launching
register, through an `OAI21x1` whose 65 ps slew costs the gate 73 ps of
setup. Global routing repairs hold to the tree stage's 15 ps at both levels
(30 ps did not converge on r16's tree), and routed misses are left to the
ECO stage after routing ([doc/eco.rst](doc/eco.rst)), one round at each
level (`ECO_ROUNDS`). The Vt stage now keeps the slew at the pins
that a swapped cell drives 10% under the limit (r18's slew misses).

At the top, the late port registers now hang on feeds of their own and long
leaf nets are split ([top port clock](runs/top_port_clock.rst)), the SRAM
grid's halo lets the spine's straps reach the rails at the SRAMs' edges
(r11's drop on VSS 2.97% read 1.36% with the grid rebuilt), and the flow
states the slew limit so that its margin applies ([drop, slew and write
data](runs/top_drop_slew_write_data.rst)). Routed on the r12 tile's views, the
top's sign-off reads setup -22.0 ps into the feeders' placed flags and the
binner's last rows and hold -8.6 ps at FF from `row_ready` into the row join,
from skew between groups that the new feeds and split leaves moved; its drop
(1.44% on VSS), clock slew (30.2 ps) and macros check now pass. The
tile's abstract now takes one fixed obstruction box, so the top's synthesis,
floorplan and placement run on the placed tile's views beside the tile's
routing, and its layout holds the delivered abstract.

r12's stages took 3 h 32 min for the tile from synthesis to its views (10
route threads), 12 min for the top's early stages beside it, and 1 h 25 min
for the top's tree, routes and fill once the tile's views were written; the
tile's sign-off took 60 min on 4 cores. With the top's Vt stage, final report
and sign-off after that, one clean build does not yet fit the 6 hours. With
the edge's digits the tile's repair shrinks (r15's tree stage took 19 min on
4 threads beside other runs, r12's 27.5 min on 10), and the top now repairs
setup to 20 ps and slew to 70% of the limit at the tree and global route, so
that the routed top keeps r12's margins. In r16 the top, on the routed
tile's views, read +20.1 ps after its tree stage and +20.0 ps after global
routing (2,930 and 505 hold buffers, no overflow), but its detailed routing
had not finished when its record was written, so the top has no routed figures from
the new margins yet. r16's timeline puts one clean build at about 5 h 45 min
([r16](runs/r16_make_signoff.rst)).

The coverage bar is judged by the sign-off command's own coverage check, which
`make bench` runs. Flat timing (`make check-flat-timing`) runs in OpenSTA's
own binary, because OpenROAD's hierarchical link loses the wire of every net
that crosses a tile port when the tiles' SPEFs are read by path. Its port
budgets count from the register that the top's sign-off counts from: a first
session of the top alone, with the tile's timing view, names the top's
register nearest its own registers' mean arrival, and the flat session reads
the SDC with it (`RAST_REFERENCE_PINS`). Flat, the mean would take in the
tiles' flops, 77 ps later at SS than the top's own in r22.

`make check-random-start` builds the testbench with Verilator on its own
and repeats each of its twelve runs with every variable's initial value drawn
at random (`+verilator+rand+reset+2`), under seeds 1 and 2. The sign-off
bench starts every variable at zero, so a variable that nothing drives reads
as a constant zero there, and a missing constant assignment passes; from a
random start the variable keeps a random value and the mirror bits it feeds
differ from the model's. The check needs only the sources, and the test
command runs it after the sign-off bench, on the same six cores (about 1 min).

The testbench holds fifteen tests in the twelve runs that the sign-off tool
allows, so `flush`, `warprange` and `clearorder` share a run with `resets`,
`malformed` and `overflow` (`+test=resets,flush`), each test starting from its
own reset. The runs' wall times add up to 31 s in the sign-off bench check,
against the 40 s that it aims at, and more on a loaded machine. They simulate
623,000 core cycles, and loading records through the front end's shared
arithmetic, at about 230 cycles a record, takes about half of them
(`thresholds` alone loads 520 records).

