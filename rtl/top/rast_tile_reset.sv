// Reset pipeline from the core reset synchronizer to the tiles and to the back end that faces them.
module rast_tile_reset (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic [7:0] tile_rst_n,
  output logic       back_end_rst_n
);

  logic       spine_rst_n_q;
  logic [7:0] tile_rst_n_q;
  logic [3:0] settle_q;

  // No reset on these stages: they carry the reset, and a held core reset reaches every tile's
  // input register within two edges. The tile registers it once more before its own logic.
  always_ff @(posedge clk) begin
    spine_rst_n_q <= core_rst_n;
  end

  // Each tile copy is its own kept process, or synthesis would merge the eight into one.
  for (genvar tile = 0; tile < 8; tile++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n_q[tile] <= spine_rst_n_q;
    end
  end

  // BACK END RESET
  // Asserted with the core reset and released two edges after the tiles' own logic, so that a
  // fragment or credit that a tile sends before its own reset takes effect still meets a back end
  // in reset. With rst_n low for at least two cycles, every tile is held in reset for two cycles
  // or more and sends nothing from before its reset after it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[2:0], spine_rst_n_q};
    end
  end

  assign tile_rst_n     = tile_rst_n_q;
  assign back_end_rst_n = core_rst_n & settle_q[3];

endmodule
