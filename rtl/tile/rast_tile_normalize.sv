// Leading-one normalization: the value shifted so its top bit is set, and the shift.
module rast_tile_normalize #(
  parameter int W  = 24,
  parameter int MW = 17,
  parameter int LW = $clog2(W)
) (
  input  logic [W-1:0]  value,
  output logic [MW-1:0] mantissa,   // top bit set unless value is zero
  output logic [LW-1:0] log2        // position of the leading one, 0 for zero
);

  logic [LW-1:0] position;
  logic [W-1:0]  shifted;

  always_comb begin
    position = '0;
    for (int k = 0; k < W; k++) begin
      if (value[k]) begin
        position = LW'(k);
      end
    end
  end

  assign shifted = value << (LW'(W - 1) - position);
  assign mantissa = shifted[W-1:W-MW];
  assign log2 = position;

endmodule
