# rast_top: the rasterizer hard macro, with eight rast_tile instances and eight 256x128 SRAMs.
kind = "block"
kit = "asap7"
cells = 34000                  # size check base (synthesis may reach 1.5 times this): twice the first estimate of 17,000; trial synthesis gave about 41,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each tile holds 1.0

[routing]
top_layer = "M7"               # the top routes to M7; M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"                  # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 5.0 # per SRAM, an estimate from the abstract model

[[timing.clock]]
name = "clk"                   # core clock, 1.125 GHz
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"               # fabric clock, 500 MHz, asynchronous, ingress only
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                     # scan shift at 100 MHz on both clock ports
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_axis_*"              # ingress from the host interface across the die
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "row_*"                 # row output to the adjacent mirror formatter
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "sts_*"                 # sticky status flags
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_*"                # scan ports, 20% of the 10 ns shift period each side
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"  # FIGURE frame_cycles: 1600 rows at the steady row interval, full active-edge table
max = 28800                    # (AET_DEPTH + 2) x 1600 at the planned depth of 16

[[goal]]
figure = "bench_frame_total_cycles"  # FIGURE frame_total_cycles: frame start to the last row's transfer
max = 35156                    # one 31.25 us frame at 1.125 GHz

[[goal]]
figure = "die_area_um2"        # outline frozen with the RTL: tiles at 58%, channels and spine as placed
max = 167726                   # 328.16 x 511.11 um
