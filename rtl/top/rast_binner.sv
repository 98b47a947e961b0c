// Consumer of the command stream, which files bin words in start-row order and starts frames.
module rast_binner
  import rast_bin_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // command stream
  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic [1:0]      cmd_kind,
  input  logic [2:0]      cmd_tile,
  input  logic [127:0]    cmd_data,

  // frame sequencer and status
  input  logic            frame_busy,
  output logic            frame_accept,
  output logic            status_clear,

  // feeder bus
  output bin_op_e         bus_op,
  output logic [2:0]      bus_tile,
  output logic [7:0]      bus_address,
  output logic [127:0]    bus_word,
  input  logic [7:0]      placed,
  output logic [7:0][8:0] bin_length,

  output logic [7:0]      sts_bin_overflow
);

  localparam logic [1:0] KIND_WORD         = 2'd0;
  localparam logic [1:0] KIND_FRAME        = 2'd1;
  localparam logic [1:0] KIND_CLEAR        = 2'd2;
  localparam logic [1:0] KIND_STATUS_CLEAR = 2'd3;

  typedef enum logic [1:0] {
    STATE_RESET,  // takes no command while the back end is in reset
    STATE_IDLE,
    STATE_HOLD,
    STATE_INSERT
  } state_e;

  state_e           state_q;
  logic [7:0][8:0]  count_q;
  logic [7:0][10:0] last_row_q;
  logic [7:0]       overflow_q;

  bin_op_e          op_q;
  logic [2:0]       tile_q;
  logic [7:0]       address_q;
  logic [127:0]     word_q;
  logic             word_clk;

  logic             odd_slot_q;
  logic             moves_started_q;
  logic [8:0]       fetch_address_q;    // next fetch, negative when every word has been fetched
  logic [8:0]       move_address_q;     // target of the next move, 0 when every fetched word has moved
  logic             place_issued_q;

  logic             accept;
  logic             accept_word;
  logic [10:0]      word_row;
  logic [8:0]       word_bin_count;
  logic             word_bin_full;
  logic             word_append;
  logic             insert_placed;

  // ACCEPT
  // Every command waits for the running frame, a status clear too, so that it also clears
  // the flags that the frame has set.
  assign cmd_ready = (state_q == STATE_IDLE) & ~frame_busy;
  assign accept    = cmd_valid & cmd_ready;

  assign accept_word  = accept & (cmd_kind == KIND_WORD);
  assign frame_accept = accept & (cmd_kind == KIND_FRAME);
  assign status_clear = accept & (cmd_kind == KIND_STATUS_CLEAR);

  assign word_row       = cmd_data[126:116];
  assign word_bin_count = count_q[cmd_tile];
  assign word_bin_full  = word_bin_count[8];
  assign word_append    = (word_bin_count == 9'd0) | (word_row >= last_row_q[cmd_tile]);

  // BIN LENGTHS AND ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= '0;
      last_row_q <= '0;
      overflow_q <= '0;
    end else if (accept_word) begin
      if (word_bin_full) begin
        overflow_q[cmd_tile] <= 1'b1;
      end else begin
        count_q[cmd_tile] <= word_bin_count + 9'd1;
        if (word_append) begin
          last_row_q[cmd_tile] <= word_row;
        end
      end
    end else if (accept & (cmd_kind == KIND_CLEAR)) begin
      count_q <= '0;
    end else if (status_clear) begin
      overflow_q <= '0;
    end
  end

  // NEW WORD
  rast_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= cmd_data;
  end

  // INSERTION SEQUENCE
  // Fetches go out on even slots from the end of the bin and moves on odd slots, each move three
  // slots after the fetch of its word, so the SRAM alternates reads and writes. The feeder decides
  // where the new word lands and reports it through the placed flag, which ends the sequence.
  // The flag is stale until the first fetch has cleared it, so it counts from the second slot on.
  assign insert_placed = placed[tile_q] & moves_started_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= STATE_RESET;
      op_q            <= BIN_NONE;
      tile_q          <= '0;
      address_q       <= '0;
      odd_slot_q      <= 1'b0;
      moves_started_q <= 1'b0;
      fetch_address_q <= '0;
      move_address_q  <= '0;
      place_issued_q  <= 1'b0;
    end else begin
      op_q <= BIN_NONE;
      unique case (state_q)
        STATE_RESET: begin
          state_q <= STATE_IDLE;
        end

        STATE_IDLE: begin
          if (accept_word & ~word_bin_full) begin
            tile_q <= cmd_tile;
            if (word_append) begin
              op_q      <= BIN_APPEND;
              address_q <= word_bin_count[7:0];
              state_q   <= STATE_HOLD;
            end else begin
              op_q            <= BIN_FETCH_FIRST;
              address_q       <= word_bin_count[7:0] - 8'd1;
              fetch_address_q <= word_bin_count - 9'd2;
              move_address_q  <= word_bin_count;
              odd_slot_q      <= 1'b1;
              moves_started_q <= 1'b0;
              place_issued_q  <= 1'b0;
              state_q         <= STATE_INSERT;
            end
          end
        end

        // the bus word must stay until the append's SRAM cycle
        STATE_HOLD: begin
          state_q <= STATE_IDLE;
        end

        STATE_INSERT: begin
          odd_slot_q <= ~odd_slot_q;
          if (insert_placed) begin
            state_q <= STATE_IDLE;
          end else if (odd_slot_q) begin
            moves_started_q <= 1'b1;
            if (moves_started_q & (move_address_q != 9'd0)) begin
              op_q           <= BIN_MOVE;
              address_q      <= move_address_q[7:0];
              move_address_q <= move_address_q - 9'd1;
            end
          end else begin
            if (~fetch_address_q[8]) begin
              op_q            <= BIN_FETCH;
              address_q       <= fetch_address_q[7:0];
              fetch_address_q <= fetch_address_q - 9'd1;
            end else if ((move_address_q == 9'd0) & ~place_issued_q) begin
              op_q           <= BIN_PLACE;
              address_q      <= 8'd0;
              place_issued_q <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign bus_op           = op_q;
  assign bus_tile         = tile_q;
  assign bus_address      = address_q;
  assign bus_word         = word_q;
  assign bin_length       = count_q;
  assign sts_bin_overflow = overflow_q;

endmodule
