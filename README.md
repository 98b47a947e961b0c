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

![rast_top after placement: two columns of four tiles, with the SRAMs, the front end and the row join in the spine; the pink bands are the reserved M7 tracks over the tiles](doc/images/rast_top_place.png)

The picture is drawn by `flow/scripts/layout_image.tcl` (`make top`) from run r03.

The design is not signed off. It is at the trial-netlist stage: full-size RTL,
tested against its specification and reference model, synthesized and placed at
both levels. Timing, size and the mutation bar are still open, as the table
shows, and nothing has been routed.

## Targets and results

Figures come from the commit that carries this table, from the runs in
[runs/index.rst](runs/index.rst). Cycle counts come from simulation of the RTL;
timing is after placement at SS with ideal clocks, before the clock tree and
routing, so it is an early estimate.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| frame time, full table (`FIGURE frame_cycles`) | 28,800 cycles | 28,800 | r04, `+test=workload` |
| frame packet to last row (`FIGURE frame_total_cycles`) | 35,156 cycles | 28,845 | r04, `+test=workload` |
| bin read to tile input register | 5 cycles | 3 | `make -C tests/top smoke` |
| last entry of a row to `row_valid` | 9 cycles | 9, at every row | `make -C tests/top smoke` |
| tile cells at `AET_DEPTH` 16 | about 26,000, at most 52,000 | 61,700, missed | r02 |
| top's own cells | about 17,000, at most 34,000 | 40,400, missed | r03 |
| placed setup slack at SS, tile | within about 45 ps of met at this stage | -126.8 ps, missed | r02 |
| placed setup slack at SS, top | within about 45 ps of met at this stage | -134.9 ps on scan enable at speed, -25 ps functional, missed | r03 |
| tile starting utilization | 58% | 58% (61% after placement) | r02 |
| channels between tiles | at most 12 um | 2.2 um | r03 |
| reserved M7 | one third, bands of at most about 8 um | 0.333, widest band 4.2 um | r03 |
| mutants caught | 26 of 30, 14 of 20 in control | 24 to 26 of 30, 16 to 17 of 20 | r04 |
| hold at FF, setup and hold in `shift` | met | not yet run | |
| SLVT at most 25%, RVT at least 30% | per level | not yet run | |
| static IR drop | 1.0% tile, 2.0% top | not yet run | |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the ASAP7
platform, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command: the model's own checks, the testbench with mutants, the tile through global placement with its checks, and `signoff run --early` at both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile`, `make top` | each level through detailed placement, with the floorplan check and a layout picture |
| `python3 tests/tile/run_tile.py --seed 1`, `make -C tests/top bench smoke`, `make -C tests/fe bench` | unit benches of the tile, the back end (with the smoke test of the whole top) and the front end |

Build outputs go to `build/`, which may be a link to a scratch disk.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, the pipeline, clocks, timing budget and test
- [doc/interface.rst](doc/interface.rst): ports, packets, resets and outcomes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Open items

Misses that stand are listed in `signoff/pending`, each with its figure. The
testbench's twelve runs take about 45 s together in the sign-off tool's count,
over the 40 s that it aims at, because every frame is at least about 24,000
core cycles and the RTL simulates at 3,400 to 5,400 cycles a second.
