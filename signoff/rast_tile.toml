include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/rast_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/rast_tile/base/6_final.odb"
gds = "$work/results/asap7/rast_tile/base/6_final.gds"

# The top's bench around the tile instantiates the SRAMs.
[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "unread_input"
names = ["feed_data[0]", "feed_data[1]", "feed_data[2]", "feed_data[3]", "feed_data[4]", "feed_data[5]", "feed_data[6]", "feed_data[7]", "feed_data[8]", "feed_data[9]", "feed_data[10]"]
reason = "bits 10:0 of every bin word are zero in both word formats, so the tile does not read them"

[[mode]]
name = "func"
sdc = ["flow/constraints/rast_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rast_tile_shift.sdc"]

# Tile port budgets: registered on both sides, 40% of the period inside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
