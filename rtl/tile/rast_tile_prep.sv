// Word preparation: edge slopes and heights at once, reciprocal slopes five cycles later.
module rast_tile_prep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_end,
  input  logic [127:11] in_word,
  input  logic [2:0]   in_slot,          // staging slot that takes the word
  input  logic [16:0]  offset,           // stage offset of the frame
  output logic [117:0] payload,          // end, start row, partial, aux, left x, right x, left slope, right slope
  output logic         reciprocal_valid,
  output logic [2:0]   reciprocal_slot,
  output logic [45:0]  reciprocal        // left and right quotients and exponents
);

  // The word itself goes to the staging FIFO at once; only the reciprocal
  // slopes travel down this pipeline, with the slot they belong to.

  // STAGE 0: FIELDS, SLOPES, HEIGHT
  logic        partial;
  logic [10:0] start_row;
  logic [12:0] fraction_a;
  logic [12:0] fraction_b;
  logic [19:0] left_a;
  logic [19:0] right_a;
  logic [19:0] left_a_full;
  logic [19:0] right_a_full;
  logic [19:0] left_b;
  logic [19:0] right_b;
  logic [20:0] left_span;
  logic [20:0] right_span;
  logic [20:0] left_span_negated;
  logic [20:0] right_span_negated;
  logic [24:0] left_slope;
  logic [24:0] right_slope;
  logic [24:0] left_run_slope;
  logic [24:0] right_run_slope;
  logic [24:0] left_run_negated;
  logic [24:0] right_run_negated;
  logic [23:0] left_width;
  logic [23:0] right_width;
  logic [12:0] height;
  logic [12:0] aux;

  assign partial = in_word[127];
  assign start_row = in_word[126:116];
  assign fraction_a = {1'b0, in_word[115:104]};
  assign fraction_b = in_word[103:91];
  assign left_a = in_word[90:71];
  assign right_a = in_word[70:51];
  assign left_a_full = in_word[104:85];
  assign right_a_full = in_word[84:65];
  assign left_b = in_word[50:31];
  assign right_b = in_word[30:11];
  assign left_span = {left_b[19], left_b} - {left_a[19], left_a};
  assign right_span = {right_b[19], right_b} - {right_a[19], right_a};
  assign left_run_slope = {in_word[64], in_word[64:41]};
  assign right_run_slope = {in_word[40], in_word[40:17]};
  assign left_slope = partial ? {left_span, 4'b0} : left_run_slope;
  assign right_slope = partial ? {right_span, 4'b0} : right_run_slope;

  // Both signs of every slope are formed side by side, so the width is one
  // adder deep.
  assign left_span_negated = {left_a[19], left_a} - {left_b[19], left_b};
  assign right_span_negated = {right_a[19], right_a} - {right_b[19], right_b};
  assign left_run_negated = -left_run_slope;
  assign right_run_negated = -right_run_slope;

  always_comb begin
    if (partial) begin
      left_width = left_span[20] ? {left_span_negated[19:0], 4'b0} : {left_span[19:0], 4'b0};
      right_width = right_span[20] ? {right_span_negated[19:0], 4'b0} : {right_span[19:0], 4'b0};
    end else begin
      left_width = left_run_slope[24] ? left_run_negated[23:0] : left_run_slope[23:0];
      right_width = right_run_slope[24] ? right_run_negated[23:0] : right_run_slope[23:0];
    end
  end
  assign height = partial ? fraction_b - fraction_a : 13'd4096;
  assign aux = partial ? height : {2'b0, in_word[115:105]};

  // The stage offset is taken off both x here. Words reach the tile only
  // after the frame start has latched the offset. The spans above are read
  // only for partial words, so they take the partial fields directly. The x
  // of both word kinds are formed side by side and chosen last, because the
  // partial flag fans out to over a hundred loads and missed setup as the
  // select ahead of these subtractions.
  logic [20:0] left_x;
  logic [20:0] right_x;
  logic [20:0] left_x_partial;
  logic [20:0] right_x_partial;
  logic [20:0] left_x_full;
  logic [20:0] right_x_full;

  assign left_x_partial = {left_a[19], left_a} - {{4{offset[16]}}, offset};
  assign right_x_partial = {right_a[19], right_a} - {{4{offset[16]}}, offset};
  assign left_x_full = {left_a_full[19], left_a_full} - {{4{offset[16]}}, offset};
  assign right_x_full = {right_a_full[19], right_a_full} - {{4{offset[16]}}, offset};
  assign left_x = partial ? left_x_partial : left_x_full;
  assign right_x = partial ? right_x_partial : right_x_full;
  assign payload = {in_end, start_row, partial, aux, left_x, right_x, left_slope, right_slope};

  // An end marker needs no reciprocal.
  logic        word_valid;
  logic        valid1;
  logic        clk1;
  logic [2:0]  slot1;
  logic [23:0] left_width1;
  logic [23:0]   right_width1;
  logic [12:0]   height1;

  assign word_valid = in_valid && !in_end;

  rast_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= word_valid;
    end
  end

  always_ff @(posedge clk1) begin
    slot1 <= in_slot;
    left_width1 <= left_width;
    right_width1 <= right_width;
    height1 <= height;
  end

  // STAGE 1: NORMALIZATION
  logic [16:0] left_mantissa;
  logic [16:0] right_mantissa;
  logic [4:0]  left_log;
  logic [4:0]  right_log;
  logic [12:0] height_mantissa;
  logic [3:0]  height_log;

  rast_tile_normalize #(.W(24), .MW(17), .LW(5)) u_left_normalize (
    .value    (left_width1),
    .mantissa (left_mantissa),
    .log2     (left_log)
  );

  rast_tile_normalize #(.W(24), .MW(17), .LW(5)) u_right_normalize (
    .value    (right_width1),
    .mantissa (right_mantissa),
    .log2     (right_log)
  );

  rast_tile_normalize #(.W(13), .MW(13), .LW(4)) u_height_normalize (
    .value    (height1),
    .mantissa (height_mantissa),
    .log2     (height_log)
  );

  logic          valid2;
  logic          clk2;
  logic [2:0]    slot2;
  logic [16:0]   left_mantissa2;
  logic [16:0]   right_mantissa2;
  logic [4:0]    left_log2;
  logic [4:0]    right_log2;
  logic [12:0]   height_mantissa2;
  logic [3:0]    height_log2;

  rast_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk2) begin
    slot2 <= slot1;
    left_mantissa2 <= left_mantissa;
    right_mantissa2 <= right_mantissa;
    left_log2 <= left_log;
    right_log2 <= right_log;
    height_mantissa2 <= height_mantissa;
    height_log2 <= height_log;
  end

  // STAGE 2: RECIPROCAL TABLE
  logic [17:0] left_base;
  logic [17:0] right_base;
  logic [10:0] left_slope_table;
  logic [10:0] right_slope_table;

  rast_tile_reciprocal u_left_reciprocal (
    .index (left_mantissa2[15:10]),
    .base  (left_base),
    .slope (left_slope_table)
  );

  rast_tile_reciprocal u_right_reciprocal (
    .index (right_mantissa2[15:10]),
    .base  (right_base),
    .slope (right_slope_table)
  );

  logic        valid_table;
  logic        clk_table;
  logic [2:0]  slot_table;
  logic [17:0] left_base_table;
  logic [17:0] right_base_table;
  logic [10:0] left_slope_reg;
  logic [10:0] right_slope_reg;
  logic [9:0]  left_delta;
  logic [9:0]  right_delta;
  logic [4:0]  left_log_table;
  logic [4:0]  right_log_table;
  logic [12:0] height_mantissa_table;
  logic [3:0]  height_log_table;

  rast_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_table <= 1'b0;
    end else begin
      valid_table <= valid2;
    end
  end

  always_ff @(posedge clk_table) begin
    slot_table <= slot2;
    left_base_table <= left_base;
    right_base_table <= right_base;
    left_slope_reg <= left_slope_table;
    right_slope_reg <= right_slope_table;
    left_delta <= left_mantissa2[9:0];
    right_delta <= right_mantissa2[9:0];
    left_log_table <= left_log2;
    right_log_table <= right_log2;
    height_mantissa_table <= height_mantissa2;
    height_log_table <= height_log2;
  end

  // STAGE 3: INTERPOLATION
  logic [20:0] left_step;
  logic [20:0] right_step;
  logic [17:0] left_reciprocal;
  logic [17:0] right_reciprocal;

  rast_tile_multiplier #(.AW(11), .BW(10)) u_left_interpolation (
    .a       (left_slope_reg),
    .b       (left_delta),
    .digits  ('0),
    .product (left_step)
  );

  rast_tile_multiplier #(.AW(11), .BW(10)) u_right_interpolation (
    .a       (right_slope_reg),
    .b       (right_delta),
    .digits  ('0),
    .product (right_step)
  );
  assign left_reciprocal = left_base_table - 18'(left_step >> 10);
  assign right_reciprocal = right_base_table - 18'(right_step >> 10);

  logic          valid3;
  logic          clk3;
  logic [2:0]    slot3;
  logic [17:0]   left_reciprocal3;
  logic [17:0]   right_reciprocal3;
  logic [4:0]    left_log3;
  logic [4:0]    right_log3;
  logic [12:0]   height_mantissa3;
  logic [3:0]    height_log3;

  rast_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid_table),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid_table;
    end
  end

  always_ff @(posedge clk3) begin
    slot3 <= slot_table;
    left_reciprocal3 <= left_reciprocal;
    right_reciprocal3 <= right_reciprocal;
    left_log3 <= left_log_table;
    right_log3 <= right_log_table;
    height_mantissa3 <= height_mantissa_table;
    height_log3 <= height_log_table;
  end

  // STAGE 4: HEIGHT TIMES RECIPROCAL
  // The quotient lies between 1/2 and 2; its last bit of normalization is
  // left to the admission. The products leave this stage in carry-save form
  // and are summed on the way into the staging FIFO, where the write has the
  // cycle to spare.
  logic [18:0] left_quotient_sum;
  logic [18:0] left_quotient_carry;
  logic [18:0] right_quotient_sum;
  logic [18:0] right_quotient_carry;
  logic [5:0]  left_exponent;
  logic [5:0]  right_exponent;

  rast_tile_multiplier #(.AW(13), .BW(18), .LSB(12), .CARRY_SAVE(1'b1)) u_left_quotient (
    .a       (height_mantissa3),
    .b       (left_reciprocal3),
    .digits  ('0),
    .product (left_quotient_sum),
    .carry   (left_quotient_carry)
  );

  rast_tile_multiplier #(.AW(13), .BW(18), .LSB(12), .CARRY_SAVE(1'b1)) u_right_quotient (
    .a       (height_mantissa3),
    .b       (right_reciprocal3),
    .digits  ('0),
    .product (right_quotient_sum),
    .carry   (right_quotient_carry)
  );

  assign left_exponent = 6'({2'b0, height_log3}) - 6'({1'b0, left_log3}) + 6'd3;
  assign right_exponent = 6'({2'b0, height_log3}) - 6'({1'b0, right_log3}) + 6'd3;

  logic        valid4;
  logic        clk4;
  logic [17:0] left_sum4;
  logic [17:0] left_carry4;
  logic [17:0] right_sum4;
  logic [17:0] right_carry4;
  logic [5:0]  left_exponent4;
  logic [5:0]  right_exponent4;

  rast_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clk4)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk4) begin
    reciprocal_slot <= slot3;
    left_sum4 <= left_quotient_sum[17:0];
    left_carry4 <= left_quotient_carry[17:0];
    right_sum4 <= right_quotient_sum[17:0];
    right_carry4 <= right_quotient_carry[17:0];
    left_exponent4 <= left_exponent;
    right_exponent4 <= right_exponent;
  end

  // STAGE 5: QUOTIENT SUMS
  // Bit 18 is never set, since the quotient stays below 2.
  logic [17:0] left_quotient;
  logic [17:0] right_quotient;

  assign left_quotient = left_sum4 + left_carry4;
  assign right_quotient = right_sum4 + right_carry4;

  assign reciprocal = {left_quotient[17:1], right_quotient[17:1], left_exponent4, right_exponent4};
  assign reciprocal_valid = valid4;

endmodule
