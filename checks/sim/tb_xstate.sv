// Reset from an unknown state: the control outputs of rast_top must be known once both resets are released.
`timescale 1ps / 1ps

module tb_xstate #(
  parameter int SCAN = 74
);

  localparam int RESET_CYCLES = 16;   // fab_clk cycles with both resets low
  localparam int CORE_SETTLE  = 8;    // synchronizer release and the back end's reset pipeline
  localparam int FAB_SETTLE   = 5;
  localparam int CHECK_CYCLES = 400;

  logic            clk = 1'b0;
  logic            fab_clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            fab_rst_n = 1'b0;
  logic [127:0]    s_axis_tdata;
  logic [SCAN-1:0] scan_in;
  logic            s_axis_tready;
  logic [511:0]    row_data;
  logic            row_valid;
  logic            row_last;
  logic            sts_busy;
  logic            sts_packet_error;
  logic            sts_warp_overflow;
  logic [7:0]      sts_bin_overflow;
  logic [7:0]      sts_aet_overflow;
  logic [SCAN-1:0] scan_out;
  bit              checking = 1'b0;
  int              errors = 0;

  always #444 clk = ~clk;
  always #1000 fab_clk = ~fab_clk;

  rast_top u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (s_axis_tready),
    .row_data          (row_data),
    .row_valid         (row_valid),
    .row_last          (row_last),
    .row_ready         (1'b1),
    .sts_busy          (sts_busy),
    .sts_packet_error  (sts_packet_error),
    .sts_warp_overflow (sts_warp_overflow),
    .sts_bin_overflow  (sts_bin_overflow),
    .sts_aet_overflow  (sts_aet_overflow),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  task automatic expect_known(input string name, input logic [SCAN-1:0] value, input int width);
    string shown;
    bit    unknown;
    shown = "";
    unknown = 1'b0;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      shown = {shown, $sformatf("%b", value[bit_index])};
      unknown |= (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1);
    end
    if (unknown) begin
      if (errors < 20) begin
        $display("ERROR: %0t ps: %s is %s", $time, name, shown);
      end
      errors++;
    end
  endtask

  // CORE DOMAIN OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      expect_known("row_valid", SCAN'(row_valid), 1);
      expect_known("sts_busy", SCAN'(sts_busy), 1);
      expect_known("sts_packet_error", SCAN'(sts_packet_error), 1);
      expect_known("sts_warp_overflow", SCAN'(sts_warp_overflow), 1);
      expect_known("sts_bin_overflow", SCAN'(sts_bin_overflow), 8);
      expect_known("sts_aet_overflow", SCAN'(sts_aet_overflow), 8);
    end
  end

  // FABRIC DOMAIN OUTPUTS
  always @(negedge fab_clk) begin
    if (checking) begin
      expect_known("s_axis_tready", SCAN'(s_axis_tready), 1);
    end
  end

  // The data inputs are left unknown with +unknown_data, which must not reach
  // any control output while s_axis_tvalid is low.
  initial begin
    if ($test$plusargs("unknown_data")) begin
      s_axis_tdata = 'x;
      scan_in = 'x;
      $display("xstate: s_axis_tdata and scan_in unknown");
    end else begin
      s_axis_tdata = '0;
      scan_in = '0;
    end

    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;

    fork
      repeat (CORE_SETTLE) @(posedge clk);
      repeat (FAB_SETTLE) @(posedge fab_clk);
    join
    @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (errors == 0) begin
      $display("PASS xstate: no unknown control output in %0d core cycles, from %0d core cycles after the reset release", CHECK_CYCLES, CORE_SETTLE);
    end else begin
      $display("FAIL xstate: %0d unknown control output samples", errors);
    end
    $finish;
  end

endmodule
