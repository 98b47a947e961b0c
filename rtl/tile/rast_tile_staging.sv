// Staging FIFO of bin words, one entry per feed credit, with reciprocal slopes filled in later.
module rast_tile_staging #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [117:0] push_payload,
  output logic [2:0]   push_slot,
  input  logic         fill,
  input  logic [2:0]   fill_slot,
  input  logic [45:0]  fill_reciprocal,
  input  logic         pop,
  output logic         head_valid,
  output logic [163:0] head_entry
);

  // A word is pushed as it arrives and gets its reciprocal slopes five
  // cycles later; it can leave only once they are in.
  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [PW:0]   count;
  logic [163:0]  entries [DEPTH];
  logic [DEPTH-1:0] ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (PW+1)'(push) - (PW+1)'(pop);
    end
  end

  assign push_slot = 3'(write_pointer);

  // ENTRIES
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         take_push;
    logic         take_fill;
    logic         payload_clk;
    logic         reciprocal_clk;
    logic [117:0] payload;
    logic [45:0]  slopes;

    assign take_push = push && write_pointer == PW'(k);
    assign take_fill = fill && fill_slot == 3'(k);

    rast_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (take_push),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    rast_clock_gate u_reciprocal_gate (
      .clk         (clk),
      .enable      (take_fill),
      .test_enable (scan_en),
      .gated_clk   (reciprocal_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload <= push_payload;
    end

    always_ff @(posedge reciprocal_clk) begin
      slopes <= fill_reciprocal;
    end

    // an end marker is ready at once
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[k] <= 1'b0;
      end else if (take_push) begin
        ready[k] <= push_payload[117];
      end else if (take_fill) begin
        ready[k] <= 1'b1;
      end
    end

    assign entries[k] = {payload, slopes};
  end

  // HEAD
  // The read pointer selects 164 entry bits, so it is kept in four copies,
  // one for each slice of the entry, to keep the select fan-out low. The
  // copies are marked keep so that synthesis does not merge them again.
  localparam int SLICES = 4;
  localparam int SW = 41;

  assign head_valid = count != '0 && ready[read_pointer];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PW-1:0] pointer_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_copy <= '0;
      end else if (pop) begin
        pointer_copy <= (pointer_copy == PW'(DEPTH - 1)) ? '0 : pointer_copy + 1'b1;
      end
    end

    assign head_entry[SW*s +: SW] = entries[pointer_copy][SW*s +: SW];
  end

endmodule
