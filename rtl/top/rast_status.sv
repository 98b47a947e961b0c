// Status output registers and the status clear towards the tiles.
module rast_status (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       status_clear,
  input  logic       packet_error,
  input  logic       warp_overflow,
  input  logic [7:0] aet_overflow,      // from the tiles
  output logic [7:0] tile_status_clear,
  output logic       front_end_clear,

  output logic       sts_packet_error,
  output logic       sts_warp_overflow,
  output logic [7:0] sts_aet_overflow
);

  logic       clear_q;
  logic [7:0] tile_clear_q;
  logic       packet_error_q;
  logic       warp_overflow_q;
  logic [7:0] aet_overflow_q;

  // CLEAR PULSE
  // A central register, then one beside each tile, to cross the spine register to register.
  // Each copy is its own kept process, or synthesis would merge the eight equal copies into one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= status_clear;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_clear_q[tile] <= 1'b0;
      end else begin
        tile_clear_q[tile] <= clear_q;
      end
    end
  end

  // OUTPUT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_error_q  <= 1'b0;
      warp_overflow_q <= 1'b0;
      aet_overflow_q  <= '0;
    end else begin
      packet_error_q  <= packet_error;
      warp_overflow_q <= warp_overflow;
      aet_overflow_q  <= aet_overflow;
    end
  end

  assign tile_status_clear = tile_clear_q;
  assign front_end_clear   = clear_q;
  assign sts_packet_error  = packet_error_q;
  assign sts_warp_overflow = warp_overflow_q;
  assign sts_aet_overflow  = aet_overflow_q;

endmodule
