// Command register of the front end: bin words from the splitter and configuration commands from the parser.
module rast_fe_command (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bin words
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,
  input  logic [2:0]   word_tile,

  // Configuration commands, offered only while no word is on its way
  input  logic         config_valid,
  output logic         config_ready,
  input  logic [1:0]   config_kind,
  input  logic [9:0]   config_threshold,
  input  logic [16:0]  config_offset,

  // Command stream
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic [2:0]   cmd_tile,
  output logic [127:0] cmd_data
);

  localparam logic [1:0] KIND_FRAME = 2'd1;

  logic free;
  logic load;
  logic data_clk;

  assign free = !cmd_valid || cmd_ready;
  assign word_ready = free;
  assign config_ready = free;
  assign load = free && (word_valid || config_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (free) begin
      cmd_valid <= word_valid || config_valid;
    end
  end

  rast_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (config_valid) begin
      cmd_kind <= config_kind;
      cmd_tile <= 3'd0;
      cmd_data <= '0;
      if (config_kind == KIND_FRAME) begin
        cmd_data[41:32] <= config_threshold;
        cmd_data[16:0] <= config_offset;
      end
    end else begin
      cmd_kind <= 2'd0;
      cmd_tile <= word_tile;
      cmd_data <= word_data;
    end
  end

endmodule
