// Ripple-carry adder, for sums off the critical paths where a prefix adder would waste cells.
module rast_tile_adder #(
  parameter int W = 14
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         carry_in,
  output logic [W-1:0] sum,
  output logic         carry_out
);

  logic [W:0] carry;

  assign carry[0] = carry_in;

  for (genvar k = 0; k < W; k++) begin : g_bit
    assign sum[k] = a[k] ^ b[k] ^ carry[k];
    assign carry[k+1] = (a[k] & b[k]) | (a[k] & carry[k]) | (b[k] & carry[k]);
  end

  assign carry_out = carry[W];

endmodule
