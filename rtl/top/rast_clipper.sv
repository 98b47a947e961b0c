// Sutherland-Hodgman clipper: the rows once per record, then the band of each tile, with vertex merge.
module rast_clipper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Warped vertices
  input  logic        vertices_valid,
  input  logic [31:0] vertex_x [4],
  input  logic [31:0] vertex_y [4],
  output logic        idle,

  // Shared arithmetic
  output logic        op_valid,
  input  logic        op_ready,
  output logic [31:0] op_factor_plus,
  output logic [31:0] op_factor_minus,
  output logic [31:0] op_multiplicand_plus,
  output logic [31:0] op_multiplicand_minus,
  output logic [31:0] op_divisor_plus,
  output logic [31:0] op_divisor_minus,
  output logic [31:0] op_base,
  output logic [1:0]  op_width,
  input  logic        result_valid,
  input  logic [31:0] result_value,

  // Band copy for the splitter
  output logic        split_start,
  output logic [2:0]  split_tile,
  output logic [2:0]  list_start,
  output logic [3:0]  list_count,
  input  logic        split_done,
  input  logic [2:0]  list_read_index,
  output logic [19:0] list_read_x,
  output logic [22:0] list_read_y
);

  localparam logic [31:0] ROW_LIMIT = 32'd6553600;   // 4096 x 1600
  localparam logic [31:0] TILE_PITCH = 32'd262144;   // 4096 x 64
  localparam logic [31:0] BAND_BELOW = 32'd36864;    // 4096 x 9
  localparam logic [31:0] BAND_ABOVE = 32'd299008;   // 4096 x 73
  localparam logic [2:0]  ROW_SLOTS = 3'd6;
  localparam logic [1:0]  WIDTH_ROW = 2'd2;
  localparam logic [1:0]  WIDTH_BAND = 2'd1;

  typedef enum logic [4:0] {
    IDLE,
    FIRST,
    READ,
    STEP,
    CUT_ENTRY,
    WAIT_ENTRY,
    FEED,
    CUT_EXIT,
    WAIT_EXIT,
    EMIT_CUT,
    EMIT_ITEM,
    AFTER,
    NEXT,
    CLOSE,
    PASS_END,
    TILE_CHECK,
    COMPACT,
    COMPACT_WRAP,
    COMPACT_FIRST,
    COMPACT_END,
    SPLIT,
    SPLIT_WAIT
  } state_t;

  state_t state;

  // Vertices of a pass are kept as (u, v): u is y for the row pass and x for the band pass
  logic        band;
  logic [2:0]  tile;
  logic [31:0] entry_u;       // S of the first half-plane
  logic [31:0] entry_v;
  logic        entry_in;
  logic [31:0] end_u;         // E of the first half-plane
  logic [31:0] end_v;
  logic        end_in;
  logic [31:0] item_u;        // vertex fed to the second half-plane
  logic [31:0] item_v;
  logic [31:0] first_u;       // first vertex the second half-plane saw
  logic [31:0] first_v;
  logic        first_in;
  logic        have_first;
  logic [31:0] last_u;        // S of the second half-plane, later the last kept vertex of the merge
  logic [31:0] last_v;
  logic        last_in;
  logic [31:0] cut_v;
  logic        pending_end;
  logic        closing;
  logic [2:0]  read_pointer;
  logic [2:0]  read_left;
  logic [2:0]  write_pointer;
  logic [3:0]  write_count;
  logic [1:0]  closing_count;
  logic [2:0]  compact_read;
  logic [3:0]  compact_left;
  logic [2:0]  out_start;
  logic [3:0]  out_count;

  // Row-clipped list, kept for all tiles
  logic [31:0] row_x [6];
  logic [22:0] row_y [6];
  logic [2:0]  row_start;
  logic [2:0]  row_count;
  logic [31:0] min_x;
  logic [31:0] max_x;

  // Band-clipped list in band-local coordinates
  logic [19:0] band_x [8];
  logic [22:0] band_y [8];

  // BOUNDS
  logic [31:0] tile_origin;
  logic [31:0] low_bound;
  logic [31:0] high_bound;

  assign tile_origin = TILE_PITCH * 32'(tile);
  assign low_bound = band ? tile_origin - BAND_BELOW : 32'd0;
  assign high_bound = band ? tile_origin + BAND_ABOVE : ROW_LIMIT;

  // SOURCE READ
  logic [31:0] source_u;
  logic [31:0] source_v;
  logic        source_in;

  always_comb begin
    if (band) begin
      source_u = row_x[read_pointer];
      source_v = 32'(row_y[read_pointer]);
    end else begin
      source_u = vertex_y[read_pointer[1:0]];
      source_v = vertex_x[read_pointer[1:0]];
    end
  end

  assign source_in = $signed(source_u) >= $signed(low_bound);

  function automatic logic [2:0] next_slot(input logic [2:0] slot, input logic wrap_six);
    if (wrap_six && (slot == 3'd5)) begin
      return 3'd0;
    end
    return slot + 3'd1;
  endfunction

  // SECOND HALF-PLANE
  logic item_in;
  logic exit_trivial;
  logic entry_trivial;

  assign item_in = $signed(item_u) <= $signed(high_bound);
  assign entry_trivial = (entry_u == low_bound) || (end_v == entry_v);
  assign exit_trivial = (last_u == high_bound) || (item_v == last_v);

  // ARITHMETIC OPERANDS
  // Intersection from S: v = S.v + round_he((bound - S.u)(E.v - S.v), E.u - S.u)
  logic exit_cut;

  assign exit_cut = (state == CUT_EXIT);
  assign op_valid = (state == CUT_ENTRY) || exit_cut;
  assign op_factor_plus = exit_cut ? high_bound : low_bound;
  assign op_factor_minus = exit_cut ? last_u : entry_u;
  assign op_multiplicand_plus = exit_cut ? item_v : end_v;
  assign op_multiplicand_minus = exit_cut ? last_v : entry_v;
  assign op_divisor_plus = exit_cut ? item_u : end_u;
  assign op_divisor_minus = exit_cut ? last_u : entry_u;
  assign op_base = exit_cut ? last_v : entry_v;
  assign op_width = band ? WIDTH_BAND : WIDTH_ROW;

  // OUTPUT WRITE
  logic        emit;
  logic [22:0] emit_u;
  logic [31:0] emit_v;
  logic [19:0] local_x;
  logic [2:0]  compact_write;

  assign emit = (state == EMIT_CUT) || (state == EMIT_ITEM);
  assign emit_u = (state == EMIT_CUT) ? high_bound[22:0] : item_u[22:0];
  assign emit_v = (state == EMIT_CUT) ? cut_v : item_v;
  assign local_x = emit_u[19:0] - tile_origin[19:0];

  // Merge reads the band list at out_start + compact_read into a register, and one cycle later writes each vertex
  // that differs from the last one kept back from out_start on
  logic [19:0] merge_x;
  logic [22:0] merge_y;
  logic        merge_valid;
  logic        merge_keep;
  logic        merging;

  assign list_read_x = band_x[(state == SPLIT_WAIT) ? list_read_index : compact_read];
  assign list_read_y = band_y[(state == SPLIT_WAIT) ? list_read_index : compact_read];
  assign merging = merge_valid && ((state == COMPACT) || (state == COMPACT_WRAP));
  assign merge_keep = (write_count == 4'd0) || (merge_x != last_u[19:0]) || (merge_y != last_v[22:0]);
  assign compact_write = out_start + write_count[2:0];

  always_ff @(posedge clk) begin
    merge_valid <= (state == COMPACT);
    merge_x <= list_read_x;
    merge_y <= list_read_y;
  end

  for (genvar i = 0; i < 6; i++) begin : g_row_entry
    logic entry_clk;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (emit && !band && (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] stored_x;
    logic [22:0] stored_y;

    always_ff @(posedge entry_clk) begin
      stored_x <= emit_v;
      stored_y <= emit_u;
    end

    assign row_x[i] = stored_x;
    assign row_y[i] = stored_y;
  end

  for (genvar i = 0; i < 8; i++) begin : g_band_entry
    logic entry_clk;
    logic compact_enable;

    assign compact_enable = merging && merge_keep && (compact_write == 3'(i));

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      ((emit && band && (write_pointer == 3'(i))) || compact_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [19:0] stored_x;
    logic [22:0] stored_y;

    always_ff @(posedge entry_clk) begin
      stored_x <= merging ? merge_x : local_x;
      stored_y <= merging ? merge_y : emit_v[22:0];
    end

    assign band_x[i] = stored_x;
    assign band_y[i] = stored_y;
  end

  // TILE SELECTION
  // A band that the copy only touches gives zero-width pieces, so such tiles are skipped. The x range of the row
  // list is kept one cycle behind its writes.
  logic        tile_touched;
  logic        span_valid;
  logic [31:0] span_x;

  always_ff @(posedge clk) begin
    span_valid <= emit && !band;
    span_x <= emit_v;
  end

  always_ff @(posedge clk) begin
    if ((state == FIRST) && !band) begin
      min_x <= 32'h7fff_ffff;
      max_x <= 32'h8000_0000;
    end else if (span_valid) begin
      if ($signed(span_x) < $signed(min_x)) begin
        min_x <= span_x;
      end
      if ($signed(span_x) > $signed(max_x)) begin
        max_x <= span_x;
      end
    end
  end

  assign tile_touched = ($signed(max_x) > $signed(tile_origin - BAND_BELOW)) && ($signed(min_x) < $signed(tile_origin + BAND_ABOVE));

  // CONTROL
  // The closing edge's outputs belong at the head of the list, so they were written just below slot 0.
  // At COMPACT_END the merge register holds the first vertex, to be merged with the last one kept.
  logic [2:0] last_slot;
  logic [2:0] pass_start;
  logic       wrap_equal;
  logic [3:0] merged_count;

  assign pass_start = (closing_count == 2'd0) ? 3'd0 : ((band ? 3'd0 : ROW_SLOTS) - 3'(closing_count));
  assign wrap_equal = (merge_x == last_u[19:0]) && (merge_y == last_v[22:0]);
  assign merged_count = ((write_count >= 4'd2) && wrap_equal) ? write_count - 4'd1 : write_count;

  logic [3:0] last_sum;

  assign last_sum = 4'(row_start) + 4'(row_count) - 4'd1;
  assign last_slot = (last_sum >= 4'(ROW_SLOTS)) ? 3'(last_sum - 4'(ROW_SLOTS)) : last_sum[2:0];
  assign idle = (state == IDLE);
  assign split_start = (state == SPLIT);
  assign split_tile = tile;
  assign list_start = out_start;
  assign list_count = out_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (vertices_valid) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          state <= READ;
        end
        READ: begin
          state <= STEP;
        end
        STEP: begin
          if (entry_in != end_in) begin
            if (entry_trivial) begin
              state <= FEED;
            end else begin
              state <= CUT_ENTRY;
            end
          end else if (end_in) begin
            state <= FEED;
          end else begin
            state <= NEXT;
          end
        end
        CUT_ENTRY: begin
          if (op_ready) begin
            state <= WAIT_ENTRY;
          end
        end
        WAIT_ENTRY: begin
          if (result_valid) begin
            state <= FEED;
          end
        end
        FEED: begin
          if (!have_first) begin
            state <= AFTER;
          end else if (last_in != item_in) begin
            if (exit_trivial) begin
              state <= EMIT_CUT;
            end else begin
              state <= CUT_EXIT;
            end
          end else if (item_in) begin
            state <= EMIT_ITEM;
          end else begin
            state <= AFTER;
          end
        end
        CUT_EXIT: begin
          if (op_ready) begin
            state <= WAIT_EXIT;
          end
        end
        WAIT_EXIT: begin
          if (result_valid) begin
            state <= EMIT_CUT;
          end
        end
        EMIT_CUT: begin
          if (item_in) begin
            state <= EMIT_ITEM;
          end else begin
            state <= AFTER;
          end
        end
        EMIT_ITEM: begin
          state <= AFTER;
        end
        AFTER: begin
          if (closing) begin
            state <= PASS_END;
          end else if (pending_end) begin
            state <= FEED;
          end else begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (read_left == 3'd0) begin
            state <= CLOSE;
          end else begin
            state <= READ;
          end
        end
        CLOSE: begin
          if (have_first) begin
            state <= FEED;
          end else begin
            state <= PASS_END;
          end
        end
        PASS_END: begin
          if (!band) begin
            if (write_count == 4'd0) begin
              state <= IDLE;
            end else begin
              state <= TILE_CHECK;
            end
          end else begin
            if (write_count == 4'd0) begin
              state <= COMPACT_END;
            end else begin
              state <= COMPACT;
            end
          end
        end
        TILE_CHECK: begin
          if (tile_touched) begin
            state <= FIRST;
          end else if (tile == 3'd7) begin
            state <= IDLE;
          end
        end
        COMPACT: begin
          if (compact_left == 4'd1) begin
            state <= COMPACT_WRAP;
          end
        end
        COMPACT_WRAP: begin
          state <= COMPACT_FIRST;
        end
        COMPACT_FIRST: begin
          state <= COMPACT_END;
        end
        COMPACT_END: begin
          if (merged_count >= 4'd3) begin
            state <= SPLIT;
          end else if (tile == 3'd7) begin
            state <= IDLE;
          end else begin
            state <= TILE_CHECK;
          end
        end
        SPLIT: begin
          state <= SPLIT_WAIT;
        end
        SPLIT_WAIT: begin
          if (split_done) begin
            if (tile == 3'd7) begin
              state <= IDLE;
            end else begin
              state <= TILE_CHECK;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PASS SETUP AND SOURCE WALK
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        band <= 1'b0;
        tile <= 3'd0;
        read_pointer <= 3'd3;
      end
      FIRST: begin
        read_pointer <= band ? row_start : 3'd0;
        read_left <= band ? row_count - 3'd1 : 3'd3;
      end
      NEXT: begin
        read_pointer <= next_slot(read_pointer, band);
        read_left <= read_left - 3'd1;
      end
      PASS_END: begin
        if (!band) begin
          row_start <= pass_start;
          row_count <= write_count[2:0];
        end
      end
      TILE_CHECK: begin
        band <= 1'b1;
        read_pointer <= last_slot;
        if (!tile_touched) begin
          tile <= tile + 3'd1;
        end
      end
      COMPACT_END: begin
        if (merged_count < 4'd3) begin
          tile <= tile + 3'd1;
        end
      end
      SPLIT_WAIT: begin
        if (split_done) begin
          tile <= tile + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // FIRST HALF-PLANE
  always_ff @(posedge clk) begin
    if ((state == FIRST) || (state == READ)) begin
      end_u <= source_u;
      end_v <= source_v;
      end_in <= source_in;
    end
    if (state == READ) begin
      entry_u <= end_u;
      entry_v <= end_v;
      entry_in <= end_in;
    end
  end

  // ITEM INTO THE SECOND HALF-PLANE
  always_ff @(posedge clk) begin
    case (state)
      STEP: begin
        if (entry_in != end_in) begin
          item_u <= low_bound;
          item_v <= entry_v;
          pending_end <= end_in;
        end else begin
          item_u <= end_u;
          item_v <= end_v;
          pending_end <= 1'b0;
        end
      end
      WAIT_ENTRY: begin
        item_v <= result_value;
      end
      AFTER: begin
        item_u <= end_u;
        item_v <= end_v;
        pending_end <= 1'b0;
      end
      CLOSE: begin
        item_u <= first_u;
        item_v <= first_v;
      end
      default: begin
      end
    endcase
  end

  // SECOND HALF-PLANE STATE AND OUTPUT POINTERS
  logic [1:0] closing_outputs;

  assign closing_outputs = 2'(last_in != first_in) + 2'(first_in);

  always_ff @(posedge clk) begin
    case (state)
      FIRST: begin
        have_first <= 1'b0;
        closing <= 1'b0;
        write_pointer <= 3'd0;
        write_count <= 4'd0;
        closing_count <= 2'd0;
      end
      FEED: begin
        if (!have_first) begin
          first_u <= item_u;
          first_v <= item_v;
          first_in <= item_in;
          have_first <= 1'b1;
        end
        cut_v <= last_v;
      end
      WAIT_EXIT: begin
        cut_v <= result_value;
      end
      AFTER: begin
        last_u <= item_u;
        last_v <= item_v;
        last_in <= item_in;
      end
      CLOSE: begin
        closing <= 1'b1;
        if (have_first && (closing_outputs != 2'd0)) begin
          closing_count <= closing_outputs;
          write_pointer <= (band ? 3'd0 : ROW_SLOTS) - 3'(closing_outputs);
        end
      end
      PASS_END: begin
        out_start <= pass_start;
        out_count <= write_count;
        compact_read <= pass_start;
        compact_left <= write_count;
        write_count <= 4'd0;
      end
      COMPACT, COMPACT_WRAP: begin
        compact_read <= (state == COMPACT) ? compact_read + 3'd1 : out_start;
        compact_left <= compact_left - 4'd1;
        if (merging && merge_keep) begin
          write_count <= write_count + 4'd1;
          last_u <= 32'(merge_x);
          last_v <= 32'(merge_y);
        end
      end
      COMPACT_END: begin
        out_count <= merged_count;
      end
      default: begin
        if (emit) begin
          write_pointer <= next_slot(write_pointer, !band);
          write_count <= write_count + 4'd1;

        end
      end
    endcase
  end

endmodule
