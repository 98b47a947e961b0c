// Black box of the tile, so that synthesis counts only the top's own logic.
(* blackbox *)
module rast_tile #(
  parameter int AET_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic         feed_end,
  input  logic [127:0] feed_data,
  output logic         feed_credit,
  input  logic         cfg_frame,
  input  logic [9:0]   cfg_threshold,
  input  logic [16:0]  cfg_offset,
  output logic         frag_valid,
  output logic [63:0]  frag_data,
  input  logic         frag_credit,
  output logic         sts_aet_overflow,
  input  logic         sts_clear,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
endmodule
