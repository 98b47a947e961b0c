// Proof that the tile's sequencer reads the active-edge table only while it holds an entry.
module table_count_check #(
  parameter int DEPTH = 16
) (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_start,
  input logic        frag_credit,
  input logic        status_clear,
  input logic        head_valid,
  input logic        head_end,
  input logic [10:0] head_start_row,
  input logic        read_carry,
  input logic        write_entry
);

  localparam int CW = $clog2(DEPTH + 1);

  logic table_clear;
  logic table_read;
  logic table_write;
  logic staging_pop;
  logic write_back;
  logic read_valid;
  logic read_last;
  logic aet_overflow;
  logic head_entry;

  rast_tile_sequencer #(.AET_DEPTH(DEPTH)) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .frag_credit    (frag_credit),
    .status_clear   (status_clear),
    .head_valid     (head_valid),
    .head_end       (head_end),
    .head_start_row (head_start_row),
    .read_carry     (read_carry),
    .staging_pop    (staging_pop),
    .table_clear    (table_clear),
    .table_read     (table_read),
    .table_write    (table_write),
    .write_back     (write_back),
    .read_valid     (read_valid),
    .read_last      (read_last),
    .aet_overflow   (aet_overflow)
  );

  // Only the count matters here, so the entry is one bit wide.
  rast_tile_table #(
    .DEPTH (DEPTH),
    .EW    (1)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (table_clear),
    .write       (table_write),
    .write_entry (write_entry),
    .read        (table_read),
    .head_entry  (head_entry)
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

  // ENTRIES OWED
  // Entries still to be read in the row, plus those queued for the next row.
  // A carried run is counted in next one cycle before the table takes it.
  logic [CW:0] owed;

  assign owed = (CW+1)'(u_sequencer.reading ? u_sequencer.read_left : u_sequencer.current) + (CW+1)'(u_sequencer.next);

  always_comb begin
    if (started) begin
      assert ((CW+1)'(u_table.count) + (CW+1)'(u_sequencer.carry_q) == owed);
      assert (owed <= (CW+1)'(DEPTH));
      if (u_sequencer.reading) begin
        assert (u_sequencer.read_left != '0);
      end
      if (u_sequencer.carry_q && u_sequencer.reading) begin
        assert (u_sequencer.next != '0);
      end
      if (u_sequencer.carry_q && !u_sequencer.reading) begin
        assert (u_sequencer.current != '0);
      end
    end
  end

  // NO READ OF AN EMPTY TABLE, NO OVERFLOW
  always_comb begin
    if (started) begin
      assert (u_table.count <= CW'(DEPTH));
      if (table_read) begin
        assert (u_table.count != '0);
      end
    end
  end

endmodule
