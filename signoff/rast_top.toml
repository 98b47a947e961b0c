include = "signoff/rast_top.limits.toml"
design = "design.json"

[vars]
work = "build/flow"
tile_views = "build/flow/results/asap7/rast_tile/base"

[files]
synth = "$work/results/asap7/rast_top/base/1_2_yosys.v"
odb = "$work/results/asap7/rast_top/base/6_final.odb"
gds = "$work/results/asap7/rast_top/base/6_final.gds"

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
lef = "$tile_views/rast_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/rast_tile_slow.lib", typical = "$tile_views/rast_tile_typical.lib", fast = "$tile_views/rast_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "SDFH*/SE" = 0, "ICG*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_en is registered once in each domain, so every SE pin is low in functional mode from the second cycle with scan_en low"

[[retimed]]
registers = ["u_front_end.u_arith.u_multiplier.rows_1_q[0][11]", "u_front_end.u_arith.u_multiplier.rows_1_q[0][12]", "u_front_end.u_arith.u_multiplier.rows_1_q[0][13]", "u_front_end.u_arith.u_multiplier.rows_1_q[0][14]"]
reason = "synthesis flattens the multiplier's three row registers into one vector with row 0 in the top bits (rows_1_q[139] to [142] here), and the check pairs every row bit but these four; make check-multiplier compares every bit of a_0, b_0, rows_1_q, sum_2 and carry_2 of the final netlist with the RTL each cycle, and a SAT proof on r09's netlists showed the D inputs of two of them, rows_1_q[0][13] and [0][14], equal to the RTL's next states (runs/multiplier_pairing.rst)"

# Port budgets in the mode that the specification leaves open: the test ports
# in func get 20% of the core period, the functional ports in shift 20% of
# the 10 ns shift period, as the constraints write them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_front_end.u_ingress.read_gray", "u_front_end.u_ingress.read_pointer[3]", "u_front_end.u_ingress.write_gray", "u_front_end.u_ingress.write_pointer[3]"]
reason = "the ingress FIFO's Gray-coded pointers, each bit through a two-stage synchronizer; synthesis shares the Gray code's top bit with the binary pointer's"

[[crossing]]
scheme = "qualified"
from = ["u_front_end.u_ingress.g_entry[*].stored"]
reason = "FIFO words, read in clk only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_reset_sync_fabric.stage1", "u_reset_sync_fabric.stage2"]
reason = "the fabric reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
reason = "the core reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_front_end.u_ingress.u_core_reset_fab.stage2", "u_front_end.u_ingress.u_write_reset_core.stage2", "u_reset_sync_core.stage2", "u_reset_sync_fabric.stage2"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that both sides of the FIFO leave reset together"
