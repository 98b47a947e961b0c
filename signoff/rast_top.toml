include = "signoff/rast_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rast_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rast_top/base/6_final.odb"
gds = "build/flow/results/asap7/rast_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rast_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rast_tile"
lef = "build/flow/results/asap7/rast_tile/base/rast_tile.lef"
gds = "build/flow/results/asap7/rast_tile/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/rast_tile/base/rast_tile_slow.lib", fast = "build/flow/results/asap7/rast_tile/base/rast_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
