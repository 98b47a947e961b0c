// Row sequencer: admission of staged words, table reads, row starts and fragment credits.
module rast_tile_sequencer #(
  parameter int AET_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        frag_credit,
  input  logic        status_clear,
  input  logic        head_valid,
  input  logic        head_end,
  input  logic [10:0] head_start_row,
  input  logic        read_carry,      // the table head is a run with rows left
  output logic        staging_pop,
  output logic        table_clear,
  output logic        table_read,
  output logic        table_write,
  output logic        write_back,      // the table write is the run read in the last cycle
  output logic        read_valid,      // an entry is read this cycle
  output logic        read_last,       // the row ends with this cycle's slot
  output logic        aet_overflow
);

  localparam int CW = $clog2(AET_DEPTH + 1);
  localparam int LAST_ROW = 1599;

  // FRAME STATE
  logic          active;
  logic          rows_done;
  logic          bin_done;
  logic [10:0]   row;
  logic          reading;
  logic [CW-1:0] read_left;
  logic [CW-1:0] current;         // entries queued for the row not yet started
  logic [CW-1:0] next;            // entries queued for the row after the current one
  logic          later_seen;
  logic          hold;
  logic          empty_token;
  logic [1:0]    credits;

  // HEAD OF THE STAGING FIFO
  logic        head_word;
  logic        by_row;
  logic        by_next;
  logic        later;

  assign head_word = head_valid && !head_end;
  assign by_row = head_start_row <= row;
  assign by_next = {1'b0, head_start_row} <= {1'b0, row} + 12'd1;
  assign later = head_word && !by_row;

  // ROW START
  logic ready_to_start;
  logic go;
  logic open;

  assign ready_to_start = bin_done || later_seen || later || (head_valid && head_end);
  assign go = active && !rows_done && !reading && !hold && credits != 2'd0 && ready_to_start;
  assign open = !reading && !go;

  // TABLE READ
  logic last_read;
  logic carry;
  logic carry_q;
  logic advance;

  assign last_read = reading && read_left == CW'(1);
  assign carry = reading && read_carry;
  assign advance = last_read || (go && current == '0);

  // ADMISSION
  // The write port belongs to the write-back in the cycle after a carried read.
  // A word of the row after the current one is taken only while the entries
  // still owed to the current row and those already queued leave room, so no
  // carried run is ever displaced.
  logic          accepting;
  logic [CW:0]   pending;
  logic          room;
  logic          take_current;
  logic          take_next;
  logic          drop;
  logic          take_end;
  logic          discard;

  assign accepting = active && !rows_done && head_word;
  assign pending = reading ? {1'b0, read_left} : {1'b0, current};
  assign room = pending + {1'b0, next} < (CW+1)'(AET_DEPTH);
  assign take_current = accepting && open && by_row && room && !carry_q;
  assign drop = accepting && open && by_row && current == CW'(AET_DEPTH);
  assign take_next = accepting && by_next && (!open || !by_row) && room && !carry_q;
  assign take_end = active && head_valid && head_end;
  assign discard = active && rows_done && head_valid;

  assign staging_pop = take_current || take_next || drop || take_end || discard;
  assign table_clear = frame_start;
  assign table_read = reading;
  assign table_write = carry_q || take_current || take_next;
  assign write_back = carry_q;
  assign read_valid = reading;
  assign read_last = last_read || empty_token;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      rows_done <= 1'b0;
      bin_done <= 1'b0;
      row <= '0;
      reading <= 1'b0;
      read_left <= '0;
      current <= '0;
      next <= '0;
      later_seen <= 1'b0;
      hold <= 1'b0;
      empty_token <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
      rows_done <= 1'b0;
      bin_done <= 1'b0;
      row <= '0;
      reading <= 1'b0;
      read_left <= '0;
      current <= '0;
      next <= '0;
      later_seen <= 1'b0;
      hold <= 1'b0;
      empty_token <= 1'b0;
    end else begin
      empty_token <= go && current == '0;
      hold <= advance;

      if (go && current != '0) begin
        reading <= 1'b1;
        read_left <= current;
      end else if (reading) begin
        read_left <= read_left - 1'b1;
        if (last_read) begin
          reading <= 1'b0;
        end
      end

      if (advance) begin
        current <= next + CW'(carry) + CW'(take_next);
        next <= '0;
        later_seen <= 1'b0;
        row <= row + 1'b1;
        if (row == 11'(LAST_ROW)) begin
          rows_done <= 1'b1;
        end
      end else begin
        current <= current + CW'(take_current);
        next <= next + CW'(carry) + CW'(take_next);
        if (take_next && open) begin
          later_seen <= 1'b1;
        end
      end

      if (take_end) begin
        bin_done <= 1'b1;
      end
      if (rows_done && bin_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_q <= 1'b0;
    end else begin
      carry_q <= carry && !frame_start;
    end
  end

  // FRAGMENT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(go) + 2'(frag_credit);
    end
  end

  // STICKY OVERFLOW
  // A drop in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aet_overflow <= 1'b0;
    end else if (drop) begin
      aet_overflow <= 1'b1;
    end else if (status_clear) begin
      aet_overflow <= 1'b0;
    end
  end

endmodule
