// Active-edge table before the clock gate enable change, kept as the reference of its proof.
module rast_tile_table_reference #(
  parameter int DEPTH = 16,
  parameter int EW    = 156
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,
  input  logic          write,
  input  logic [EW-1:0] write_entry,
  input  logic          read,
  output logic [EW-1:0] head_entry
);

  // Entries stay in row order because a run is written back at the tail,
  // behind every entry already queued for the next row. Slot 0 is the head,
  // so a read needs no multiplexer.
  localparam int CW = $clog2(DEPTH + 1);

  logic [CW-1:0] count;
  logic [CW-1:0] tail;
  logic [EW-1:0] slots [DEPTH + 1];

  // FILL LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + CW'(write) - CW'(read);
    end
  end

  // The tail select depends only on the count and the read, so the late
  // write request reaches only the clock gates.
  assign tail = count - CW'(read);

  // QUEUE
  // Even slots hold their entry inverted. The scan flop has only an inverted
  // output, so the shift from slot to slot then needs no inverter.
  assign slots[DEPTH] = write_entry;

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic          at_tail;
    logic          slot_clk;
    logic [EW-1:0] next_entry;
    logic [EW-1:0] stored;

    assign at_tail = tail == CW'(k);
    assign next_entry = at_tail ? write_entry : slots[k+1];

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (read || (write && at_tail)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (k % 2 == 0) begin : g_inverted
      always_ff @(posedge slot_clk) begin
        stored <= ~next_entry;
      end

      assign slots[k] = ~stored;
    end else begin : g_true
      always_ff @(posedge slot_clk) begin
        stored <= next_entry;
      end

      assign slots[k] = stored;
    end
  end

  assign head_entry = slots[0];

endmodule
