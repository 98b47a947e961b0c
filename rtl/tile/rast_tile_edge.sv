// Edge setup for one row: end-column areas, ramp terms and column masks of one edge.
module rast_tile_edge (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_valid,       // entry stage holds an entry
  input  logic        valid1,           // setup stage holds an entry
  input  logic        valid2,           // coverage stages 1 to 3 hold an entry
  input  logic        valid3,
  input  logic        valid4,
  input  logic [24:0] x0,               // x at the top of the row part, 16 fraction bits
  input  logic [24:0] slope,            // x at the bottom minus x at the top
  input  logic [14:0] fraction,         // reciprocal slope mantissa, hidden one
  input  logic [5:0]  exponent,         // reciprocal slope exponent, signed
  input  logic [12:0] height2,          // row part height, 12 fraction bits, stage 1
  input  logic [12:0] height4,          // the same, stage 3
  output logic [24:0] back_x,           // setup stage: x at the bottom, for the write-back
  output logic [24:0] back_slope,
  output logic [14:0] back_fraction,
  output logic [5:0]  back_exponent,
  output logic [13:0] ramp_step [8],    // stage 3: B(j), j times the reciprocal slope
  output logic [13:0] ramp_group [8],   // code stage: A(i), ramp at column 8i, 13 fraction bits, modulo 2
  output logic [13:0] first [8],        // area at the low end column, one copy per column group
  output logic [13:0] second [8],       // area at the high end column, one copy per column group
  output logic [64:0] past_low,         // stage 3: bit c+1 is set when column c is at or right of the low end
  output logic [64:0] past_high         // stage 3: the same for the high end
);

  // ENTRY STAGE
  // The low span, one minus the low fraction, is the fraction of -low, so it
  // is formed beside x1 and not after it.
  logic [24:0] x1;
  logic [15:0] x0_negated;
  logic [15:0] x1_negated;
  logic        rising;
  logic [24:0] low;
  logic [24:0] high;
  logic [15:0] mantissa;
  logic [22:0] step;                // reciprocal slope, 22 fraction bits, below 2

  assign x1 = x0 + slope;
  assign x0_negated = 16'd0 - x0[15:0];
  assign x1_negated = ~x0[15:0] + ~slope[15:0] + 16'd2;
  assign rising = !slope[24];
  assign low = rising ? x0 : x1;
  assign high = rising ? x1 : x0;
  assign mantissa = {1'b1, fraction};

  // The ramp is used only where the edge crosses a whole column, where the
  // reciprocal slope is below one.
  always_comb begin
    if (!exponent[5] && exponent != 6'd0) begin
      step = '1;
    end else begin
      step = 23'({mantissa, 7'b0} >> (6'd0 - exponent));
    end
  end

  logic        clk0;
  logic [8:0]  low_column0;
  logic [8:0]  high_column0;
  logic [15:0] low_fraction0;
  logic [15:0] high_fraction0;
  logic [15:0] low_negated0;
  logic        same0;
  logic [15:0] mantissa0;
  logic [5:0]  exponent0;
  logic [22:0] step0;

  rast_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  always_ff @(posedge clk0) begin
    back_x <= x1;
    back_slope <= slope;
    back_fraction <= fraction;
    back_exponent <= exponent;
    low_column0 <= low[24:16];
    high_column0 <= high[24:16];
    low_fraction0 <= low[15:0];
    high_fraction0 <= high[15:0];
    low_negated0 <= rising ? x0_negated : x1_negated;
    same0 <= low[24:16] == high[24:16];
    mantissa0 <= mantissa;
    exponent0 <= exponent;
    step0 <= step;
  end

  // SETUP STAGE
  logic [16:0] low_span;            // 16 fraction bits, one when the low fraction is zero
  logic [16:0] low_operand;         // the low span, or the two fractions summed when both ends share a column
  logic signed [6:0] shift;
  logic [14:0] low_scaled;
  logic [14:0] high_scaled;
  logic [15:0] low_multiplier;
  logic [14:0] low_multiplicand;

  assign low_span = {low_negated0 == 16'd0, low_negated0};
  assign low_operand = same0 ? {1'b0, low_fraction0} + {1'b0, high_fraction0} : low_span;
  assign shift = 7'($signed(exponent0)) - 7'sd1;

  // The spans are scaled by 2^exponent before the crossing-height product,
  // so a steep edge keeps its small span in full and the product stays below
  // one wherever it is used.
  rast_tile_edge_scale u_low_scale (
    .value  (low_span),
    .shift  (shift),
    .scaled (low_scaled)
  );

  rast_tile_edge_scale u_high_scale (
    .value  ({1'b0, high_fraction0}),
    .shift  (shift),
    .scaled (high_scaled)
  );

  // Where both ends share a column, the low product passes the summed
  // fractions through unchanged, so the end-area stage needs no multiplexer.
  assign low_multiplier = same0 ? low_operand[16:1] : {1'b0, low_scaled};
  assign low_multiplicand = same0 ? 15'h4000 : mantissa0[15:1];

  // The crossing-height multiplicands and the high column are recoded a stage
  // ahead of their products, which leaves stage 1 with the partial products
  // and the adder.
  logic [7:0] low_negative;
  logic [7:0] low_two;
  logic [7:0] low_one;
  logic [7:0] high_negative;
  logic [7:0] high_two;
  logic [7:0] high_one;

  rast_tile_booth_digits #(.W(15)) u_low_digits (
    .value    (low_multiplicand),
    .negative (low_negative),
    .one      (low_one),
    .two      (low_two)
  );

  rast_tile_booth_digits #(.W(15)) u_high_digits (
    .value    (mantissa0[15:1]),
    .negative (high_negative),
    .one      (high_one),
    .two      (high_two)
  );

  logic [4:0] column_negative;
  logic [4:0] column_two;
  logic [4:0] column_one;

  rast_tile_booth_digits #(.W(9)) u_column_digits (
    .value    (high_column0),
    .negative (column_negative),
    .one      (column_one),
    .two      (column_two)
  );

  logic        clk1;
  logic [15:0] low_scaled1;
  logic [23:0] low_digits1;
  logic [14:0] high_scaled1;
  logic [23:0] high_digits1;
  logic [22:0] step1;
  logic [8:0]  low_column1;
  logic [8:0]  high_column1;
  logic [14:0] column_digits1;
  logic [16:0] low_operand1;
  logic [15:0] high_fraction1;
  logic        same1;

  rast_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk1) begin
    low_scaled1 <= low_multiplier;
    low_digits1 <= {low_negative, low_two, low_one};
    high_scaled1 <= high_scaled;
    high_digits1 <= {high_negative, high_two, high_one};
    step1 <= step0;
    low_column1 <= low_column0;
    high_column1 <= high_column0;
    column_digits1 <= {column_negative, column_two, column_one};
    low_operand1 <= low_operand;
    high_fraction1 <= high_fraction0;
    same1 <= same0;
  end

  // STAGE 1: CROSSING HEIGHTS
  // The crossing heights are the span times the reciprocal slope, 15 fraction bits.
  logic [22:0] low_product;
  logic [21:0] high_product;
  logic [22:0] column_product;
  logic [6:0]  low_clamped;
  logic [6:0]  high_clamped;

  rast_tile_multiplier #(.AW(16), .BW(15), .LSB(8), .DIGITS_IN(1'b1)) u_low_height (
    .a       (low_scaled1),
    .b       ('0),
    .digits  (low_digits1),
    .product (low_product)
  );

  rast_tile_multiplier #(.AW(15), .BW(15), .LSB(8), .DIGITS_IN(1'b1)) u_high_height (
    .a       (high_scaled1),
    .b       ('0),
    .digits  (high_digits1),
    .product (high_product)
  );

  // high column times the reciprocal slope, modulo 2
  rast_tile_multiplier #(.AW(23), .BW(9), .LSB(0), .MSB(22), .DIGITS_IN(1'b1)) u_column_product (
    .a       (step1),
    .b       ('0),
    .digits  (column_digits1),
    .product (column_product)
  );

  // end columns clamped to -1 .. 64, plus one
  always_comb begin
    if ($signed(low_column1) < -9'sd1) begin
      low_clamped = 7'd0;
    end else if ($signed(low_column1) > 9'sd64) begin
      low_clamped = 7'd65;
    end else begin
      low_clamped = 7'(low_column1 + 9'd1);
    end
    if ($signed(high_column1) < -9'sd1) begin
      high_clamped = 7'd0;
    end else if ($signed(high_column1) > 9'sd64) begin
      high_clamped = 7'd65;
    end else begin
      high_clamped = 7'(high_column1 + 9'd1);
    end
  end

  // The end-area factor and the intercept terms that need only the step are
  // formed here, beside the products.
  logic [16:0] low_factor;
  logic [22:0] correction;

  assign low_factor = same1 ? {height2, 4'b0} : low_operand1;
  assign correction = (high_column1[8] ? {step1[13:0], 9'b0} : 23'd0) + {1'b0, step1[22:1]};

  logic        clk2;
  logic [15:0] low_height2;
  logic [15:0] high_height2;
  logic [22:0] column_product2;
  logic [22:0] correction2;
  logic [22:0] step2;
  logic [16:0] low_factor2;
  logic [15:0] high_fraction2;
  logic        same2;
  logic [6:0]  low_clamped2;
  logic [6:0]  high_clamped2;

  rast_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk2) begin
    low_height2 <= low_product[21:6];
    high_height2 <= high_product[21:6];
    column_product2 <= column_product;
    correction2 <= correction;
    step2 <= step1;
    low_factor2 <= low_factor;
    high_fraction2 <= high_fraction1;
    same2 <= same1;
    low_clamped2 <= low_clamped;
    high_clamped2 <= high_clamped;
  end

  // STAGE 2: END-AREA PRODUCTS AND RAMP INTERCEPT
  // The same multiplier gives the low end area, or the whole area when both
  // ends fall in one column. Both products are taken to 13 fraction bits
  // and left in carry-save form, with a sign bit on top, for the next stage.
  // Inside the edge the area is K - c rs, with K = rs (high - 1/2); modulo 2
  // K = high_column rs + high_height - rs/2.
  logic [20:0] low_area_sum;
  logic [20:0] low_area_carry;
  logic [19:0] high_area_sum;
  logic [19:0] high_area_carry;
  logic [22:0] intercept;

  rast_tile_multiplier #(.AW(17), .BW(16), .LSB(13), .MSB(33), .CARRY_SAVE(1'b1)) u_low_area (
    .a       (low_factor2),
    .b       (low_height2),
    .digits  ('0),
    .product (low_area_sum),
    .carry   (low_area_carry)
  );

  rast_tile_multiplier #(.AW(16), .BW(16), .LSB(13), .MSB(32), .CARRY_SAVE(1'b1)) u_high_area (
    .a       (high_fraction2),
    .b       (high_height2),
    .digits  ('0),
    .product (high_area_sum),
    .carry   (high_area_carry)
  );

  assign intercept = column_product2 + {high_height2, 7'b0} - correction2;

  logic        clk3;
  logic [20:0] low_area_sum3;
  logic [20:0] low_area_carry3;
  logic [19:0] high_area_sum3;
  logic [19:0] high_area_carry3;
  logic        same3;
  logic [16:0] intercept3;
  logic [22:0] step3;
  logic [6:0]  low_clamped3;
  logic [6:0]  high_clamped3;

  rast_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  always_ff @(posedge clk3) begin
    low_area_sum3 <= low_area_sum;
    low_area_carry3 <= low_area_carry;
    high_area_sum3 <= high_area_sum;
    high_area_carry3 <= high_area_carry;
    same3 <= same2;
    intercept3 <= intercept[22:6];
    step3 <= step2;
    low_clamped3 <= low_clamped2;
    high_clamped3 <= high_clamped2;
  end

  // STAGE 3: END AREAS, RAMP TERMS, MASKS
  // c = 8i + j splits the ramp into a group term A(i) = K - 8i rs and a step
  // term B(j) = j rs. The group terms need 13 fraction bits, so they are
  // formed on bits 22:6.
  logic [20:0] low_area_total;
  logic [19:0] high_area_total;
  logic [19:0] low_area3;
  logic [18:0] high_area3;
  logic [19:0] low_remainder;
  logic [13:0] first_area;
  logic [13:0] second_area;
  logic [22:0] multiple [8];
  logic [16:0] group_value [8];

  // A truncated product a few units below zero is taken as zero. The
  // remainder is formed from the two rows directly, beside the sums.
  assign low_area_total = low_area_sum3 + low_area_carry3;
  assign high_area_total = high_area_sum3 + high_area_carry3;
  assign low_area3 = low_area_total[20] ? '0 : low_area_total[19:0];
  assign high_area3 = high_area_total[19] ? '0 : high_area_total[18:0];
  assign low_remainder = {height4, 7'b0} - low_area_sum3[19:0] - low_area_carry3[19:0];
  assign first_area = same3 ? 14'(low_area3 >> 6) : 14'(low_remainder >> 6);
  assign second_area = same3 ? 14'(low_area3 >> 6) : 14'(high_area3 >> 6);

  assign multiple[0] = '0;
  assign multiple[1] = step3;
  assign multiple[2] = {step3[21:0], 1'b0};
  assign multiple[3] = multiple[1] + multiple[2];
  assign multiple[4] = {step3[20:0], 2'b0};
  assign multiple[5] = multiple[4] + multiple[1];
  assign multiple[6] = {multiple[3][21:0], 1'b0};
  assign multiple[7] = {step3[19:0], 3'b0} - step3;

  for (genvar i = 0; i < 8; i++) begin : g_group
    assign group_value[i] = intercept3 - multiple[i][19:3];
    assign ramp_step[i] = multiple[i][22:9];
  end

  rast_tile_edge_mask u_low_mask (
    .bound (low_clamped3),
    .mask  (past_low)
  );

  rast_tile_edge_mask u_high_mask (
    .bound (high_clamped3),
    .mask  (past_high)
  );

  logic clk4;

  rast_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (clk4)
  );

  always_ff @(posedge clk4) begin
    for (int i = 0; i < 8; i++) begin
      ramp_group[i] <= group_value[i][16:3];
    end
  end

  // The end areas go to every column, so each group gets its own copy, kept
  // apart in synthesis.
  for (genvar i = 0; i < 8; i++) begin : g_copy
    (* keep *) always_ff @(posedge clk4) begin
      first[i] <= first_area;
      second[i] <= second_area;
    end
  end

endmodule
