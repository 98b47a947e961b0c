{
  "top": "rast_top",
  "files": [
    "rtl/common/rast_clock_gate.sv",
    "rtl/common/rast_reset_sync.sv",
    "rtl/common/rast_sync.sv",
    "rtl/tile/rast_tile.sv",
    "rtl/tile/rast_tile_adder.sv",
    "rtl/tile/rast_tile_booth_digits.sv",
    "rtl/tile/rast_tile_column.sv",
    "rtl/tile/rast_tile_edge.sv",
    "rtl/tile/rast_tile_edge_mask.sv",
    "rtl/tile/rast_tile_edge_scale.sv",
    "rtl/tile/rast_tile_multiplier.sv",
    "rtl/tile/rast_tile_normalize.sv",
    "rtl/tile/rast_tile_prep.sv",
    "rtl/tile/rast_tile_reciprocal.sv",
    "rtl/tile/rast_tile_sequencer.sv",
    "rtl/tile/rast_tile_staging.sv",
    "rtl/tile/rast_tile_table.sv",
    "rtl/top/rast_bin_pkg.sv",
    "rtl/top/rast_binner.sv",
    "rtl/top/rast_clipper.sv",
    "rtl/top/rast_divider.sv",
    "rtl/top/rast_fe_arith.sv",
    "rtl/top/rast_fe_command.sv",
    "rtl/top/rast_feeder.sv",
    "rtl/top/rast_frame_sequencer.sv",
    "rtl/top/rast_front_end.sv",
    "rtl/top/rast_ingress.sv",
    "rtl/top/rast_multiplier.sv",
    "rtl/top/rast_parser.sv",
    "rtl/top/rast_row_join.sv",
    "rtl/top/rast_splitter.sv",
    "rtl/top/rast_sram.sv",
    "rtl/top/rast_status.sv",
    "rtl/top/rast_tile_reset.sv",
    "rtl/top/rast_top.sv",
    "rtl/top/rast_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=thin",
      "+test=rowclip",
      "+test=diagonal",
      "+test=overflow,clearorder",
      "+test=loadorder",
      "+test=stall +seed=1",
      "+test=resets,flush",
      "+test=malformed,warprange",
      "+test=thresholds",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeram_256x128",
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_top/config.mk",
    "sdc": [
      "flow/constraints/rast_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
