// Unit bench of the rast_top back end, with stand-ins for the front end and the tiles.
`timescale 1ns / 1ps

module tb_top;

  import bench_pkg::*;

  localparam int ROWS      = 1600;
  localparam int BIN_WORDS = 256;
  localparam int AET_DEPTH = 16;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [511:0] row_data;
  logic         row_valid;
  logic         row_last;
  logic         row_ready = 1'b1;
  logic         sts_busy;
  logic         sts_packet_error;
  logic         sts_warp_overflow;
  logic [7:0]   sts_bin_overflow;
  logic [7:0]   sts_aet_overflow;
  logic         s_axis_tready;
  logic [73:0]  scan_out;

  always #1.0 clk = ~clk;
  always #2.3 fab_clk = ~fab_clk;

  always @(negedge clk) begin
    cycle++;
  end

  rast_top u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .s_axis_tdata      ('0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (s_axis_tready),
    .row_data          (row_data),
    .row_valid         (row_valid),
    .row_last          (row_last),
    .row_ready         (row_ready),
    .sts_busy          (sts_busy),
    .sts_packet_error  (sts_packet_error),
    .sts_warp_overflow (sts_warp_overflow),
    .sts_bin_overflow  (sts_bin_overflow),
    .sts_aet_overflow  (sts_aet_overflow),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // REFERENCE MODEL
  int           appends_sent;
  int           head_insertions_sent;
  int           equal_row_insertions_sent;
  int           other_insertions_sent;
  logic [127:0] reference_bins[8][$];
  bit           bin_overflow[8];
  logic [63:0]  expected_fragments[$];
  int           expected_cost[$];
  int           errors;

  function automatic logic [43:0] fold(input logic [127:0] word);
    return word[43:0] ^ word[87:44] ^ {4'd0, word[127:88]};
  endfunction

  function automatic logic [127:0] make_word(input int row);
    logic [127:0] word;
    word          = {$urandom, $urandom, $urandom, $urandom};
    word[126:116] = row[10:0];
    return word;
  endfunction

  function automatic logic [127:0] sram_word(input int tile, input int address);
    case (tile)
      0: return u_dut.u_sram_0.u_ram.mem[address];
      1: return u_dut.u_sram_1.u_ram.mem[address];
      2: return u_dut.u_sram_2.u_ram.mem[address];
      3: return u_dut.u_sram_3.u_ram.mem[address];
      4: return u_dut.u_sram_4.u_ram.mem[address];
      5: return u_dut.u_sram_5.u_ram.mem[address];
      6: return u_dut.u_sram_6.u_ram.mem[address];
      default: return u_dut.u_sram_7.u_ram.mem[address];
    endcase
  endfunction

  function automatic int feeder_credits(input int tile);
    case (tile)
      0: return int'(u_dut.u_feeder_0.credits_q);
      1: return int'(u_dut.u_feeder_1.credits_q);
      2: return int'(u_dut.u_feeder_2.credits_q);
      3: return int'(u_dut.u_feeder_3.credits_q);
      4: return int'(u_dut.u_feeder_4.credits_q);
      5: return int'(u_dut.u_feeder_5.credits_q);
      6: return int'(u_dut.u_feeder_6.credits_q);
      default: return int'(u_dut.u_feeder_7.credits_q);
    endcase
  endfunction

  // A word goes after every word of its bin whose row is not greater, and a full bin drops it.
  // The expected binner time is counted from the word's acceptance to the next acceptance.
  task automatic send_word(input int tile, input logic [127:0] word);
    int row;
    int moves;
    row   = int'(word[126:116]);
    moves = 0;
    if (reference_bins[tile].size() == BIN_WORDS) begin
      bin_overflow[tile] = 1;
      expected_cost.push_back(1);
    end else begin
      while (moves < reference_bins[tile].size() && int'(reference_bins[tile][reference_bins[tile].size() - 1 - moves][126:116]) > row) begin
        moves++;
      end
      reference_bins[tile].insert(reference_bins[tile].size() - moves, word);
      if (moves == 0) begin
        appends_sent++;
      end else if (moves == reference_bins[tile].size() - 1) begin
        head_insertions_sent++;
      end else if (int'(reference_bins[tile][reference_bins[tile].size() - 2 - moves][126:116]) == row) begin
        equal_row_insertions_sent++;
      end else begin
        other_insertions_sent++;
      end
      if (moves == 0) begin
        expected_cost.push_back(2);
      end else if (moves == reference_bins[tile].size() - 1) begin
        expected_cost.push_back(2 * moves + 5);
      end else begin
        expected_cost.push_back(2 * moves + 6);
      end
    end
    command_queue.push_back('{2'd0, tile[2:0], word});
  endtask

  task automatic send_clear();
    for (int tile = 0; tile < 8; tile++) begin
      reference_bins[tile].delete();
    end
    expected_cost.push_back(1);
    command_queue.push_back('{2'd2, 3'd0, 128'd0});
  endtask

  task automatic send_status_clear();
    for (int tile = 0; tile < 8; tile++) begin
      bin_overflow[tile] = 0;
    end
    expected_cost.push_back(1);
    command_queue.push_back('{2'd3, 3'd0, 128'd0});
  endtask

  // The expected fragment of a row carries the tile, the row, the number of words admitted
  // in it and an ordered hash of those words seeded with the frame settings.
  task automatic send_frame(input int threshold, input int offset);
    logic [43:0]  seed;
    logic [43:0]  hash[8][ROWS];
    int           count[8][ROWS];
    logic [127:0] word;
    int           row;
    seed = {17'd0, offset[16:0], threshold[9:0]};
    for (int tile = 0; tile < 8; tile++) begin
      for (int r = 0; r < ROWS; r++) begin
        hash[tile][r]  = seed;
        count[tile][r] = 0;
      end
      foreach (reference_bins[tile][i]) begin
        word = reference_bins[tile][i];
        row  = int'(word[126:116]);
        if (count[tile][row] < AET_DEPTH) begin
          hash[tile][row] = {hash[tile][row][42:0], hash[tile][row][43]} ^ fold(word);
          count[tile][row]++;
        end
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int tile = 0; tile < 8; tile++) begin
        expected_fragments.push_back({tile[2:0], r[10:0], count[tile][r][5:0], hash[tile][r]});
      end
    end
    expected_cost.push_back(1);
    command_queue.push_back('{2'd1, 3'd0, {86'd0, threshold[9:0], 15'd0, offset[16:0]}});
  endtask

  task automatic check_bins(input string label);
    int bad;
    bad = 0;
    for (int tile = 0; tile < 8; tile++) begin
      if (int'(u_dut.u_binner.count_q[tile]) != reference_bins[tile].size()) begin
        $display("ERROR %s: bin %0d holds %0d words, expected %0d", label, tile, u_dut.u_binner.count_q[tile], reference_bins[tile].size());
        bad++;
      end
      foreach (reference_bins[tile][i]) begin
        if (sram_word(tile, i) !== reference_bins[tile][i]) begin
          if (bad < 10) begin
            $display("ERROR %s: bin %0d word %0d is %h, expected %h", label, tile, i, sram_word(tile, i), reference_bins[tile][i]);
          end
          bad++;
        end
      end
      if (sts_bin_overflow[tile] != bin_overflow[tile]) begin
        $display("ERROR %s: sts_bin_overflow[%0d] is %0d", label, tile, sts_bin_overflow[tile]);
        bad++;
      end
    end
    errors += bad;
    $display("%s: bins checked, %0d mismatches", label, bad);
  endtask

  task automatic wait_idle();
    do begin
      @(posedge clk);
    end while (command_queue.size() != 0 || u_dut.cmd_valid || u_dut.u_binner.state_q != 1 || sts_busy);
    repeat (4) @(posedge clk);
  endtask

  // Compares the time between acceptances with the expected binner time, for a burst that
  // the front end stand-in presents without gaps.
  task automatic check_costs(input string label);
    int measured;
    int moves_total;
    int bad;
    bad = 0;
    if (accept_cycles.size() != expected_cost.size()) begin
      $display("ERROR %s: %0d commands accepted, %0d sent", label, accept_cycles.size(), expected_cost.size());
      errors++;
    end else begin
      for (int i = 0; i + 1 < accept_cycles.size(); i++) begin
        measured = int'(accept_cycles[i + 1] - accept_cycles[i]);
        if (measured != expected_cost[i]) begin
          if (bad < 10) begin
            $display("ERROR %s: command %0d took %0d cycles, expected %0d", label, i, measured, expected_cost[i]);
          end
          bad++;
        end
      end
      moves_total = int'(accept_cycles[accept_cycles.size() - 1] - accept_cycles[0]);
      $display("%s: %0d commands in %0d cycles, %0d timing mismatches", label, accept_cycles.size(), moves_total, bad);
    end
    errors += bad;
    accept_cycles.delete();
    expected_cost.delete();
  endtask

  task automatic clear_logs();
    accept_cycles.delete();
    expected_cost.delete();
    for (int tile = 0; tile < 8; tile++) begin
      word_input_cycles[tile].delete();
      fragment_cycles[tile].delete();
      read_cycles[tile].delete();
      end_markers[tile] = 0;
    end
    row_visible_cycles.delete();
  endtask

  // ROW MONITOR
  int              rows_seen;
  int              frames_seen;
  bit              hold_pending;
  logic [511:0]    hold_data;
  logic            hold_last;
  bit              row_new;
  longint unsigned row_visible_cycles[$];
  bit              model_busy;
  longint unsigned read_cycles[8][$];
  int              busy_status_clears;
  int              sram_writes_in_frame;

  always @(posedge clk) begin
    if (!u_dut.back_end_rst_n) begin
      hold_pending = 0;
      row_new      = 1;
      model_busy   = 0;
    end else begin
      if (hold_pending && (!row_valid || row_data !== hold_data || row_last !== hold_last)) begin
        $display("ERROR: row output changed while row_ready was low (row %0d)", rows_seen);
        errors++;
      end
      hold_pending = row_valid && !row_ready;
      hold_data    = row_data;
      hold_last    = row_last;

      if (row_valid && row_new) begin
        row_visible_cycles.push_back(cycle);
        row_new = 0;
      end

      if (sts_busy !== model_busy) begin
        $display("ERROR: sts_busy is %b, expected %b at cycle %0d", sts_busy, model_busy, cycle);
        errors++;
        model_busy = sts_busy;
      end
      if (u_dut.cmd_valid && u_dut.cmd_ready && u_dut.cmd_kind == 2'd1) begin
        model_busy = 1;
      end

      if (row_valid && row_ready) begin
        if (expected_fragments.size() < 8) begin
          $display("ERROR: row transferred with no frame expected");
          errors++;
        end else begin
          for (int tile = 0; tile < 8; tile++) begin
            if (row_data[64 * tile +: 64] !== expected_fragments[tile]) begin
              if (errors < 20) begin
                $display("ERROR: row %0d tile %0d is %h, expected %h", rows_seen, tile, row_data[64 * tile +: 64], expected_fragments[tile]);
              end
              errors++;
            end
          end
          repeat (8) void'(expected_fragments.pop_front());
        end
        if (row_last !== (rows_seen == ROWS - 1)) begin
          $display("ERROR: row_last is %b on row %0d", row_last, rows_seen);
          errors++;
        end
        rows_seen++;
        if (rows_seen == ROWS) begin
          rows_seen  = 0;
          model_busy = 0;
          frames_seen++;
        end
        row_new = 1;
      end

      for (int tile = 0; tile < 8; tile++) begin
        if (sts_busy && u_dut.sram_enable[tile] && !u_dut.sram_write[tile]) begin
          read_cycles[tile].push_back(cycle);
        end
      end
      if (sts_busy && |(u_dut.sram_enable & u_dut.sram_write)) begin
        sram_writes_in_frame++;
      end
      if (sts_busy && |u_dut.tile_status_clear) begin
        busy_status_clears++;
      end
    end
  end

  // COVERAGE
  int credit_starved_cycles;
  int fifo_full_cycles;
  int output_held_cycles;
  int suppressed_commands;

  function automatic bit feeder_replaying(input int tile);
    case (tile)
      0: return u_dut.u_feeder_0.replay_q;
      1: return u_dut.u_feeder_1.replay_q;
      2: return u_dut.u_feeder_2.replay_q;
      3: return u_dut.u_feeder_3.replay_q;
      4: return u_dut.u_feeder_4.replay_q;
      5: return u_dut.u_feeder_5.replay_q;
      6: return u_dut.u_feeder_6.replay_q;
      default: return u_dut.u_feeder_7.replay_q;
    endcase
  endfunction

  always @(posedge clk) begin
    if (u_dut.back_end_rst_n) begin
      for (int tile = 0; tile < 8; tile++) begin
        if (feeder_replaying(tile) && feeder_credits(tile) == 0) begin
          credit_starved_cycles++;
        end
      end
      if (|(u_dut.u_row_join.full0_q & u_dut.u_row_join.full1_q)) begin
        fifo_full_cycles++;
      end
      if (row_valid && !row_ready && |u_dut.frag_valid) begin
        output_held_cycles++;
      end
      if ((u_dut.bus_op == rast_bin_pkg::BIN_MOVE || u_dut.bus_op == rast_bin_pkg::BIN_PLACE) && u_dut.placed[u_dut.bus_tile]) begin
        suppressed_commands++;
      end
    end
  end

  // FRAME RUN AND LATENCIES
  int feed_latency_min;
  int feed_latency_max;
  int join_latency_min;
  int join_latency_max;

  task automatic run_frame(input string label, input int threshold, input int offset);
    int              frames_before;
    int              latency;
    longint unsigned start;
    longint unsigned last_fragment;
    frames_before = frames_seen;
    clear_logs();
    send_frame(threshold, offset);
    start = cycle;
    wait (frames_seen == frames_before + 1);
    repeat (4) @(posedge clk);
    feed_latency_min = 1000;
    feed_latency_max = 0;
    for (int tile = 0; tile < 8; tile++) begin
      if (read_cycles[tile].size() != reference_bins[tile].size() || word_input_cycles[tile].size() != reference_bins[tile].size()) begin
        $display("ERROR %s: tile %0d: %0d reads, %0d words in, bin of %0d", label, tile, read_cycles[tile].size(), word_input_cycles[tile].size(), reference_bins[tile].size());
        errors++;
      end else begin
        foreach (read_cycles[tile][i]) begin
          latency = int'(word_input_cycles[tile][i] - read_cycles[tile][i]);
          feed_latency_min = (latency < feed_latency_min) ? latency : feed_latency_min;
          feed_latency_max = (latency > feed_latency_max) ? latency : feed_latency_max;
        end
      end
      if (end_markers[tile] != 1) begin
        $display("ERROR %s: tile %0d got %0d end markers", label, tile, end_markers[tile]);
        errors++;
      end
      if (feeder_credits(tile) != 8) begin
        $display("ERROR %s: feeder %0d holds %0d credits after the frame", label, tile, feeder_credits(tile));
        errors++;
      end
    end
    join_latency_min = 1000;
    join_latency_max = 0;
    if (row_visible_cycles.size() != ROWS) begin
      $display("ERROR %s: %0d rows seen", label, row_visible_cycles.size());
      errors++;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        last_fragment = 0;
        for (int tile = 0; tile < 8; tile++) begin
          last_fragment = (fragment_cycles[tile][r] > last_fragment) ? fragment_cycles[tile][r] : last_fragment;
        end
        latency = int'(row_visible_cycles[r] - last_fragment);
        join_latency_min = (latency < join_latency_min) ? latency : join_latency_min;
        join_latency_max = (latency > join_latency_max) ? latency : join_latency_max;
      end
    end
    accept_cycles.delete();
    expected_cost.delete();
    $display("%s: frame of %0d cycles, bin read to tile input register %0d..%0d cycles, last fragment to row_valid %0d..%0d cycles",
             label, cycle - start, feed_latency_min, feed_latency_max, join_latency_min, join_latency_max);
  endtask

  // FORMATTER
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_left;

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      row_ready <= 1'b0;
    end else if ($urandom_range(9999, 0) < stall_percent) begin
      stall_left = $urandom_range(600, 50);
      row_ready <= 1'b0;
    end else begin
      row_ready <= ($urandom_range(99, 0) < ready_percent);
    end
  end

  // LOADS
  task automatic load_ascending(input int words_per_tile);
    int rows[8][$];
    int next[8];
    int tile;
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < words_per_tile; i++) begin
        rows[t].push_back($urandom_range(ROWS - 1, 0));
      end
      rows[t].sort();
      next[t] = 0;
    end
    for (int i = 0; i < 8 * words_per_tile; i++) begin
      do begin
        tile = $urandom_range(7, 0);
      end while (next[tile] == words_per_tile);
      send_word(tile, make_word(rows[tile][next[tile]]));
      next[tile]++;
    end
  endtask

  task automatic load_random(input int words_per_tile, input int distinct_rows);
    int row_set[$];
    for (int i = 0; i < distinct_rows; i++) begin
      row_set.push_back($urandom_range(ROWS - 1, 0));
    end
    for (int i = 0; i < 8 * words_per_tile; i++) begin
      send_word($urandom_range(7, 0), make_word(row_set[$urandom_range(distinct_rows - 1, 0)]));
    end
  endtask

  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // TESTS
  initial begin
    int load_start;
    int frames_before;
    errors             = 0;
    front_end_gap      = 0;
    tile_admit_stall   = 0;
    tile_row_jitter    = 0;
    packet_error_flag  = 0;
    warp_overflow_flag = 0;
    fab_rst_n          = 1'b1;
    reset_core(5);
    clear_logs();

    if (row_valid !== 1'b0 || sts_busy !== 1'b0 || sts_bin_overflow !== 8'd0) begin
      $display("ERROR: outputs after reset");
      errors++;
    end

    // append: ascending rows, tiles interleaved
    load_ascending(40);
    wait_idle();
    check_costs("append");
    check_bins("append");
    run_frame("frame after append", 512, 0);
    run_frame("frame, other settings", 700, -5000);

    // stable sorted insertion, with many equal rows
    send_clear();
    load_random(100, 30);
    wait_idle();
    check_costs("random insertion");
    check_bins("random insertion");
    ready_percent = 40;
    run_frame("frame, formatter ready 40%", 100, 32768);
    ready_percent = 100;

    // descending load: every word goes to the head of its bin
    send_clear();
    for (int i = 0; i < BIN_WORDS; i++) begin
      send_word(3, make_word(ROWS - 1 - 6 * i));
    end
    for (int i = 0; i < 5; i++) begin
      send_word(6, make_word(200 - i));
    end
    load_start = int'(cycle);
    wait_idle();
    $display("descending load of %0d words into one bin: %0d cycles", BIN_WORDS, int'(cycle) - load_start);
    check_costs("descending load");
    check_bins("descending load");

    // overflow of the full bin only
    send_word(3, make_word(10));
    send_word(3, make_word(1599));
    for (int i = 0; i < BIN_WORDS; i++) begin
      send_word(5, make_word(i));
    end
    send_word(5, make_word(1599));
    wait_idle();
    check_costs("overflow");
    check_bins("overflow");
    if (sts_bin_overflow !== 8'b0010_1000) begin
      $display("ERROR: sts_bin_overflow is %b", sts_bin_overflow);
      errors++;
    end
    run_frame("frame with two full bins", 1023, -32768);

    // status clear, including the tile flags and the front end's flags
    packet_error_flag = 1;
    send_clear();
    for (int i = 0; i < 20; i++) begin
      send_word(2, make_word(100));
    end
    send_word(2, make_word(101));
    wait_idle();
    check_costs("load over the table depth");
    run_frame("frame over the table depth", 512, 0);
    if (sts_aet_overflow !== 8'b0000_0100 || sts_bin_overflow !== 8'b0010_1000 || sts_packet_error !== 1'b1) begin
      $display("ERROR: status before clear %b %b %b", sts_aet_overflow, sts_bin_overflow, sts_packet_error);
      errors++;
    end
    send_status_clear();
    wait_idle();
    repeat (8) @(posedge clk);
    if (sts_aet_overflow !== 8'd0 || sts_bin_overflow !== 8'd0 || sts_packet_error !== 1'b0) begin
      $display("ERROR: status after clear %b %b %b", sts_aet_overflow, sts_bin_overflow, sts_packet_error);
      errors++;
    end
    accept_cycles.delete();
    expected_cost.delete();

    // a status clear sent behind a frame also clears the flags that the frame sets
    frames_before = frames_seen;
    send_frame(512, 0);
    send_status_clear();
    wait (frames_seen == frames_before + 1);
    wait_idle();
    repeat (8) @(posedge clk);
    if (sts_aet_overflow !== 8'd0) begin
      $display("ERROR: status clear behind a frame left sts_aet_overflow at %b", sts_aet_overflow);
      errors++;
    end
    accept_cycles.delete();
    expected_cost.delete();

    // commands during a frame wait for its end, a status clear too
    send_clear();
    load_random(30, 200);
    wait_idle();
    check_bins("before frame A");
    clear_logs();
    ready_percent        = 50;
    busy_status_clears   = 0;
    sram_writes_in_frame = 0;
    frames_before        = frames_seen;
    send_frame(300, 1234);
    send_status_clear();
    send_word(1, make_word(5));
    send_word(4, make_word(1500));
    send_frame(301, -1234);
    send_clear();
    send_word(7, make_word(3));
    send_word(7, make_word(0));
    send_frame(302, 0);
    wait (frames_seen == frames_before + 3);
    wait_idle();
    ready_percent = 100;
    check_bins("after queued frames");
    if (busy_status_clears != 0) begin
      $display("ERROR: a status clear reached the tiles during a frame");
      errors++;
    end
    if (sram_writes_in_frame != 0) begin
      $display("ERROR: %0d SRAM writes during frames", sram_writes_in_frame);
      errors++;
    end
    $display("queued frames: %0d frames checked, %0d SRAM writes in frames", frames_seen, sram_writes_in_frame);
    accept_cycles.delete();
    expected_cost.delete();

    // stalled formatter and uneven tiles
    send_clear();
    load_random(200, 400);
    wait_idle();
    accept_cycles.delete();
    expected_cost.delete();
    tile_admit_stall = 30;
    tile_row_jitter  = 25;
    ready_percent    = 30;
    stall_percent    = 20;
    run_frame("frame, stalled formatter", 512, 0);
    tile_admit_stall = 0;
    tile_row_jitter  = 0;
    ready_percent    = 100;
    stall_percent    = 0;
    stall_left       = 0;
    run_frame("frame, full speed", 512, 0);

    // core reset in the middle of a frame
    send_frame(512, 0);
    repeat (5000) @(posedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    command_queue.delete();
    expected_fragments.delete();
    for (int tile = 0; tile < 8; tile++) begin
      reference_bins[tile].delete();
      bin_overflow[tile] = 0;
    end
    rows_seen = 0;
    reset_core(3);
    if (row_valid !== 1'b0 || sts_busy !== 1'b0 || sts_bin_overflow !== 8'd0) begin
      $display("ERROR: outputs after a core reset in mid-frame");
      errors++;
    end
    clear_logs();
    load_ascending(10);
    wait_idle();
    check_bins("after reset");
    run_frame("frame after reset", 512, 0);

    $display("coverage: %0d appends, %0d insertions at the head, %0d after an equal row, %0d others",
             appends_sent, head_insertions_sent, equal_row_insertions_sent, other_insertions_sent);
    $display("coverage: %0d speculative moves or places blocked, %0d feeder cycles without credit",
             suppressed_commands, credit_starved_cycles);
    $display("coverage: %0d cycles with a full fragment FIFO, %0d cycles of fragments arriving at a held row",
             fifo_full_cycles, output_held_cycles);
    if (head_insertions_sent == 0 || equal_row_insertions_sent == 0 || other_insertions_sent == 0 || suppressed_commands == 0
        || credit_starved_cycles == 0 || fifo_full_cycles == 0 || output_held_cycles == 0) begin
      $display("ERROR: a coverage point was not reached");
      errors++;
    end
    // short core resets at different points of a frame, each followed by a full frame
    for (int trial = 0; trial < 12; trial++) begin
      send_frame(512, 0);
      repeat (300 + 37 * trial) @(posedge clk);
      #0.2 rst_n = 1'b0;
      #0.5 rst_n = 1'b1;
      command_queue.delete();
      expected_fragments.delete();
      for (int tile = 0; tile < 8; tile++) begin
        reference_bins[tile].delete();
      end
      rows_seen = 0;
      repeat (8) @(posedge clk);
      clear_logs();
      load_random(12, 50);
      wait_idle();
      run_frame($sformatf("frame after short reset %0d", trial), 512, 0);
    end

    errors += int'(tile_errors);
    if (errors == 0) begin
      $display("PASS tb_top: %0d frames", frames_seen);
    end else begin
      $display("FAIL tb_top: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_top: time-out");
    $finish;
  end

endmodule
