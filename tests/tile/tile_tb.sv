// Unit testbench of rast_tile: feeds bin words against credits and writes the fragments.
`timescale 1ns / 1ps

module tile_tb;

  localparam int MAX_WORDS = 4096;
  localparam int ROWS = 1600;

  logic         clk;
  logic         rst_n;
  logic         feed_valid;
  logic         feed_end;
  logic [127:0] feed_data;
  logic         feed_credit;
  logic         cfg_frame;
  logic [9:0]   cfg_threshold;
  logic [16:0]  cfg_offset;
  logic         frag_valid;
  logic [63:0]  frag_data;
  logic         frag_credit;
  logic         sts_aet_overflow;
  logic         sts_clear;
  logic [7:0]   scan_out;

  rast_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .feed_valid       (feed_valid),
    .feed_end         (feed_end),
    .feed_data        (feed_data),
    .feed_credit      (feed_credit),
    .cfg_frame        (cfg_frame),
    .cfg_threshold    (cfg_threshold),
    .cfg_offset       (cfg_offset),
    .frag_valid       (frag_valid),
    .frag_data        (frag_data),
    .frag_credit      (frag_credit),
    .sts_aet_overflow (sts_aet_overflow),
    .sts_clear        (sts_clear),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // CASE LIST
  // Each line of the list: words file, word count, threshold, offset (hex,
  // 17 bits), feed gap percent, fragment hold percent, output file.
  logic [127:0] words [MAX_WORDS];
  string        list_name;
  int           list_file;
  string        words_name;
  string        out_name;
  int           word_count;
  int           threshold;
  int           offset;
  int           feed_gap;
  int           frag_hold;
  int           out_file;
  int           case_index;
  int           seed;

  // FEEDER
  int  feed_credits;
  int  feed_next;
  bit  feed_running;
  bit  end_sent;

  // ROW JOIN MODEL
  int  frag_queue;
  int  frag_outstanding;
  int  rows_seen;
  int  errors;
  longint cycle;
  longint frame_begin;
  longint first_row_cycle;
  longint last_row_cycle;

  // LATENCY PROBE
  // The cycle of each row's last table slot, from the sequencer, against the
  // cycle of its fragment.
  longint last_slot [$];
  int     latency_max;
  int     latency_min;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ACCUMULATOR PROBE
  // The accumulators at each row end, checked against the model's range.
  logic [9:0] totals [64];
  int         totals_file;

  for (genvar g = 0; g < 8; g++) begin : g_probe_group
    for (genvar j = 0; j < 8; j++) begin : g_probe_column
      assign totals[8 * g + j] = dut.g_group[g].g_column[j].u_column.row_total;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.last6 && totals_file != 0) begin
      for (int c = 0; c < 64; c++) begin
        $fwrite(totals_file, "%0d ", totals[c]);
      end
      $fwrite(totals_file, "\n");
    end
  end

  // AREA PROBE
  // With +areas=FILE, the raw area and the empty flag of every column for
  // every entry, for the error study.
  logic [13:0] areas [64];
  logic [63:0] empties;
  string       areas_name;
  int          areas_file;

  for (genvar g = 0; g < 8; g++) begin : g_area_group
    for (genvar j = 0; j < 8; j++) begin : g_area_column
      assign areas[8 * g + j] = dut.g_group[g].g_column[j].u_column.area;
      assign empties[8 * g + j] = dut.g_group[g].g_column[j].u_column.empty;
    end
  end

  initial begin
    areas_file = 0;
    if ($value$plusargs("areas=%s", areas_name)) begin
      areas_file = $fopen(areas_name, "w");
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.valid5 && areas_file != 0) begin
      $fwrite(areas_file, "%016x", empties);
      for (int c = 0; c < 64; c++) begin
        $fwrite(areas_file, " %04x", areas[c]);
      end
      $fwrite(areas_file, "\n");
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.u_sequencer.read_last) begin
      last_slot.push_back(cycle);
    end
  end

  task automatic feeder_step();
    feed_valid <= 1'b0;
    feed_end <= 1'b0;
    feed_data <= 'x;
    if (feed_running && feed_credits > 0 && $urandom_range(99) >= feed_gap) begin
      if (feed_next < word_count) begin
        feed_valid <= 1'b1;
        feed_data <= words[feed_next];
        feed_next = feed_next + 1;
        feed_credits = feed_credits - 1;
      end else if (!end_sent) begin
        feed_valid <= 1'b1;
        feed_end <= 1'b1;
        end_sent = 1'b1;
        feed_credits = feed_credits - 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (feed_credit) begin
        feed_credits = feed_credits + 1;
      end
      if (feed_credits > 8) begin
        $display("ERROR feed credits above 8");
        errors = errors + 1;
      end
      feeder_step();

      // fragments: the join holds two, and frees one at random
      frag_credit <= 1'b0;
      if (frag_valid) begin
        if (frag_outstanding >= 2) begin
          $display("ERROR fragment without a credit");
          errors = errors + 1;
        end
        frag_outstanding = frag_outstanding + 1;
        frag_queue = frag_queue + 1;
        if (out_file != 0) begin
          $fwrite(out_file, "%016x\n", frag_data);
        end
        if (rows_seen == 0) begin
          first_row_cycle = cycle;
        end
        last_row_cycle = cycle;
        rows_seen = rows_seen + 1;
        if (last_slot.size() == 0) begin
          $display("ERROR fragment without a row end");
          errors = errors + 1;
        end else begin
          int latency;
          latency = int'(cycle - last_slot.pop_front());
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
        end
      end
      if (frag_queue > 0 && $urandom_range(99) >= frag_hold) begin
        frag_queue = frag_queue - 1;
        frag_outstanding = frag_outstanding - 1;
        frag_credit <= 1'b1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("list=%s", list_name)) begin
      $display("ERROR no +list=");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    latency_max = 0;
    latency_min = 1000;
    rst_n = 1'b0;
    feed_valid = 1'b0;
    feed_end = 1'b0;
    feed_data = '0;
    cfg_frame = 1'b0;
    cfg_threshold = '0;
    cfg_offset = '0;
    frag_credit = 1'b0;
    sts_clear = 1'b0;
    feed_credits = 8;
    feed_running = 1'b0;
    end_sent = 1'b0;
    word_count = 0;
    feed_next = 0;
    frag_queue = 0;
    frag_outstanding = 0;
    out_file = 0;
    totals_file = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    list_file = $fopen(list_name, "r");
    case_index = 0;
    while ($fscanf(list_file, "%s %d %d %h %d %d %s\n", words_name, word_count, threshold, offset,
                   feed_gap, frag_hold, out_name) == 7) begin
      for (int k = 0; k < MAX_WORDS; k++) begin
        words[k] = '0;
      end
      if (word_count > 0) begin
        $readmemh(words_name, words, 0, word_count - 1);
      end
      out_file = $fopen(out_name, "w");
      totals_file = $fopen({out_name, ".totals"}, "w");
      rows_seen = 0;
      feed_next = 0;
      end_sent = 1'b0;
      last_slot.delete();

      // frame start, then the feeder replays the bin
      @(posedge clk);
      cfg_frame <= 1'b1;
      cfg_threshold <= 10'(threshold);
      cfg_offset <= 17'(offset);
      frame_begin = cycle;
      @(posedge clk);
      cfg_frame <= 1'b0;
      feed_running = 1'b1;
      while (rows_seen < ROWS) begin
        @(posedge clk);
        if (cycle - frame_begin > 400000) begin
          $display("ERROR case %0d: time-out after %0d rows", case_index, rows_seen);
          errors = errors + 1;
          break;
        end
      end
      // wait for the end marker to be taken and the join to drain
      repeat (40) @(posedge clk);
      feed_running = 1'b0;
      $fwrite(out_file, "overflow %0d\n", sts_aet_overflow);
      $fwrite(out_file, "cycles %0d %0d %0d\n", first_row_cycle - frame_begin, last_row_cycle - first_row_cycle,
              last_row_cycle - frame_begin);
      $fclose(out_file);
      out_file = 0;
      $fclose(totals_file);
      totals_file = 0;
      if (rows_seen != ROWS) begin
        $display("ERROR case %0d: %0d fragments", case_index, rows_seen);
        errors = errors + 1;
      end
      if (feed_next != word_count || !end_sent) begin
        $display("ERROR case %0d: bin not fully taken", case_index);
        errors = errors + 1;
      end
      @(posedge clk);
      sts_clear <= 1'b1;
      @(posedge clk);
      sts_clear <= 1'b0;
      repeat (3) @(posedge clk);
      if (sts_aet_overflow) begin
        $display("ERROR case %0d: overflow flag not cleared", case_index);
        errors = errors + 1;
      end
      case_index = case_index + 1;
    end
    $fclose(list_file);
    $display("LATENCY last slot to frag_valid: min %0d max %0d", latency_min, latency_max);
    if (areas_file != 0) begin
      $fclose(areas_file);
    end
    $display("CASES %0d ERRORS %0d", case_index, errors);
    $finish;
  end

endmodule
