// Joins the eight tiles' 64-bit fragments into one 512-bit row towards the mirror formatter.
module rast_row_join (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // tile fragment ports
  input  logic [7:0]       frag_valid,
  input  logic [7:0][63:0] frag_data,
  output logic [7:0]       frag_credit,

  // row output
  output logic [511:0]     row_data,
  output logic             row_valid,
  output logic             row_last,
  input  logic             row_ready,

  output logic             last_row_transfer
);

  localparam logic [10:0] LAST_ROW = 11'd1599;

  logic [7:0]       full0_q;
  logic [7:0]       full1_q;
  logic [7:0]       write_pointer_q;
  logic [7:0]       read_pointer_q;
  logic [7:0]       credit_q;

  logic [7:0]       head_valid;
  logic [7:0]       write0;
  logic [7:0]       write1;

  logic             row_valid_q;
  logic             row_last_q;
  logic [10:0]      row_count_q;

  logic             output_free;
  logic             pop;                  // all heads valid and the output register free

  // JOIN CONDITION
  assign output_free = ~row_valid_q | row_ready;
  assign pop         = (&head_valid) & output_free;

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile

    logic [63:0] entry0_q;
    logic [63:0] entry1_q;
    logic [63:0] slice_q;
    logic        entry0_clk;
    logic        entry1_clk;
    logic        slice_clk;

    // FRAGMENT FIFO
    // The entries are the top-side registers of the fragment wires, so a write goes straight
    // from the tile's output register into the entry that the write pointer selects.
    assign write0[tile]     = frag_valid[tile] & ~write_pointer_q[tile];
    assign write1[tile]     = frag_valid[tile] & write_pointer_q[tile];
    assign head_valid[tile] = read_pointer_q[tile] ? full1_q[tile] : full0_q[tile];

    rast_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (write0[tile]),
      .test_enable (scan_en),
      .gated_clk   (entry0_clk)
    );

    rast_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (write1[tile]),
      .test_enable (scan_en),
      .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
      entry0_q <= frag_data[tile];
    end

    always_ff @(posedge entry1_clk) begin
      entry1_q <= frag_data[tile];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full0_q[tile]         <= 1'b0;
        full1_q[tile]         <= 1'b0;
        write_pointer_q[tile] <= 1'b0;
        read_pointer_q[tile]  <= 1'b0;
        credit_q[tile]        <= 1'b0;
      end else begin
        credit_q[tile] <= pop;
        if (frag_valid[tile]) begin
          write_pointer_q[tile] <= ~write_pointer_q[tile];
        end
        if (pop) begin
          read_pointer_q[tile] <= ~read_pointer_q[tile];
        end
        full0_q[tile] <= write0[tile] | (full0_q[tile] & ~(pop & ~read_pointer_q[tile]));
        full1_q[tile] <= write1[tile] | (full1_q[tile] & ~(pop & read_pointer_q[tile]));
      end
    end

    // OUTPUT REGISTER SLICE
    rast_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= read_pointer_q[tile] ? entry1_q : entry0_q;
    end

    assign row_data[64 * tile +: 64] = slice_q;

  end

  // ROW VALID AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_last_q  <= 1'b0;
      row_count_q <= '0;
    end else if (pop) begin
      row_valid_q <= 1'b1;
      row_last_q  <= (row_count_q == LAST_ROW);
      row_count_q <= (row_count_q == LAST_ROW) ? 11'd0 : row_count_q + 11'd1;
    end else if (row_ready) begin
      row_valid_q <= 1'b0;
      row_last_q  <= 1'b0;
    end
  end

  assign frag_credit       = credit_q;
  assign row_valid         = row_valid_q;
  assign row_last          = row_last_q;
  assign last_row_transfer = row_valid_q & row_ready & row_last_q;

endmodule
