// Top level of the rasterizer macro, with the front end, the bin memories and feeders, the tiles and the row join.
module rast_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // ingress
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // row output
  output logic [511:0] row_data,
  output logic         row_valid,
  output logic         row_last,
  input  logic         row_ready,

  // status
  output logic         sts_busy,
  output logic         sts_packet_error,
  output logic         sts_warp_overflow,
  output logic [7:0]   sts_bin_overflow,
  output logic [7:0]   sts_aet_overflow,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [73:0]  scan_in,
  output logic [73:0]  scan_out
);

  import rast_bin_pkg::*;

  logic              core_rst_n;
  logic              fab_sync_rst_n;
  logic [7:0]        tile_rst_n;
  logic              back_end_rst_n;

  logic              cmd_valid;
  logic              cmd_ready;
  logic [1:0]        cmd_kind;
  logic [2:0]        cmd_tile;
  logic [127:0]      cmd_data;
  logic              packet_error;
  logic              warp_overflow;

  logic              frame_busy;
  logic              frame_accept;
  logic              status_clear;
  logic              feeder_start;
  logic              last_row_transfer;

  bin_op_e           bus_op;
  logic [2:0]        bus_tile;
  logic [7:0]        bus_address;
  logic [127:0]      bus_word;
  logic [7:0]        placed;
  logic [7:0][8:0]   bin_length;

  logic [7:0]        sram_enable;
  logic [7:0]        sram_write;
  logic [7:0][7:0]   sram_address;
  logic [7:0][127:0] sram_write_data;
  logic [7:0][127:0] sram_read_data;

  logic [7:0]        feed_valid;
  logic [7:0]        feed_end;
  logic [7:0][127:0] feed_data;
  logic [7:0]        feed_credit;

  logic [7:0]        cfg_frame;
  logic [7:0][9:0]   cfg_threshold;
  logic [7:0][16:0]  cfg_offset;

  logic [7:0]        frag_valid;
  logic [7:0][63:0]  frag_data;
  logic [7:0]        frag_credit;

  logic [7:0]        aet_overflow;
  logic [7:0]        tile_status_clear;
  logic              front_end_clear;

  logic              scan_en_core_q;
  logic              scan_en_fab_q;

  // SCAN ENABLE
  // One register per domain, without reset, drives every SE pin and clock gate test enable of that domain,
  // so the at-speed load starts at a flop. Scan insertion keeps both registers off the chains.
  always_ff @(posedge clk) begin
    scan_en_core_q <= scan_en;
  end

  always_ff @(posedge fab_clk) begin
    scan_en_fab_q <= scan_en;
  end

  // RESETS
  rast_reset_sync u_reset_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  rast_reset_sync u_reset_sync_fabric (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (fab_sync_rst_n)
  );

  rast_tile_reset u_tile_reset (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .tile_rst_n     (tile_rst_n),
    .back_end_rst_n (back_end_rst_n)
  );

  // FRONT END
  rast_front_end u_front_end (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_sync_rst_n),
    .scan_en           (scan_en_core_q),
    .fab_scan_en       (scan_en_fab_q),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .cmd_tile          (cmd_tile),
    .cmd_data          (cmd_data),
    .status_clear      (front_end_clear),
    .sts_packet_error  (packet_error),
    .sts_warp_overflow (warp_overflow)
  );

  // BINNER
  rast_binner u_binner (
    .clk              (clk),
    .rst_n            (back_end_rst_n),
    .scan_en          (scan_en_core_q),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_tile         (cmd_tile),
    .cmd_data         (cmd_data),
    .frame_busy       (frame_busy),
    .frame_accept     (frame_accept),
    .status_clear     (status_clear),
    .bus_op           (bus_op),
    .bus_tile         (bus_tile),
    .bus_address      (bus_address),
    .bus_word         (bus_word),
    .placed           (placed),
    .bin_length       (bin_length),
    .sts_bin_overflow (sts_bin_overflow)
  );

  // FRAME SEQUENCER
  rast_frame_sequencer u_frame_sequencer (
    .clk               (clk),
    .rst_n             (back_end_rst_n),
    .frame_accept      (frame_accept),
    .frame_threshold   (cmd_data[41:32]),
    .frame_offset      (cmd_data[16:0]),
    .last_row_transfer (last_row_transfer),
    .busy              (frame_busy),
    .feeder_start      (feeder_start),
    .cfg_frame         (cfg_frame),
    .cfg_threshold     (cfg_threshold),
    .cfg_offset        (cfg_offset)
  );

  // BIN MEMORIES
  rast_sram u_sram_0 (
    .clk          (clk),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  rast_sram u_sram_1 (
    .clk          (clk),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  rast_sram u_sram_2 (
    .clk          (clk),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2])
  );

  rast_sram u_sram_3 (
    .clk          (clk),
    .chip_enable  (sram_enable[3]),
    .write_enable (sram_write[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3])
  );

  rast_sram u_sram_4 (
    .clk          (clk),
    .chip_enable  (sram_enable[4]),
    .write_enable (sram_write[4]),
    .address      (sram_address[4]),
    .write_data   (sram_write_data[4]),
    .read_data    (sram_read_data[4])
  );

  rast_sram u_sram_5 (
    .clk          (clk),
    .chip_enable  (sram_enable[5]),
    .write_enable (sram_write[5]),
    .address      (sram_address[5]),
    .write_data   (sram_write_data[5]),
    .read_data    (sram_read_data[5])
  );

  rast_sram u_sram_6 (
    .clk          (clk),
    .chip_enable  (sram_enable[6]),
    .write_enable (sram_write[6]),
    .address      (sram_address[6]),
    .write_data   (sram_write_data[6]),
    .read_data    (sram_read_data[6])
  );

  rast_sram u_sram_7 (
    .clk          (clk),
    .chip_enable  (sram_enable[7]),
    .write_enable (sram_write[7]),
    .address      (sram_address[7]),
    .write_data   (sram_write_data[7]),
    .read_data    (sram_read_data[7])
  );

  // FEEDERS
  rast_feeder #(
    .TILE (3'd0)
  ) u_feeder_0 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[0]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[0]),
    .sram_enable     (sram_enable[0]),
    .sram_write      (sram_write[0]),
    .sram_address    (sram_address[0]),
    .sram_write_data (sram_write_data[0]),
    .sram_read_data  (sram_read_data[0]),
    .feed_valid      (feed_valid[0]),
    .feed_end        (feed_end[0]),
    .feed_data       (feed_data[0]),
    .feed_credit     (feed_credit[0])
  );

  rast_feeder #(
    .TILE (3'd1)
  ) u_feeder_1 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[1]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[1]),
    .sram_enable     (sram_enable[1]),
    .sram_write      (sram_write[1]),
    .sram_address    (sram_address[1]),
    .sram_write_data (sram_write_data[1]),
    .sram_read_data  (sram_read_data[1]),
    .feed_valid      (feed_valid[1]),
    .feed_end        (feed_end[1]),
    .feed_data       (feed_data[1]),
    .feed_credit     (feed_credit[1])
  );

  rast_feeder #(
    .TILE (3'd2)
  ) u_feeder_2 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[2]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[2]),
    .sram_enable     (sram_enable[2]),
    .sram_write      (sram_write[2]),
    .sram_address    (sram_address[2]),
    .sram_write_data (sram_write_data[2]),
    .sram_read_data  (sram_read_data[2]),
    .feed_valid      (feed_valid[2]),
    .feed_end        (feed_end[2]),
    .feed_data       (feed_data[2]),
    .feed_credit     (feed_credit[2])
  );

  rast_feeder #(
    .TILE (3'd3)
  ) u_feeder_3 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[3]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[3]),
    .sram_enable     (sram_enable[3]),
    .sram_write      (sram_write[3]),
    .sram_address    (sram_address[3]),
    .sram_write_data (sram_write_data[3]),
    .sram_read_data  (sram_read_data[3]),
    .feed_valid      (feed_valid[3]),
    .feed_end        (feed_end[3]),
    .feed_data       (feed_data[3]),
    .feed_credit     (feed_credit[3])
  );

  rast_feeder #(
    .TILE (3'd4)
  ) u_feeder_4 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[4]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[4]),
    .sram_enable     (sram_enable[4]),
    .sram_write      (sram_write[4]),
    .sram_address    (sram_address[4]),
    .sram_write_data (sram_write_data[4]),
    .sram_read_data  (sram_read_data[4]),
    .feed_valid      (feed_valid[4]),
    .feed_end        (feed_end[4]),
    .feed_data       (feed_data[4]),
    .feed_credit     (feed_credit[4])
  );

  rast_feeder #(
    .TILE (3'd5)
  ) u_feeder_5 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[5]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[5]),
    .sram_enable     (sram_enable[5]),
    .sram_write      (sram_write[5]),
    .sram_address    (sram_address[5]),
    .sram_write_data (sram_write_data[5]),
    .sram_read_data  (sram_read_data[5]),
    .feed_valid      (feed_valid[5]),
    .feed_end        (feed_end[5]),
    .feed_data       (feed_data[5]),
    .feed_credit     (feed_credit[5])
  );

  rast_feeder #(
    .TILE (3'd6)
  ) u_feeder_6 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[6]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[6]),
    .sram_enable     (sram_enable[6]),
    .sram_write      (sram_write[6]),
    .sram_address    (sram_address[6]),
    .sram_write_data (sram_write_data[6]),
    .sram_read_data  (sram_read_data[6]),
    .feed_valid      (feed_valid[6]),
    .feed_end        (feed_end[6]),
    .feed_data       (feed_data[6]),
    .feed_credit     (feed_credit[6])
  );

  rast_feeder #(
    .TILE (3'd7)
  ) u_feeder_7 (
    .clk             (clk),
    .rst_n           (back_end_rst_n),
    .scan_en         (scan_en_core_q),
    .frame_start     (feeder_start),
    .bin_length      (bin_length[7]),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_address     (bus_address),
    .bus_word        (bus_word),
    .placed          (placed[7]),
    .sram_enable     (sram_enable[7]),
    .sram_write      (sram_write[7]),
    .sram_address    (sram_address[7]),
    .sram_write_data (sram_write_data[7]),
    .sram_read_data  (sram_read_data[7]),
    .feed_valid      (feed_valid[7]),
    .feed_end        (feed_end[7]),
    .feed_data       (feed_data[7]),
    .feed_credit     (feed_credit[7])
  );

  // TILES
  rast_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .feed_valid       (feed_valid[0]),
    .feed_end         (feed_end[0]),
    .feed_data        (feed_data[0]),
    .feed_credit      (feed_credit[0]),
    .cfg_frame        (cfg_frame[0]),
    .cfg_threshold    (cfg_threshold[0]),
    .cfg_offset       (cfg_offset[0]),
    .frag_valid       (frag_valid[0]),
    .frag_data        (frag_data[0]),
    .frag_credit      (frag_credit[0]),
    .sts_aet_overflow (aet_overflow[0]),
    .sts_clear        (tile_status_clear[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: 8]),
    .scan_out         (scan_out[0 +: 8])
  );

  rast_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .feed_valid       (feed_valid[1]),
    .feed_end         (feed_end[1]),
    .feed_data        (feed_data[1]),
    .feed_credit      (feed_credit[1]),
    .cfg_frame        (cfg_frame[1]),
    .cfg_threshold    (cfg_threshold[1]),
    .cfg_offset       (cfg_offset[1]),
    .frag_valid       (frag_valid[1]),
    .frag_data        (frag_data[1]),
    .frag_credit      (frag_credit[1]),
    .sts_aet_overflow (aet_overflow[1]),
    .sts_clear        (tile_status_clear[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8 +: 8]),
    .scan_out         (scan_out[8 +: 8])
  );

  rast_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .feed_valid       (feed_valid[2]),
    .feed_end         (feed_end[2]),
    .feed_data        (feed_data[2]),
    .feed_credit      (feed_credit[2]),
    .cfg_frame        (cfg_frame[2]),
    .cfg_threshold    (cfg_threshold[2]),
    .cfg_offset       (cfg_offset[2]),
    .frag_valid       (frag_valid[2]),
    .frag_data        (frag_data[2]),
    .frag_credit      (frag_credit[2]),
    .sts_aet_overflow (aet_overflow[2]),
    .sts_clear        (tile_status_clear[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[16 +: 8]),
    .scan_out         (scan_out[16 +: 8])
  );

  rast_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .feed_valid       (feed_valid[3]),
    .feed_end         (feed_end[3]),
    .feed_data        (feed_data[3]),
    .feed_credit      (feed_credit[3]),
    .cfg_frame        (cfg_frame[3]),
    .cfg_threshold    (cfg_threshold[3]),
    .cfg_offset       (cfg_offset[3]),
    .frag_valid       (frag_valid[3]),
    .frag_data        (frag_data[3]),
    .frag_credit      (frag_credit[3]),
    .sts_aet_overflow (aet_overflow[3]),
    .sts_clear        (tile_status_clear[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[24 +: 8]),
    .scan_out         (scan_out[24 +: 8])
  );

  rast_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .feed_valid       (feed_valid[4]),
    .feed_end         (feed_end[4]),
    .feed_data        (feed_data[4]),
    .feed_credit      (feed_credit[4]),
    .cfg_frame        (cfg_frame[4]),
    .cfg_threshold    (cfg_threshold[4]),
    .cfg_offset       (cfg_offset[4]),
    .frag_valid       (frag_valid[4]),
    .frag_data        (frag_data[4]),
    .frag_credit      (frag_credit[4]),
    .sts_aet_overflow (aet_overflow[4]),
    .sts_clear        (tile_status_clear[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[32 +: 8]),
    .scan_out         (scan_out[32 +: 8])
  );

  rast_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .feed_valid       (feed_valid[5]),
    .feed_end         (feed_end[5]),
    .feed_data        (feed_data[5]),
    .feed_credit      (feed_credit[5]),
    .cfg_frame        (cfg_frame[5]),
    .cfg_threshold    (cfg_threshold[5]),
    .cfg_offset       (cfg_offset[5]),
    .frag_valid       (frag_valid[5]),
    .frag_data        (frag_data[5]),
    .frag_credit      (frag_credit[5]),
    .sts_aet_overflow (aet_overflow[5]),
    .sts_clear        (tile_status_clear[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[40 +: 8]),
    .scan_out         (scan_out[40 +: 8])
  );

  rast_tile u_tile_6 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .feed_valid       (feed_valid[6]),
    .feed_end         (feed_end[6]),
    .feed_data        (feed_data[6]),
    .feed_credit      (feed_credit[6]),
    .cfg_frame        (cfg_frame[6]),
    .cfg_threshold    (cfg_threshold[6]),
    .cfg_offset       (cfg_offset[6]),
    .frag_valid       (frag_valid[6]),
    .frag_data        (frag_data[6]),
    .frag_credit      (frag_credit[6]),
    .sts_aet_overflow (aet_overflow[6]),
    .sts_clear        (tile_status_clear[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[48 +: 8]),
    .scan_out         (scan_out[48 +: 8])
  );

  rast_tile u_tile_7 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .feed_valid       (feed_valid[7]),
    .feed_end         (feed_end[7]),
    .feed_data        (feed_data[7]),
    .feed_credit      (feed_credit[7]),
    .cfg_frame        (cfg_frame[7]),
    .cfg_threshold    (cfg_threshold[7]),
    .cfg_offset       (cfg_offset[7]),
    .frag_valid       (frag_valid[7]),
    .frag_data        (frag_data[7]),
    .frag_credit      (frag_credit[7]),
    .sts_aet_overflow (aet_overflow[7]),
    .sts_clear        (tile_status_clear[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[56 +: 8]),
    .scan_out         (scan_out[56 +: 8])
  );

  // ROW JOIN
  rast_row_join u_row_join (
    .clk               (clk),
    .rst_n             (back_end_rst_n),
    .scan_en           (scan_en_core_q),
    .frag_valid        (frag_valid),
    .frag_data         (frag_data),
    .frag_credit       (frag_credit),
    .row_data          (row_data),
    .row_valid         (row_valid),
    .row_last          (row_last),
    .row_ready         (row_ready),
    .last_row_transfer (last_row_transfer)
  );

  // STATUS
  rast_status u_status (
    .clk               (clk),
    .rst_n             (back_end_rst_n),
    .status_clear      (status_clear),
    .packet_error      (packet_error),
    .warp_overflow     (warp_overflow),
    .aet_overflow      (aet_overflow),
    .tile_status_clear (tile_status_clear),
    .front_end_clear   (front_end_clear),
    .sts_packet_error  (sts_packet_error),
    .sts_warp_overflow (sts_warp_overflow),
    .sts_aet_overflow  (sts_aet_overflow)
  );

  assign sts_busy = frame_busy;

  // SCAN
  // The top's own core and fabric chains are stitched at scan insertion.
  assign scan_out[73:64] = '0;

endmodule
