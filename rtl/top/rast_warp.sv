// Affine warp of the four trapezoid vertices into the mirror grid, 12 fractional bits, rounded half to even.
module rast_warp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Record and coefficients
  input  logic        record_valid,
  output logic        record_taken,
  input  logic [31:0] y_top,
  input  logic [31:0] y_bot,
  input  logic [31:0] x_tl,
  input  logic [31:0] x_tr,
  input  logic [31:0] x_bl,
  input  logic [31:0] x_br,
  input  logic [31:0] coef_a,
  input  logic [31:0] coef_b,
  input  logic [31:0] coef_c,
  input  logic [31:0] coef_d,
  input  logic [31:0] coef_e,
  input  logic [31:0] coef_f,

  // Shared multiplier
  output logic        raw_valid,
  output logic [31:0] raw_a,
  output logic [31:0] raw_b,
  input  logic        raw_product_valid,
  input  logic [63:0] raw_product,

  // Warped vertices V0 to V3 for the clipper
  input  logic        clipper_idle,
  output logic        vertices_valid,
  output logic [31:0] vertex_x [4],
  output logic [31:0] vertex_y [4],
  output logic        overflow_event,
  output logic        idle
);

  // Sum a x + b y + c has 24 fractional bits, the vertex keeps 12
  localparam int ROUND_SHIFT = 12;

  // ISSUE
  // The parser frees the record one cycle after record_taken, so that cycle must not start it again.
  logic start;

  assign start = record_valid && clipper_idle && idle && !record_taken;

  // Products leave in the order b y_top, e y_top, a x_tl, d x_tl, a x_tr, d x_tr, then the same for y_bot, x_br, x_bl.
  // One product every other cycle, because each sum takes two cycles.
  logic       issuing;
  logic       issue_wait;
  logic [3:0] issue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_wait <= 1'b0;
      issue_count <= '0;
    end else if (issuing) begin
      issue_wait <= !issue_wait;
      if (issue_wait) begin
        issue_count <= issue_count + 4'd1;
        if (issue_count == 4'd11) begin
          issuing <= 1'b0;
        end
      end
    end else if (start) begin
      issuing <= 1'b1;
      issue_wait <= 1'b0;
      issue_count <= '0;
    end
  end

  logic [2:0]  issue_pair;
  logic [31:0] issue_x;
  logic [31:0] issue_y;
  logic        base_product;

  assign issue_pair = issue_count[3:1];
  assign issue_y = (issue_pair >= 3'd3) ? y_bot : y_top;
  assign base_product = (issue_pair == 3'd0) || (issue_pair == 3'd3);

  always_comb begin
    case (issue_pair)
      3'd1: issue_x = x_tl;
      3'd2: issue_x = x_tr;
      3'd4: issue_x = x_br;
      default: issue_x = x_bl;
    endcase
  end

  always_comb begin
    case ({base_product, issue_count[0]})
      2'b10: raw_a = coef_b;
      2'b11: raw_a = coef_e;
      2'b00: raw_a = coef_a;
      default: raw_a = coef_d;
    endcase
  end

  assign raw_valid = issuing && !issue_wait;
  assign raw_b = base_product ? issue_y : issue_x;

  // ACCUMULATION
  // The products return in issue order. Returns 0, 1, 6 and 7 turn c and f, preloaded into the base registers,
  // into the bases b y + c and e y + f, so every sum adds the base register of its coordinate.
  // Each 65-bit sum takes two cycles, low half then high half, while the multiplier holds the product.
  logic [3:0]  return_count;
  logic        return_base;
  logic [63:0] base_x;
  logic [63:0] base_y;
  logic [64:0] addend;
  logic        high_half;
  logic [31:0] low_sum;
  logic        low_carry;
  logic [32:0] high_sum;
  logic [33:0] high_carried;

  assign return_base = (return_count == 4'd0) || (return_count == 4'd1) || (return_count == 4'd6) || (return_count == 4'd7);
  assign addend = return_count[0] ? 65'(signed'(base_y)) : 65'(signed'(base_x));
  assign high_carried = {raw_product[63], raw_product[63:32], 1'b1} + {addend[64:32], low_carry};
  assign high_sum = 33'(high_carried >> 1);

  always_ff @(posedge clk) begin
    if (raw_product_valid) begin
      {low_carry, low_sum} <= {1'b0, raw_product[31:0]} + {1'b0, addend[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
      return_count <= '0;
    end else begin
      high_half <= raw_product_valid;
      if (high_half) begin
        return_count <= (return_count == 4'd11) ? 4'd0 : return_count + 4'd1;
      end
    end
  end

  // c goes back into base_x after its last use for y_top, f into base_y after its own
  always_ff @(posedge clk) begin
    if (start || (high_half && (return_count == 4'd5))) begin
      base_x <= 64'(signed'(coef_c));
    end else if (high_half && return_base && !return_count[0]) begin
      base_x <= {high_sum[31:0], low_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (start || (high_half && (return_count == 4'd6))) begin
      base_y <= 64'(signed'(coef_f));
    end else if (high_half && return_base && return_count[0]) begin
      base_y <= {high_sum[31:0], low_sum};
    end
  end

  logic        sum_valid;
  logic        sum_last;
  // Synthesis would take this for a state machine and recode it one-hot,
  // which leaves the vertex registers' enables without an RTL partner.
  (* fsm_encoding = "none" *)
  logic [2:0]  sum_target;     // vertex index and coordinate
  logic [64:0] sum_q;
  logic [2:0]  return_target;

  always_comb begin
    case (return_count)
      4'd2: return_target = 3'd0;
      4'd3: return_target = 3'd1;
      4'd4: return_target = 3'd2;
      4'd5: return_target = 3'd3;
      4'd8: return_target = 3'd4;
      4'd9: return_target = 3'd5;
      4'd10: return_target = 3'd6;
      default: return_target = 3'd7;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= high_half && !return_base;
      sum_last <= high_half && (return_count == 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    if (high_half && !return_base) begin
      sum_q <= {high_sum, low_sum};
      sum_target <= return_target;
    end
  end

  // ROUNDING AND RANGE
  logic [52:0] truncated;
  logic [11:0] fraction;
  logic        round_up;
  logic        in_range;
  logic [31:0] rounded;

  assign truncated = sum_q[64:ROUND_SHIFT];
  assign fraction = sum_q[ROUND_SHIFT-1:0];
  assign round_up = fraction[11] && ((fraction[10:0] != '0) || truncated[0]);
  assign rounded = truncated[31:0] + 32'(round_up);
  // Judged on the rounded value, so a floor of -2^31 - 1 that rounds up is in range
  assign in_range = ((truncated[52:31] == '0) && !((truncated[30:0] == '1) && round_up)) || (truncated[52:31] == '1)
                    || ((truncated[52:32] == '1) && !truncated[31] && (truncated[30:0] == '1) && round_up);

  // VERTEX REGISTERS
  logic [7:0] coordinate_clk;

  for (genvar i = 0; i < 8; i++) begin : g_coordinate
    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_valid && (sum_target == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (coordinate_clk[i])
    );

    logic [31:0] stored;

    always_ff @(posedge coordinate_clk[i]) begin
      stored <= rounded;
    end

    if (i % 2 == 0) begin : g_x
      assign vertex_x[i/2] = stored;
    end else begin : g_y
      assign vertex_y[i/2] = stored;
    end
  end

  // RECORD COMPLETION
  // The record is released after its last product returns, because c and f are read until then.
  logic overflow;
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      busy <= 1'b0;
      vertices_valid <= 1'b0;
      overflow_event <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      vertices_valid <= 1'b0;
      overflow_event <= 1'b0;
      record_taken <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        overflow <= 1'b0;
      end else if (sum_valid && !in_range) begin
        overflow <= 1'b1;
      end
      if (busy && sum_last) begin
        busy <= 1'b0;
        record_taken <= 1'b1;
        vertices_valid <= !overflow && in_range;
        overflow_event <= overflow || !in_range;
      end
    end
  end

  assign idle = !busy;

endmodule
