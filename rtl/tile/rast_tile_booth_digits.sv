// Radix-4 Booth digits of an unsigned operand, as sign and magnitude one or two.
module rast_tile_booth_digits #(
  parameter int W = 16
) (
  input  logic [W-1:0] value,
  output logic [W/2:0] negative,
  output logic [W/2:0] one,
  output logic [W/2:0] two
);

  // Digit k is -2 y[2k+1] + y[2k] + y[2k-1]. The top digit is never negative.
  logic [W+2:0] y;

  assign y = {2'b00, value, 1'b0};

  for (genvar k = 0; k <= W / 2; k++) begin : g_digit
    assign one[k] = y[2*k+1] ^ y[2*k];
    assign two[k] = (y[2*k+2] & !y[2*k+1] & !y[2*k]) | (!y[2*k+2] & y[2*k+1] & y[2*k]);
    assign negative[k] = y[2*k+2];
  end

endmodule
