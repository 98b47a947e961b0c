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
final report) of run r08, copied as it was written.

The design is not signed off. Its RTL is frozen (below), and both levels have
been taken from a clean build through scan, clock trees, routing, fill and
GDS, and through a full `signoff run` each (r08). Neither run passes: timing,
slew, port skew, size and the tile's mutation bar are still open, as the table
and `signoff/pending` show.

## RTL freeze

The RTL is frozen at commit `eb3af77`. A later RTL change needs a reason from
a report, a review or a failing test. One has been made since: each feeder
compares against its own register of the new word's start row (`d651387`),
because the binner's word bus crossed the die into the compare in one cycle
(-143.1 ps placed in r08); at placement the feeders' paths went to +50.5 ps.
r08's layouts are of the frozen RTL. The outlines that the 58% starting
utilization of the tile gives (runs r07 and r08):

| level | core | die | die area |
|---|---|---|---|
| `rast_tile` | 122.74 x 122.85 um | 124.90 x 125.01 um | 15,614 um2 |
| `rast_top` | 323.57 x 506.79 um | 327.89 x 511.11 um | 167,587 um2 (0.168 mm2) |

## Targets and results

Figures come from the runs in [runs/index.rst](runs/index.rst), named in each
row, at the RTL freeze unless the row says otherwise. Cycle counts come from
simulation of the RTL. Sign-off figures (r08) are from `signoff run` on the
routed, extracted levels; the top's rest on the tile's timing views and the
SRAM's typical-only model, so its timing, power and drop are estimates.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| frame time, full table (`FIGURE frame_cycles`) | 28,800 cycles | 28,800 | r04, `+test=workload`, again in r08's sign-off |
| frame packet to last row (`FIGURE frame_total_cycles`) | 35,156 cycles | 28,845 | r04, again in r08's sign-off |
| bin read to tile input register | 5 cycles | 3 | `make check-latency` |
| last entry of a row to `row_valid` | 9 cycles | 9, at every row | `make check-latency` |
| line and branch coverage | 90% | top 99.2% lines, 98.5% branches; tile alone passes | `make bench`, r08 sign-off |
| tile cells at `AET_DEPTH` 16 | about 26,000, at most 52,000 | 60,985, missed | r07, r08 |
| top's own cells | about 17,000, at most 34,000 | 40,443, missed | r07 |
| setup slack at SS, tile | met | -53.8 ps (275 endpoints, TNS -3.95 ns), missed | r08 sign-off |
| setup slack at SS, top | met | -7.6 ps (4 endpoints), output -13.8 ps, missed | r08 sign-off (estimate) |
| hold slack, tile | met | -0.2 ps at FF on one endpoint, missed | r08 sign-off |
| hold slack, top | met | -30.3 ps at FF on 294 endpoints, missed | r08 sign-off (estimate) |
| slew at the register and gate pins | 0.32 ns | tile 0.404 ns on 152 scan enable pins; top 0.410 ns on 91 pins, missed | r08 sign-off |
| port register skew | 44.4 ps | tile 50.7 ps, top 105.9 ps, missed | r08 sign-off |
| scan chains | about 1,000 flops each | top 932 to 933 (core), 525 and 526 (fabric); tile 1,063 to 1,064, over | r07, r08 |
| scan shift through every chain | every chain | tile 8 of 8, top 74 of 74 (tiles linked), on the routed netlists | r08, `make check-scan-tile`, `check-scan-top` |
| tile starting utilization | 58% | 58% (67.6% after routing) | r08 |
| channels between tiles | at most 12 um | 2.19 um | r07, r08 |
| reserved M7 | one third, bands of at most about 8 um | 0.333, widest band 3.90 um, no signal wire in the bands | r08, `make check-floorplan-final` |
| global routing overflow | none | none at either level | r08 |
| detailed routing | no violations | none at either level, no antenna violations | r08 |
| DRC and LVS | no class beyond a stock block's | both pass at both levels | r08 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; tile's own draw 26 of 30 and 15 of 20 | `make bench`, [tile mutants](runs/tile_mutants.rst) |
| clock skew at the registers (P1 to P99, SS) | | tile 76.9 ps at 310 ps insertion; top 81.3 ps at 619 ps, tiles' flops within 12 ps of the top's mean | r08, clock report |
| SLVT at most 25%, RVT at least 30% (by area) | per level | tile 13.4% and 44.1%, top 3.3% and 42.9%; met | r08, `make check-vt-mix` |
| static IR drop | 1.0% tile, 2.0% top | tile 0.46%; top 1.26% (estimate); met | r08 sign-off |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the ASAP7
platform, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command: the model's own checks, the testbench with mutants, the tile through global placement with its checks, and `signoff run --early` at both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile`, `make top` | each level through detailed placement, with the floorplan check and a layout picture |
| `make flow-tile-clock-report`, `make flow-top-clock-report` | insertion delay and skew at each level's registers (and the tiles' flops at the top) on the tree's database |
| `make signoff` | both levels from a clean build to GDS, `signoff run` at each level, and the project's own checks; takes hours |
| `make checks` | the project's own checks: scan shift through every chain at both levels, a four-state reset run, the two latencies, flat timing across both levels, the Vt mix, and the final floorplan |
| `python3 tests/tile/run_tile.py --seed 1`, `make -C tests/top bench smoke`, `make -C tests/fe bench` | unit benches of the tile, the back end (with the smoke test of the whole top) and the front end |

Build outputs go to `build/`, which may be a link to a scratch disk.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, the pipeline, clocks, timing budget and test
- [doc/interface.rst](doc/interface.rst): ports, packets, resets and outcomes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Open items

Misses that stand are listed in `signoff/pending`, each with its figure:
both levels' sizes, setup and hold, slew on the scan enable trees, port
register skew, the top's clock slew, the tile LEF
that the top was built with, the RTL change after r08's layout, the tile's
scan chains of 1,064 flops, and reloads during replay.

Next: the top is to be built again from the routed tile's views (its tree was
balanced to the tile's tree-stage views, hence the hold misses at FF), with the
feeder change in; the scan enable trees need shorter leaf nets, the port
registers their own balancing, and the table slots' clock gates earlier
enables. Flat timing has run in the functional mode only (r08: setup
-130.9 ps at SS on scan inputs into the tiles, hold -41.6 ps at FF on the
tiles' outputs into the row join); its shift sessions and the tile-alone
sessions were left out for time, at 20 to 35 minutes a session.

The coverage bar is judged by the sign-off command's own coverage check, which
`make bench` runs. Flat timing (`make check-flat-timing`) runs in OpenSTA's
own binary, because OpenROAD's hierarchical link loses the wire of every net
that crosses a tile port when the tiles' SPEFs are read by path.

The testbench's twelve runs take 39 to 47 s together in the sign-off tool's
count, against the 40 s that it aims at, depending on the other load on the
machine. They simulate 529,000 core cycles, and loading records through the
front end's shared arithmetic, at about 230 cycles a record, takes about half
of them (`thresholds` alone loads 520 records).
