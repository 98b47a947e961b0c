// Active-edge table: a ring of entries read at the head and written at the tail.
module rast_tile_table #(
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
  // behind every entry already queued for the next row.
  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0] head;
  logic [PW-1:0] tail;
  logic [EW-1:0] slots [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (read) begin
        head <= (head == PW'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (write) begin
        tail <= (tail == PW'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
    end
  end

  // RING
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic          slot_clk;
    logic [EW-1:0] stored;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && tail == PW'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= write_entry;
    end

    assign slots[k] = stored;
  end

  assign head_entry = slots[head];

endmodule
