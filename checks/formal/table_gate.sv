// Proof that opening the tail slot's clock gate without a write leaves the table's head entry unchanged.
module table_gate_check #(
  parameter int DEPTH = 16,
  parameter int EW    = 156
) (
  input logic          clk,
  input logic          rst_n,
  input logic          clear,
  input logic          write,
  input logic [EW-1:0] write_entry,
  input logic          read
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [EW-1:0] head_entry;
  logic [EW-1:0] reference_head_entry;

  rast_tile_table #(
    .DEPTH (DEPTH),
    .EW    (EW)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear),
    .write       (write),
    .write_entry (write_entry),
    .read        (read),
    .head_entry  (head_entry)
  );

  rast_tile_table_reference #(
    .DEPTH (DEPTH),
    .EW    (EW)
  ) u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear),
    .write       (write),
    .write_entry (write_entry),
    .read        (read),
    .head_entry  (reference_head_entry)
  );

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;   // set by the first edge

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The sequencer starts a read only with an entry queued, so the table is
  // never read empty outside a reset or a clear. A read of an empty table
  // would wrap the count and bring slots beyond it into view.
  always_comb begin
    if (read && rst_n && !clear) begin
      assume (u_reference.count != '0);
    end
  end

  // COUNT AND HEAD
  always_comb begin
    if (started) begin
      assert (u_table.count == u_reference.count);
      if (u_reference.count != '0) begin
        assert (head_entry == reference_head_entry);
      end
    end
  end

  // SLOTS BELOW THE COUNT
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    always_comb begin
      if (started && CW'(k) < u_reference.count) begin
        assert (u_table.slots[k] == u_reference.slots[k]);
      end
    end
  end

endmodule
