// Unsigned multiplier that sums only the partial products of columns LSB to MSB.
module rast_tile_multiplier #(
  parameter int AW  = 16,
  parameter int BW  = 16,
  parameter int LSB = 0,
  parameter int MSB = AW + BW - 1
) (
  input  logic [AW-1:0]    a,
  input  logic [BW-1:0]    b,
  output logic [MSB-LSB:0] product
);

  localparam int W = MSB - LSB + 1;

  function automatic int rows_after(input int levels);
    int n;
    n = BW;
    for (int k = 0; k < levels; k++) begin
      n = (n / 3) * 2 + n % 3;
    end
    return n;
  endfunction

  function automatic int level_count();
    int n;
    int k;
    n = BW;
    k = 0;
    while (n > 2) begin
      n = (n / 3) * 2 + n % 3;
      k = k + 1;
    end
    return k;
  endfunction

  localparam int LEVELS = level_count();

  // PARTIAL PRODUCTS AND CARRY-SAVE TREE
  // Level 0 holds the partial products; each level after it compresses three
  // rows into two. Carries out of column MSB are dropped, so a band that stops
  // below the top of the product gives the product modulo 2^(MSB+1).
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [W-1:0] rows [BW];

    if (l == 0) begin : g_products
      for (genvar j = 0; j < BW; j++) begin : g_row
        for (genvar k = 0; k < W; k++) begin : g_bit
          localparam int I = k + LSB - j;
          if (I >= 0 && I < AW) begin : g_and
            assign rows[j][k] = a[I] & b[j];
          end else begin : g_zero
            assign rows[j][k] = 1'b0;
          end
        end
      end
    end else begin : g_compress
      localparam int N = rows_after(l - 1);
      localparam int G = N / 3;
      for (genvar g = 0; g < G; g++) begin : g_csa
        logic [W-1:0] x;
        logic [W-1:0] y;
        logic [W-1:0] z;
        logic [W-1:0] carry;
        assign x = g_level[l-1].rows[3*g];
        assign y = g_level[l-1].rows[3*g+1];
        assign z = g_level[l-1].rows[3*g+2];
        assign carry = (x & y) | (x & z) | (y & z);
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = {carry[W-2:0], 1'b0};
      end
      for (genvar r = 0; r < N % 3; r++) begin : g_pass
        assign rows[2*G+r] = g_level[l-1].rows[3*G+r];
      end
      for (genvar r = 2 * G + N % 3; r < BW; r++) begin : g_unused
        assign rows[r] = '0;
      end
    end
  end

  // FINAL ADDER
  if (rows_after(LEVELS) == 1) begin : g_single
    assign product = g_level[LEVELS].rows[0];
  end else begin : g_pair
    assign product = g_level[LEVELS].rows[0] + g_level[LEVELS].rows[1];
  end

endmodule
