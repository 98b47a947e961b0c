# rast_tile: one 64-column tile of the rasterizer, hardened and placed eight times in rast_top.
kind = "block"
kit = "asap7"
cells = 52000                  # size check base (synthesis may reach 1.5 times this): twice the first estimate of 26,000; trial synthesis gave about 61,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail; the top holds 2.0

[routing]
top_layer = "M6"               # tiles route M1 to M6
top_supply_layer = "M6"

[power]
corner = "SS"                  # targets hold at SS, 0.63 V, 100 C

[[timing.clock]]
name = "clk"                   # core clock, 1.125 GHz
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                     # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"        # outline frozen with the RTL: 58% starting utilization
max = 15615                    # 124.90 x 125.01 um
