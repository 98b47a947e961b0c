// Proof that every scan enable register takes scan_en on each edge of its clock, with no reset or enable.
module scan_enable_check (
  input logic clock,
  input logic scan_en,
  input logic registered
);

  logic sampled;
  logic started = 1'b0;   // set by the first edge

  always_ff @(posedge clock) begin
    sampled <= scan_en;
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (registered == sampled);
    end
  end

endmodule

bind rast_tile scan_enable_check u_tile_check (.clock(clk), .scan_en(scan_en), .registered(scan_en_q));
bind rast_top scan_enable_check u_core_check (.clock(clk), .scan_en(scan_en), .registered(scan_en_core_q));
bind rast_top scan_enable_check u_fabric_check (.clock(fab_clk), .scan_en(scan_en), .registered(scan_en_fab_q));
