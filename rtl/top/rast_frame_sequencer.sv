// Frame start and busy flag, with the frame settings registered again next to every tile.
module rast_frame_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             frame_accept,
  input  logic [9:0]       frame_threshold,
  input  logic [16:0]      frame_offset,
  input  logic             last_row_transfer,

  output logic             busy,
  output logic             feeder_start,

  // tile configuration ports
  output logic [7:0]       cfg_frame,
  output logic [7:0][9:0]  cfg_threshold,
  output logic [7:0][16:0] cfg_offset
);

  localparam logic [9:0] THRESHOLD_RESET = 10'd512;

  logic             busy_q;
  logic             start_q;
  logic [9:0]       threshold_q;
  logic [16:0]      offset_q;

  logic [7:0]       tile_frame_q;
  logic [7:0][9:0]  tile_threshold_q;
  logic [7:0][16:0] tile_offset_q;

  // FRAME SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      start_q     <= 1'b0;
      threshold_q <= THRESHOLD_RESET;
      offset_q    <= '0;
    end else begin
      start_q <= frame_accept;
      if (frame_accept) begin
        busy_q      <= 1'b1;
        threshold_q <= frame_threshold;
        offset_q    <= frame_offset;
      end else if (last_row_transfer) begin
        busy_q <= 1'b0;
      end
    end
  end

  // TILE COPIES
  // One register per tile, placed beside it, so the spine crossing is register to register.
  // Each copy is its own kept process, or synthesis would merge the eight equal copies into one.
  for (genvar tile = 0; tile < 8; tile++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_frame_q[tile]     <= 1'b0;
        tile_threshold_q[tile] <= THRESHOLD_RESET;
        tile_offset_q[tile]    <= '0;
      end else begin
        tile_frame_q[tile]     <= start_q;
        tile_threshold_q[tile] <= threshold_q;
        tile_offset_q[tile]    <= offset_q;
      end
    end
  end

  assign busy          = busy_q;
  assign feeder_start  = start_q;
  assign cfg_frame     = tile_frame_q;
  assign cfg_threshold = tile_threshold_q;
  assign cfg_offset    = tile_offset_q;

endmodule
