// SRAM port of one bin, written by the binner between frames and replayed to its tile during a frame.
module rast_feeder
  import rast_bin_pkg::*;
#(
  parameter logic [2:0] TILE = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // frame sequencer
  input  logic         frame_start,
  input  logic [8:0]   bin_length,

  // binner bus
  input  bin_op_e      bus_op,
  input  logic [2:0]   bus_tile,
  input  logic [7:0]   bus_address,
  input  logic [127:0] bus_word,
  output logic         placed,

  // SRAM
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data,

  // tile
  output logic         feed_valid,
  output logic         feed_end,
  output logic [127:0] feed_data,
  input  logic         feed_credit
);

  localparam logic [3:0] FEED_CREDITS = 4'd8;

  logic         replay_q;
  logic [8:0]   read_pointer_q;
  logic [8:0]   length_q;             // copy of the bin length, static during a frame
  logic [3:0]   credits_q;
  logic         credit_return_q;      // top-side register of feed_credit

  logic         enable_q;
  logic         write_q;
  logic         source_fetched_q;     // write data is the fetched word, not the bus word
  logic [7:0]   address_q;
  logic         pin_frame_q;
  logic         pin_end_q;
  logic         placed_q;
  logic [10:0]  new_row_q;            // start row of the word being inserted

  logic         capture_q;
  logic         capture_frame_q;
  logic         capture_end_q;
  logic         capture_clk;

  logic         feed_valid_q;
  logic         feed_end_q;
  logic [127:0] feed_data_q;

  logic         replay_issue;
  logic         replay_read;
  logic         replay_end;
  logic         bus_selected;
  logic         fetched_greater;

  logic         next_enable;
  logic         next_write;
  logic         next_source_fetched;
  logic [7:0]   next_address;
  logic         next_placed;

  // REPLAY
  assign replay_issue = replay_q & (credits_q != 4'd0);
  assign replay_read  = replay_issue & (read_pointer_q != length_q);
  assign replay_end   = replay_issue & (read_pointer_q == length_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_q       <= 1'b0;
      read_pointer_q <= '0;
      length_q       <= '0;
    end else begin
      length_q <= bin_length;
      if (frame_start) begin
        replay_q       <= 1'b1;
        read_pointer_q <= '0;
      end else begin
        if (replay_end) begin
          replay_q <= 1'b0;
        end
        if (replay_read) begin
          read_pointer_q <= read_pointer_q + 9'd1;
        end
      end
    end
  end

  // FEED CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credits_q       <= FEED_CREDITS;
    end else begin
      credit_return_q <= feed_credit;
      credits_q       <= credits_q + {3'd0, credit_return_q} - {3'd0, replay_issue};
    end
  end

  // NEW WORD ROW
  // The compare takes the new word's start row from a register loaded at the first fetch, so that
  // the bus wire from the binner and the compare fall in different cycles. The binner holds its
  // word until the insertion ends, and the first move comes three cycles after the first fetch.
  // Loading on this bin's own fetch also keeps synthesis from merging the eight copies into one.
  assign bus_selected = (bus_tile == TILE);

  always_ff @(posedge clk) begin
    if (bus_selected & (bus_op == BIN_FETCH_FIRST)) begin
      new_row_q <= bus_word[126:116];
    end
  end

  // SRAM COMMAND
  // A move compares the word fetched three bus cycles earlier, which sits in the feed register,
  // with the new word. The first word not greater than the new one leaves its gap for the new word,
  // and the placed flag then blocks the binner's speculative commands until the next insertion.
  assign fetched_greater = (feed_data_q[126:116] > new_row_q);

  always_comb begin
    next_enable         = 1'b0;
    next_write          = 1'b0;
    next_source_fetched = 1'b0;
    next_address        = bus_address;
    next_placed         = placed_q;
    if (replay_q) begin
      next_enable  = replay_read;
      next_address = read_pointer_q[7:0];
    end else if (bus_selected) begin
      unique case (bus_op)
        BIN_APPEND: begin
          next_enable = 1'b1;
          next_write  = 1'b1;
        end
        BIN_FETCH_FIRST: begin
          next_enable = 1'b1;
          next_placed = 1'b0;
        end
        BIN_FETCH: begin
          next_enable = 1'b1;
        end
        BIN_MOVE: begin
          next_enable         = ~placed_q;
          next_write          = ~placed_q;
          next_source_fetched = fetched_greater;
          next_placed         = placed_q | ~fetched_greater;
        end
        BIN_PLACE: begin
          next_enable = ~placed_q;
          next_write  = ~placed_q;
          next_placed = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q         <= 1'b0;
      write_q          <= 1'b0;
      source_fetched_q <= 1'b0;
      address_q        <= '0;
      pin_frame_q      <= 1'b0;
      pin_end_q        <= 1'b0;
      placed_q         <= 1'b1;
    end else begin
      enable_q         <= next_enable;
      write_q          <= next_write;
      source_fetched_q <= next_source_fetched;
      address_q        <= next_address;
      pin_frame_q      <= replay_read;
      pin_end_q        <= replay_end;
      placed_q         <= next_placed;
    end
  end

  assign sram_enable     = enable_q;
  assign sram_write      = write_q;
  assign sram_address    = address_q;
  assign sram_write_data = source_fetched_q ? feed_data_q : bus_word;
  assign placed          = placed_q;

  // READ DATA
  // The SRAM output is only defined in the cycle after a read, so the feed register loads then only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q       <= 1'b0;
      capture_frame_q <= 1'b0;
      capture_end_q   <= 1'b0;
      feed_valid_q    <= 1'b0;
      feed_end_q      <= 1'b0;
    end else begin
      capture_q       <= enable_q & ~write_q;
      capture_frame_q <= pin_frame_q;
      capture_end_q   <= pin_end_q;
      feed_valid_q    <= capture_frame_q | capture_end_q;
      feed_end_q      <= capture_end_q;
    end
  end

  rast_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    feed_data_q <= sram_read_data;
  end

  assign feed_valid = feed_valid_q;
  assign feed_end   = feed_end_q;
  assign feed_data  = feed_data_q;

endmodule
