// Unsigned multiplier that sums only the partial products of columns LSB to MSB.
module rast_tile_multiplier #(
  parameter int AW    = 16,
  parameter int BW    = 16,
  parameter int LSB   = 0,
  parameter int MSB   = AW + BW - 1,
  parameter bit BOOTH = 1'b1,           // radix-4 Booth rows, or one row per bit of b
  parameter bit CARRY_SAVE = 1'b0,      // leave the last two rows to the next stage
  parameter bit DIGITS_IN = 1'b0        // b's Booth digits come in on digits, formed a stage ahead
) (
  input  logic [AW-1:0]    a,
  input  logic [BW-1:0]    b,           // unused with DIGITS_IN
  input  logic [3*(BW/2)+2:0] digits,   // {negative, two, one} of b, as rast_tile_booth_digits gives them
  output logic [MSB-LSB:0] product,     // product, or the sum row in carry-save form
  output logic [MSB-LSB:0] carry        // the carry row in carry-save form, else zero
);

  // The narrower operand is recoded, so the tree gets as few rows as possible.
  localparam bit SWAP = BOOTH && BW > AW;
  localparam int XW = SWAP ? BW : AW;
  localparam int YW = SWAP ? AW : BW;
  localparam int R = BOOTH ? YW / 2 + 1 : BW;

  // With Booth rows, the dropped columns make a truncated product up to R
  // units low, which can take a small product below zero. Where the top row
  // has room below its first bit, R - 1 units are added there, so the
  // product is never low by a whole unit. Otherwise one more column is kept
  // as a sign, and a negative result is taken as zero.
  localparam int BIAS_BITS = $clog2(R);
  localparam bit BIAS = BOOTH && LSB > 0 && LSB + BIAS_BITS <= 2 * R - 4;
  // In carry-save form the next stage takes a negative sum as zero.
  localparam bit CLAMP = BOOTH && LSB > 0 && !BIAS && !CARRY_SAVE;
  localparam int W = MSB - LSB + 1 + (CLAMP ? 1 : 0);

  function automatic int rows_after(input int levels);
    int n;
    n = R;
    for (int k = 0; k < levels; k++) begin
      n = (n / 3) * 2 + n % 3;
    end
    return n;
  endfunction

  function automatic int level_count();
    int n;
    int k;
    n = R;
    k = 0;
    while (n > 2) begin
      n = (n / 3) * 2 + n % 3;
      k = k + 1;
    end
    return k;
  endfunction

  localparam int LEVELS = level_count();

  // Each negative row would be sign-extended to the top. Instead its sign
  // is complemented and a constant is added, which row 0 absorbs above its
  // own bits: there each bit is a constant, the sign of row 0 or its
  // complement. The top row is never negative and needs neither.
  localparam int TOP = LSB + W;

  function automatic longint extension(input bit row_zero_negative);
    longint total;
    total = 0;
    for (int j = 0; j < R - 1; j++) begin
      total = total - (longint'(1) <<< (2 * j + XW + 1));
    end
    if (!row_zero_negative) begin
      total = total + (longint'(1) <<< (XW + 1));
    end
    return total & ((longint'(1) <<< TOP) - 1);
  endfunction

  localparam longint EXTENSION_POSITIVE = extension(1'b0);
  localparam longint EXTENSION_NEGATIVE = extension(1'b1);

  logic [XW-1:0] x;

  assign x = SWAP ? XW'(b) : XW'(a);

  // BOOTH DIGITS
  // The recoded operand's digits (rast_tile_booth_digits), formed here or, for
  // b only, a stage ahead.
  logic [R-1:0] negative;
  logic [R-1:0] one;
  logic [R-1:0] two;
  logic [XW:0]  selected [R];

  if (BOOTH && DIGITS_IN) begin : g_digits_in
    if (SWAP) begin : g_digits_of_a
      $error("rast_tile_multiplier: digits formed ahead need BW <= AW");
    end
    assign {negative, two, one} = digits;
  end else if (BOOTH) begin : g_digits
    logic [YW-1:0] recoded;

    assign recoded = SWAP ? YW'(a) : YW'(b);

    rast_tile_booth_digits #(.W(YW)) u_digits (
      .value    (recoded),
      .negative (negative),
      .one      (one),
      .two      (two)
    );
  end

  if (BOOTH) begin : g_select
    for (genvar k = 0; k < R; k++) begin : g_digit
      assign selected[k] = ({(XW+1){one[k]}} & {1'b0, x}) | ({(XW+1){two[k]}} & {x, 1'b0});
    end
  end

  // PARTIAL PRODUCTS AND CARRY-SAVE TREE
  // Row k holds digit k times x from bit 2k, inverted and sign-extended when
  // the digit is negative. The +1 that completes the negation sits in the
  // free bit 2k of row k+1. Each level after the first compresses three rows
  // into two. Carries out of column MSB are dropped, so a band that stops
  // below the top of the product gives the product modulo 2^(MSB+1).
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [W-1:0] rows [R];

    if (l == 0 && !BOOTH) begin : g_and_products
      for (genvar j = 0; j < R; j++) begin : g_row
        for (genvar k = 0; k < W; k++) begin : g_bit
          localparam int I = k + LSB - j;
          if (I >= 0 && I < AW) begin : g_and
            assign rows[j][k] = a[I] & b[j];
          end else begin : g_zero
            assign rows[j][k] = 1'b0;
          end
        end
      end
    end else if (l == 0) begin : g_products
      for (genvar j = 0; j < R; j++) begin : g_row
        for (genvar k = 0; k < W; k++) begin : g_bit
          localparam int P = k + LSB;
          localparam int Q = P - 2 * j;
          localparam bit BIT_POSITIVE = (EXTENSION_POSITIVE >> P) & 1;
          localparam bit BIT_NEGATIVE = (EXTENSION_NEGATIVE >> P) & 1;
          if (Q >= 0 && Q <= XW) begin : g_digit_bit
            assign rows[j][k] = selected[j][Q] ^ negative[j];
          end else if (j == 0 && Q > XW) begin : g_extension
            assign rows[j][k] = negative[0] ? BIT_NEGATIVE : BIT_POSITIVE;
          end else if (j < R - 1 && Q == XW + 1) begin : g_sign
            assign rows[j][k] = !negative[j];
          end else if (j > 0 && Q == -2) begin : g_increment
            assign rows[j][k] = negative[j-1];
          end else if (BIAS && j == R - 1 && k < BIAS_BITS) begin : g_bias
            assign rows[j][k] = 1'((R - 1) >> k);
          end else begin : g_zero
            assign rows[j][k] = 1'b0;
          end
        end
      end
    end else begin : g_compress
      localparam int N = rows_after(l - 1);
      localparam int G = N / 3;
      for (genvar g = 0; g < G; g++) begin : g_csa
        logic [W-1:0] x3;
        logic [W-1:0] y3;
        logic [W-1:0] z3;
        logic [W-1:0] carry;
        assign x3 = g_level[l-1].rows[3*g];
        assign y3 = g_level[l-1].rows[3*g+1];
        assign z3 = g_level[l-1].rows[3*g+2];
        assign carry = (x3 & y3) | (x3 & z3) | (y3 & z3);
        assign rows[2*g] = x3 ^ y3 ^ z3;
        assign rows[2*g+1] = {carry[W-2:0], 1'b0};
      end
      for (genvar r = 0; r < N % 3; r++) begin : g_pass
        assign rows[2*G+r] = g_level[l-1].rows[3*G+r];
      end
      for (genvar r = 2 * G + N % 3; r < R; r++) begin : g_unused
        assign rows[r] = '0;
      end
    end
  end

  // FINAL ADDER
  if (CARRY_SAVE) begin : g_carry_save
    assign product = g_level[LEVELS].rows[0];
    assign carry = rows_after(LEVELS) == 1 ? '0 : g_level[LEVELS].rows[1];
  end else begin : g_adder
    logic [W-1:0] sum;

    if (rows_after(LEVELS) == 1) begin : g_single
      assign sum = g_level[LEVELS].rows[0];
    end else begin : g_pair
      assign sum = g_level[LEVELS].rows[0] + g_level[LEVELS].rows[1];
    end

    if (CLAMP) begin : g_clamp
      assign product = sum[W-1] ? '0 : sum[W-2:0];
    end else begin : g_exact
      assign product = sum;
    end

    assign carry = '0;
  end

endmodule
