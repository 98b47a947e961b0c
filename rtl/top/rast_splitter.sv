// Splitter: cuts a band copy into pieces at its vertex rows and turns each piece into partial and run words.
module rast_splitter (
  input  logic         clk,
  input  logic         rst_n,

  // Band copy from the clipper
  input  logic         split_start,
  input  logic [2:0]   split_tile,
  input  logic [2:0]   list_start,
  input  logic [3:0]   list_count,
  output logic         split_done,
  output logic [2:0]   list_read_index,
  input  logic [19:0]  list_read_x,
  input  logic [22:0]  list_read_y,

  // Shared arithmetic
  output logic         op_valid,
  input  logic         op_ready,
  output logic [31:0]  op_factor_plus,
  output logic [31:0]  op_factor_minus,
  output logic [31:0]  op_multiplicand_plus,
  output logic [31:0]  op_multiplicand_minus,
  output logic [31:0]  op_divisor_plus,
  output logic [31:0]  op_divisor_minus,
  output logic [31:0]  op_base,
  output logic [1:0]   op_width,
  output logic [2:0]   op_tag,
  input  logic         result_valid,
  input  logic [23:0]  result_value,
  input  logic [2:0]   result_tag,

  // Bin words
  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,
  output logic [2:0]   word_tile
);

  localparam logic [1:0]  WIDTH_X = 2'd0;
  localparam logic [1:0]  WIDTH_SLOPE = 2'd1;
  localparam logic [31:0] SLOPE_SCALE = 32'd65536;

  // Tags of the arithmetic results: x at y_b of the two covering edges, then left and right at the first whole
  // row, their slopes, and left and right at the last row
  localparam int TAG_LEFT_TOP = 2;
  localparam int TAG_LEFT_SLOPE = 4;
  localparam int TAG_LEFT_BOTTOM = 6;

  typedef enum logic [3:0] {
    IDLE,
    LEVELS,
    SCAN,
    ENDS,
    SUMS,
    PICK,
    PLAN,
    EMIT_SINGLE,
    EMIT_TOP,
    EMIT_RUN,
    EMIT_BOTTOM,
    NEXT_PIECE,
    DONE
  } state_t;

  state_t      state;
  logic [2:0]  tile;
  logic [2:0]  start;
  logic [3:0]  count;
  logic [3:0]  step;
  logic [22:0] y_a;            // piece from y_a to y_b
  logic [22:0] y_b;
  logic [22:0] y_next;
  logic        next_found;

  // LIST READ
  // Every vertex read lands in the raw register first, and is compared only in the next cycle.
  logic [2:0]  slot;
  logic        reading;
  logic        raw_valid;
  logic [19:0] raw_x;
  logic [22:0] raw_y;

  assign list_read_index = slot;
  assign reading = ((state == LEVELS) || (state == SCAN)) && (step < count);

  always_ff @(posedge clk) begin
    raw_valid <= reading;
    raw_x <= list_read_x;
    raw_y <= list_read_y;
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) || (state == NEXT_PIECE) || ((state == LEVELS) && (step == count))) begin
      slot <= (state == IDLE) ? list_start : start;
    end else if (reading) begin
      slot <= slot + 3'd1;
    end
  end

  // SCAN PIPELINE
  // Each vertex gets two flags against the piece: y <= y_a and y >= y_b. An edge covers the piece when one end
  // has the first flag and the other the second, and that first end is its upper end P. Edge i is seen at step
  // i + 3, the closing edge last.
  logic [19:0] first_x;
  logic [22:0] first_y;
  logic        first_above;
  logic        first_below;
  logic [19:0] current_x;
  logic [22:0] current_y;
  logic        current_above;
  logic        current_below;
  logic [19:0] prior_x;
  logic [22:0] prior_y;
  logic        prior_above;
  logic        prior_below;

  logic        closing_edge;
  logic [19:0] edge_a_x;
  logic [22:0] edge_a_y;
  logic        edge_a_above;
  logic        edge_a_below;
  logic [19:0] edge_b_x;
  logic [22:0] edge_b_y;
  logic        edge_b_above;
  logic        edge_b_below;
  logic        a_upper;
  logic        edge_covers;

  assign closing_edge = (step == count + 4'd2);
  assign edge_a_x = closing_edge ? current_x : prior_x;
  assign edge_a_y = closing_edge ? current_y : prior_y;
  assign edge_a_above = closing_edge ? current_above : prior_above;
  assign edge_a_below = closing_edge ? current_below : prior_below;
  assign edge_b_x = closing_edge ? first_x : current_x;
  assign edge_b_y = closing_edge ? first_y : current_y;
  assign edge_b_above = closing_edge ? first_above : current_above;
  assign edge_b_below = closing_edge ? first_below : current_below;
  assign a_upper = edge_a_above && edge_b_below;
  assign edge_covers = (state == SCAN) && (step >= 4'd3) && (a_upper || (edge_b_above && edge_a_below));

  // Covering edges, upper end P and lower end Q
  logic [1:0]  found;
  logic [2:0]  edge_index [2];
  logic [19:0] p_x [2];
  logic [22:0] p_y [2];
  logic [19:0] q_x [2];
  logic [22:0] q_y [2];
  logic [2:0]  prior_index [2];
  logic [19:0] x_a [2];
  logic [19:0] x_b [2];

  // Left and right edge of the piece
  logic               left_pick;
  logic               right_pick;
  logic               pick_left;
  logic               pick_right;
  logic               pick [2];
  logic signed [20:0] sum [2];
  logic               same_a;
  logic               same_b;
  logic [19:0]        x_row [4];      // left and right at the first whole row, then at the last row
  logic [23:0]        slope [2];
  logic [2:0]         slope_index [2];
  logic [1:0]         slope_known;
  logic [7:0]         need;
  logic [7:0]         issued;
  logic [7:0]         have;

  assign pick[0] = left_pick;
  assign pick[1] = right_pick;

  // PIECE GEOMETRY
  logic [10:0] row_a;
  logic        top_partial;
  logic        bottom_partial;
  logic [10:0] row_first;      // first whole row, ceil(y_a / 4096)
  logic [10:0] row_last;       // row of y_b, floor(y_b / 4096)
  logic        single_row;
  logic        has_run;
  logic [10:0] plan_first;
  logic [10:0] plan_count;
  logic [12:0] plan_bottom;
  logic        plan_run;
  logic        plan_end;
  logic        plan_top;
  logic        plan_single;
  logic [1:0]  edge_vertical;
  logic [1:0]  slope_hit [2];   // side, edge

  assign row_a = y_a[22:12];
  assign top_partial = (y_a[11:0] != 12'd0);
  assign bottom_partial = (y_b[11:0] != 12'd0);
  assign row_first = row_a + 11'(top_partial);
  assign row_last = y_b[22:12];
  assign single_row = (row_last + 11'(bottom_partial) - row_a) == 11'd1;
  assign has_run = row_last > row_first;

  // ARITHMETIC REQUESTS
  // The lowest tag that is needed and not yet issued is loaded into the request register.
  logic [7:0] pending;
  logic [2:0] next_tag;
  logic       load_request;
  logic [2:0] request_tag;
  logic       request_edge;
  logic       request_slope;
  logic [22:0] request_y;

  assign pending = need & ~issued;
  assign load_request = (pending != 8'd0) && (!op_valid || op_ready);

  always_comb begin
    next_tag = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (pending[t]) begin
        next_tag = 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (!op_valid || op_ready) begin
      op_valid <= (pending != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      request_tag <= next_tag;
      request_edge <= (next_tag[2:1] == 2'd0) ? next_tag[0] : pick[next_tag[0]];
      request_slope <= (next_tag[2:1] == 2'd2);
      case (next_tag[2:1])
        2'd0: request_y <= y_b;
        2'd1: request_y <= {plan_first, 12'd0};
        default: request_y <= {row_last, 12'd0};
      endcase
    end
  end

  // x = P.x + round_he((y - P.y)(Q.x - P.x), Q.y - P.y), slope = round_he((Q.x - P.x) 65536, Q.y - P.y)
  assign op_tag = request_tag;
  assign op_width = request_slope ? WIDTH_SLOPE : WIDTH_X;
  assign op_factor_plus = request_slope ? 32'(signed'(q_x[request_edge])) : 32'(request_y);
  assign op_factor_minus = request_slope ? 32'(signed'(p_x[request_edge])) : 32'(p_y[request_edge]);
  assign op_multiplicand_plus = request_slope ? SLOPE_SCALE : 32'(signed'(q_x[request_edge]));
  assign op_multiplicand_minus = request_slope ? 32'd0 : 32'(signed'(p_x[request_edge]));
  assign op_divisor_plus = 32'(q_y[request_edge]);
  assign op_divisor_minus = 32'(p_y[request_edge]);
  assign op_base = request_slope ? 32'd0 : 32'(signed'(p_x[request_edge]));

  // WORDS
  logic [19:0]  left_x_a;
  logic [19:0]  left_x_b;
  logic [19:0]  right_x_a;
  logic [19:0]  right_x_b;
  logic [10:0]  partial_row;
  logic [11:0]  partial_top;
  logic [12:0]  partial_bottom;
  logic [19:0]  partial_left_a;
  logic [19:0]  partial_right_a;
  logic [19:0]  partial_left_b;
  logic [19:0]  partial_right_b;
  logic [127:0] partial_word;
  logic [127:0] run_word;

  assign left_x_a = x_a[left_pick];
  assign left_x_b = x_b[left_pick];
  assign right_x_a = x_a[right_pick];
  assign right_x_b = x_b[right_pick];

  always_comb begin
    partial_row = row_a;
    partial_top = y_a[11:0];
    partial_bottom = plan_bottom;
    partial_left_a = left_x_a;
    partial_right_a = right_x_a;
    partial_left_b = left_x_b;
    partial_right_b = right_x_b;
    if (state == EMIT_TOP) begin
      partial_bottom = 13'd4096;
      partial_left_b = x_row[0];
      partial_right_b = x_row[1];
    end else if (state == EMIT_BOTTOM) begin
      partial_row = row_last;
      partial_top = 12'd0;
      partial_bottom = {1'b0, y_b[11:0]};
      partial_left_a = x_row[2];
      partial_right_a = x_row[3];
    end
  end

  assign partial_word = {1'b1, partial_row, partial_top, partial_bottom, partial_left_a, partial_right_a, partial_left_b, partial_right_b, 11'd0};
  assign run_word = {1'b0, plan_first, plan_count, x_row[0], x_row[1], slope[0], slope[1], 17'd0};

  always_comb begin
    case (state)
      EMIT_SINGLE: word_valid = 1'b1;
      EMIT_TOP: word_valid = have[TAG_LEFT_TOP] && have[TAG_LEFT_TOP + 1];
      EMIT_RUN: word_valid = have[TAG_LEFT_SLOPE] && have[TAG_LEFT_SLOPE + 1];
      EMIT_BOTTOM: word_valid = have[TAG_LEFT_BOTTOM] && have[TAG_LEFT_BOTTOM + 1];
      default: word_valid = 1'b0;
    endcase
  end

  assign word_data = (state == EMIT_RUN) ? run_word : partial_word;
  assign word_tile = tile;
  assign split_done = (state == DONE);

  // CONTROL
  logic word_taken;

  assign word_taken = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (split_start) begin
            state <= LEVELS;
          end
        end
        LEVELS: begin
          if (step == count) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (!next_found && (step == 4'd0)) begin
            state <= DONE;
          end else if (closing_edge) begin
            state <= ENDS;
          end
        end
        ENDS: begin
          state <= SUMS;
        end
        SUMS: begin
          if (have[0] && have[1]) begin
            state <= PICK;
          end
        end
        PICK: begin
          if ((pick_left == pick_right) || (same_a && same_b)) begin
            state <= NEXT_PIECE;
          end else begin
            state <= PLAN;
          end
        end
        PLAN: begin
          if (plan_single) begin
            state <= EMIT_SINGLE;
          end else if (plan_top) begin
            state <= EMIT_TOP;
          end else begin
            if (plan_run) begin
              state <= EMIT_RUN;
            end else begin
              state <= EMIT_BOTTOM;
            end
          end
        end
        EMIT_SINGLE: begin
          if (word_taken) begin
            state <= NEXT_PIECE;
          end
        end
        EMIT_TOP: begin
          if (word_taken) begin
            if (plan_run) begin
              state <= EMIT_RUN;
            end else begin
              if (plan_end) begin
                state <= EMIT_BOTTOM;
              end else begin
                state <= NEXT_PIECE;
              end
            end
          end
        end
        EMIT_RUN: begin
          if (word_taken) begin
            if (plan_end) begin
              state <= EMIT_BOTTOM;
            end else begin
              state <= NEXT_PIECE;
            end
          end
        end
        EMIT_BOTTOM: begin
          if (word_taken) begin
            state <= NEXT_PIECE;
          end
        end
        NEXT_PIECE: begin
          if (next_found) begin
            state <= SCAN;
          end else begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LEVELS
  // The first pass finds the two lowest distinct y, each piece scan then finds the next one below y_b.

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        tile <= split_tile;
        start <= list_start;
        count <= list_count;
        step <= 4'd0;
        y_a <= 23'h7f_ffff;
        next_found <= 1'b0;
      end
      LEVELS: begin
        step <= (step == count) ? 4'd0 : step + 4'd1;
        if (raw_valid) begin
          if (raw_y < y_a) begin
            y_a <= raw_y;
            y_b <= y_a;
            next_found <= (y_a != 23'h7f_ffff);
          end else if ((raw_y != y_a) && (!next_found || (raw_y < y_b))) begin
            y_b <= raw_y;
            next_found <= 1'b1;
          end
        end
      end
      SCAN: begin
        step <= closing_edge ? 4'd0 : step + 4'd1;
        if (raw_valid && (raw_y > y_b) && ((step == 4'd1) || !next_found || (raw_y < y_next))) begin
          y_next <= raw_y;
          next_found <= 1'b1;
        end else if (step == 4'd1) begin
          next_found <= 1'b0;
        end
      end
      NEXT_PIECE: begin
        y_a <= y_b;
        y_b <= y_next;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if ((state == SCAN) && raw_valid) begin
      current_x <= raw_x;
      current_y <= raw_y;
      current_above <= raw_y <= y_a;
      current_below <= raw_y >= y_b;
      prior_x <= current_x;
      prior_y <= current_y;
      prior_above <= current_above;
      prior_below <= current_below;
      if (step == 4'd1) begin
        first_x <= raw_x;
        first_y <= raw_y;
        first_above <= raw_y <= y_a;
        first_below <= raw_y >= y_b;
      end
    end
  end

  // COVERING EDGES
  // A convex copy has exactly two, and so has a copy made convex up to the rounding of its vertices.
  always_ff @(posedge clk) begin
    if ((state == SCAN) && (step == 4'd0)) begin
      found <= 2'd0;
    end else if (edge_covers && (found != 2'd2)) begin
      found <= found + 2'd1;
      edge_index[found[0]] <= 3'(step - 4'd3);
      p_x[found[0]] <= a_upper ? edge_a_x : edge_b_x;
      p_y[found[0]] <= a_upper ? edge_a_y : edge_b_y;
      q_x[found[0]] <= a_upper ? edge_b_x : edge_a_x;
      q_y[found[0]] <= a_upper ? edge_b_y : edge_a_y;
    end
  end

  // END VALUES AND ARITHMETIC RESULTS
  // x at y_a comes from the edge's upper end or from the piece above, which the same edge also covered.
  logic vertical [2];
  logic cached [2];

  assign vertical[0] = edge_vertical[pick[0]];
  assign vertical[1] = edge_vertical[pick[1]];
  assign cached[0] = slope_hit[0][pick[0]];
  assign cached[1] = slope_hit[1][pick[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= '0;
      issued <= '0;
      have <= '0;
    end else begin
      if (load_request) begin
        issued[next_tag] <= 1'b1;
      end
      if (result_valid) begin
        have[result_tag] <= 1'b1;
      end
      case (state)
        ENDS: begin
          issued <= '0;
          need[7:2] <= '0;
          for (int e = 0; e < 2; e++) begin
            need[e] <= (q_y[e] != y_b) && (q_x[e] != p_x[e]);
            have[e] <= (q_y[e] == y_b) || (q_x[e] == p_x[e]);
          end
        end
        PLAN: begin
          issued <= 8'b0000_0011;
          need[1:0] <= 2'b00;
          for (int s = 0; s < 2; s++) begin
            need[TAG_LEFT_TOP + s] <= !plan_single && plan_top && !vertical[s];
            have[TAG_LEFT_TOP + s] <= plan_single || !plan_top || vertical[s];
            need[TAG_LEFT_SLOPE + s] <= !plan_single && plan_run && !vertical[s] && !cached[s];
            have[TAG_LEFT_SLOPE + s] <= plan_single || !plan_run || vertical[s] || cached[s];
            need[TAG_LEFT_BOTTOM + s] <= !plan_single && plan_end && !vertical[s];
            have[TAG_LEFT_BOTTOM + s] <= plan_single || !plan_end || vertical[s];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENDS) begin
      for (int e = 0; e < 2; e++) begin
        if (p_y[e] == y_a) begin
          x_a[e] <= p_x[e];
        end else if (edge_index[e] == prior_index[0]) begin
          x_a[e] <= x_b[0];
        end else begin
          x_a[e] <= x_b[1];
        end
        if (q_y[e] == y_b) begin
          x_b[e] <= q_x[e];
        end else if (q_x[e] == p_x[e]) begin
          x_b[e] <= p_x[e];
        end
      end
    end else if (result_valid && (result_tag[2:1] == 2'd0)) begin
      x_b[result_tag[0]] <= result_value[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == NEXT_PIECE) begin
      prior_index[0] <= edge_index[0];
      prior_index[1] <= edge_index[1];
    end
  end

  // LEFT AND RIGHT
  // The least sum x(y_a) + x(y_b) is the left edge and the greatest the right one, the first edge winning ties.
  assign pick_left = sum[1] < sum[0];
  assign pick_right = sum[1] > sum[0];

  always_ff @(posedge clk) begin
    if (state == SUMS) begin
      sum[0] <= $signed(x_a[0]) + $signed(x_b[0]);
      sum[1] <= $signed(x_a[1]) + $signed(x_b[1]);
      same_a <= (x_a[0] == x_a[1]);
      same_b <= (x_b[0] == x_b[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      left_pick <= pick_left;
      right_pick <= pick_right;
    end
  end

  // ROW VALUES AND SLOPES
  // The piece's rows and the per-edge checks are registered while the ends are computed, so PLAN only selects.
  always_ff @(posedge clk) begin
    if (state == SUMS) begin
      plan_first <= row_first;
      plan_count <= row_last - row_first;
      plan_bottom <= 13'(y_b - {row_a, 12'd0});
      plan_top <= top_partial;
      plan_single <= single_row;
      plan_run <= has_run;
      plan_end <= bottom_partial;
      for (int e = 0; e < 2; e++) begin
        edge_vertical[e] <= (q_x[e] == p_x[e]);
        for (int side = 0; side < 2; side++) begin
          slope_hit[side][e] <= slope_known[side] && (slope_index[side] == edge_index[e]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      for (int s = 0; s < 2; s++) begin
        x_row[s] <= plan_top ? p_x[pick[s]] : x_a[pick[s]];
        x_row[2 + s] <= p_x[pick[s]];
      end
    end else if (result_valid && (result_tag[2:1] == 2'd1)) begin
      x_row[{1'b0, result_tag[0]}] <= result_value[19:0];
    end else if (result_valid && (result_tag[2:1] == 2'd3)) begin
      x_row[{1'b1, result_tag[0]}] <= result_value[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_known <= 2'b00;
    end else if (state == IDLE) begin
      slope_known <= 2'b00;
    end else if ((state == PLAN) && !plan_single && plan_run) begin
      for (int s = 0; s < 2; s++) begin
        if (vertical[s]) begin
          slope[s] <= 24'd0;
          slope_index[s] <= edge_index[pick[s]];
          slope_known[s] <= 1'b1;
        end else if (!cached[s]) begin
          slope_index[s] <= edge_index[pick[s]];
          slope_known[s] <= 1'b0;
        end
      end
    end else if (result_valid && (result_tag[2:1] == 2'd2)) begin
      slope[result_tag[0]] <= result_value;
      slope_known[result_tag[0]] <= 1'b1;
    end
  end

endmodule
