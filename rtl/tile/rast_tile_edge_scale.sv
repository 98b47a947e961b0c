// Scaling of an end-column span by a power of two, saturated below one.
module rast_tile_edge_scale (
  input  logic [16:0]       value,    // 16 fraction bits, at most one
  input  logic signed [6:0] shift,    // exponent minus one
  output logic [14:0]       scaled    // value times 2^(shift+1), 15 fraction bits
);

  logic [5:0]  right_amount;
  logic [4:0]  left_amount;
  logic [31:0] widened;
  logic        overflow;

  assign right_amount = shift[6] ? 6'(-shift) : 6'd0;
  assign left_amount = (shift[6] || shift > 7'sd15) ? 5'd15 : 5'(shift);
  assign widened = {15'b0, value} << left_amount;
  assign overflow = (|widened[31:15]) || (shift > 7'sd15 && value != '0);

  always_comb begin
    if (shift[6]) begin
      scaled = 15'(value >> right_amount);
    end else if (overflow) begin
      scaled = '1;
    end else begin
      scaled = widened[14:0];
    end
  end

endmodule
