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

![rast_tile after placement](doc/images/rast_tile_place.png)

The design is not signed off. It is at the trial-netlist stage: full-size RTL,
tested against its specification and reference model, synthesized and placed at
both levels. Timing and size are still open, as the table shows.

## Targets and results

Figures come from commit `COMMIT` unless a row says otherwise. Runs are
described in [runs/index.rst](runs/index.rst).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| frame time, full table (`FIGURE frame_cycles`) | 28,800 cycles | 28,800 | bench `+test=workload` |
| frame packet to last row (`FIGURE frame_total_cycles`) | 35,156 cycles | 28,844 | bench `+test=workload` |
| bin read to tile input register | 5 cycles | 3 | `tests/top` smoke test |
| last entry of a row to `row_valid` | 9 cycles | 8 | `tests/top` smoke test |
| tile cells (`AET_DEPTH` 16) | about 26,000, at most 52,000 | TILE_CELLS | TILE_RUN |
| top's own cells | about 17,000, at most 34,000 | TOP_CELLS | TOP_RUN |
| placed setup slack at SS, tile | 0 (this stage: about -45 ps) | TILE_WNS | TILE_RUN |
| placed setup slack at SS, top | 0 (this stage: about -45 ps) | TOP_WNS | TOP_RUN |
| hold at FF, setup and hold in `shift` | met | not yet run | |
| SLVT at most 25%, RVT at least 30% | per level | not yet run | |
| tile starting utilization | 58% | TILE_UTIL | TILE_RUN |
| channels between tiles | at most 12 um | CHANNEL | TOP_RUN |
| static IR drop | 1.0% tile, 2.0% top | not yet run | |
| mutants caught | 26 of 30, 14 of 20 in control | MUTANTS | CI |

## Using it

The project needs these tools on the machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (`FLOW_HOME`), the ASAP7
platform, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command: the model's own checks, the testbench with mutants, the tile through global placement with its checks, and `signoff run --early` at both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile`, `make top` | each level through detailed placement, with the floorplan check and a layout picture |
| `make -C tests/tile`, `make -C tests/top`, `make -C tests/fe` | unit benches of the tile, the back end and the front end |

Build outputs go to `build/`, which may be a link to a scratch disk.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic, the pipeline, clocks, timing budget and test
- [doc/interface.rst](doc/interface.rst): ports, packets, resets and outcomes
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and what covers each
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Open items

Misses that stand are listed in `signoff/pending`.
