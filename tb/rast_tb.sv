`timescale 1ns / 1ps

module rast_tb;

  // SETTINGS
  localparam int ROWS = 1600;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real FAB_PHASE_NS = 0.3;   // keeps fabric edges off core edges
  localparam real DRIVE_NS = 0.1;       // inputs change this long after an edge
  localparam int PACKET_LINES = 8192;
  localparam int PATTERN_LINES = 4096;
  localparam int FRAME_LINES = 8 * ROWS + 1;
  localparam int FLAG_LINES = 64;
  localparam int MAX_ERRORS = 20;
  localparam int FLAG_WAIT = 20000;     // core cycles for a flag to settle
  localparam int FLAG_HOLD = 32;
  localparam int ROW_WAIT = 20000;      // core cycles without a row before a frame counts as stuck

  localparam logic [3:0] TAG_BEAT = 4'h0;
  localparam logic [3:0] TAG_LAST = 4'h1;
  localparam logic [3:0] TAG_SEGMENT = 4'h2;
  localparam logic [15:0] NO_FRAME = 16'hffff;

  // CLOCKS
  real period_ns = 0.8889;
  logic clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  longint cycle = 0;                    // core rising edges so far
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [511:0] row_data;
  wire row_valid;
  wire row_last;
  logic row_ready = 1'b1;
  wire sts_busy;
  wire sts_packet_error;
  wire sts_warp_overflow;
  wire [7:0] sts_bin_overflow;
  wire [7:0] sts_aet_overflow;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [73:0] scan_in = '0;
  wire [73:0] scan_out;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .row_data(row_data),
    .row_valid(row_valid),
    .row_last(row_last),
    .row_ready(row_ready),
    .sts_busy(sts_busy),
    .sts_packet_error(sts_packet_error),
    .sts_warp_overflow(sts_warp_overflow),
    .sts_bin_overflow(sts_bin_overflow),
    .sts_aet_overflow(sts_aet_overflow),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [17:0] flags = {sts_packet_error, sts_warp_overflow, sts_bin_overflow, sts_aet_overflow};

  // CASE FILES
  logic [131:0] packet_mem [0:PACKET_LINES-1];     // {tag, tdata}
  logic [1023:0] pattern_mem [0:PATTERN_LINES-1];  // {mask, value}
  logic [15:0] frame_mem [0:FRAME_LINES-1];        // pattern number of each row, frame after frame
  logic [19:0] flag_mem [0:FLAG_LINES-1];          // expected flags of each check, bit 19 ends the list

  string test_name = "";
  int seed = 1;

  // Cleared first, so that a run of several tests never reads the lines of an earlier case.
  task automatic load_case();
    string base;
    foreach (packet_mem[i]) packet_mem[i] = {4'hf, 128'b0};
    foreach (pattern_mem[i]) pattern_mem[i] = '0;
    foreach (frame_mem[i]) frame_mem[i] = NO_FRAME;
    foreach (flag_mem[i]) flag_mem[i] = 20'h80000;
    base = {"tests/cases/", test_name};
    $readmemh({base, "_packets.hex"}, packet_mem);
    $readmemh({base, "_rows.hex"}, pattern_mem);
    $readmemh({base, "_frames.hex"}, frame_mem);
    $readmemh({base, "_flags.hex"}, flag_mem);
  endtask

  // ERRORS AND WATCHDOG
  int errors = 0;
  longint test_start_cycle = 0;
  longint watchdog_limit = 200000;          // core cycles from the test's start

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    $display("ERROR %0t cycle %0d %s: %s", $realtime, cycle, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (cycle - test_start_cycle > watchdog_limit) begin
      errors++;
      $display("ERROR watchdog: %s still going after %0d core cycles, at frame %0d row %0d, %0d beats sent",
               test_name, cycle - test_start_cycle, frame_count, row_count, beats_sent);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RANDOM SOURCE
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned fab_random = 32'h1234_5678;
  int unsigned core_random = 32'h8765_4321;

  // FORMATTER
  int stall_percent = 0;                // chance of a stall starting in a cycle
  int stall_left = 0;

  // Called between edges, so row_ready is set for the next rising edge.
  task automatic drive_row_ready();
    if (stall_left > 0) begin
      stall_left--;
      row_ready = 1'b0;
    end else if (stall_percent > 0 && next_random(core_random) % 100 < stall_percent) begin
      stall_left = next_random(core_random) % 16;
      row_ready = 1'b0;
    end else
      row_ready = 1'b1;
  endtask

  // ROW CHECKER
  int frame_count = 0;                  // frames finished or aborted
  int row_count = 0;                    // rows of the current frame so far
  longint first_row_cycle = 0;
  longint last_row_cycle = 0;
  longint frame_end_cycle [0:7];
  int core_reset_edges = 0;             // core edges seen in the current reset
  logic held_valid = 1'b0;
  logic [511:0] held_data = '0;
  logic held_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  task automatic check_row();
    int line;
    logic [15:0] number;
    logic [511:0] value;
    logic [511:0] mask;
    logic [511:0] wrong;
    string detail;
    int shown;

    line = frame_count * ROWS + row_count;
    number = line < FRAME_LINES ? frame_mem[line] : NO_FRAME;
    if (number == NO_FRAME) begin
      error($sformatf("row transferred but no frame is expected (frame %0d row %0d)", frame_count, row_count));
      return;
    end

    if (number >= PATTERN_LINES) begin
      error($sformatf("frame %0d row %0d: pattern %0d beyond the rows file", frame_count, row_count, number));
      return;
    end
    {mask, value} = pattern_mem[number[11:0]];
    wrong = (row_data ^ value) & mask;
    if (wrong != '0) begin
      detail = "";
      shown = 0;
      for (int m = 0; m < 512; m++) begin
        if (wrong[m] && shown < 6) begin
          detail = {detail, $sformatf(" %0d(tile %0d col %0d exp %0b got %0b)", m, m / 64, m % 64, value[m], row_data[m])};
          shown++;
        end
      end
      error($sformatf("frame %0d row %0d: %0d mirror bits wrong:%s", frame_count, row_count, $countones(wrong), detail));
    end

    if (row_last != (row_count == ROWS - 1))
      error($sformatf("frame %0d row %0d: row_last is %0b", frame_count, row_count, row_last));
    if (!sts_busy)
      error($sformatf("frame %0d row %0d: sts_busy low during the frame", frame_count, row_count));

    if (row_count == 0)
      first_row_cycle = cycle + 1;
    last_row_cycle = cycle + 1;
    row_count++;
    if (row_count == ROWS) begin
      if (frame_count < 8)
        frame_end_cycle[frame_count] = cycle + 1;
      frame_count++;
      row_count = 0;
    end
  endtask

  // Sampled between edges: the values here are the ones the next rising edge takes.
  logic core_reset_reported = 1'b0;

  always @(negedge clk) begin
    drive_row_ready();
    if (!rst_n) begin
      if (core_reset_edges >= 3 && !core_reset_reported && (row_valid || sts_busy || flags != '0)) begin
        error($sformatf("during core reset: row_valid %0b sts_busy %0b flags %h", row_valid, sts_busy, flags));
        core_reset_reported = 1'b1;
      end
      held_valid = 1'b0;
    end else begin
      core_reset_reported = 1'b0;
      if (held_valid && (!row_valid || row_data != held_data || row_last != held_last))
        error($sformatf("frame %0d row %0d: row changed while row_ready was low", frame_count, row_count));
      if (row_valid && row_ready)
        check_row();
      held_valid = row_valid && !row_ready;
      held_data = row_data;
      held_last = row_last;
    end
  end

  task automatic abort_frame();
    $display("frame %0d aborted by core reset after %0d rows", frame_count, row_count);
    frame_count++;
    row_count = 0;
  endtask

  // INGRESS RESET CHECKS
  int fab_reset_edges = 0;              // fabric edges seen in the current reset
  int fab_release_edges = 99;           // fabric edges since the last reset ended
  logic in_reset = 1'b1;
  logic fab_reset_reported = 1'b0;

  always @(posedge fab_clk) begin
    if (!rst_n || !fab_rst_n) begin
      fab_reset_edges <= fab_reset_edges + 1;
      fab_release_edges <= 0;
    end else begin
      fab_reset_edges <= 0;
      if (fab_release_edges < 99)
        fab_release_edges <= fab_release_edges + 1;
    end
  end

  always @(negedge fab_clk) begin
    in_reset = !rst_n || !fab_rst_n;
    if (in_reset && fab_reset_edges >= 3 && s_axis_tready && !fab_reset_reported) begin
      error("s_axis_tready high during reset");
      fab_reset_reported = 1'b1;
    end
    if (!in_reset && fab_release_edges < 2 && s_axis_tready)
      error($sformatf("s_axis_tready high %0d fabric edges after a reset ended", fab_release_edges));
    if (!in_reset)
      fab_reset_reported = 1'b0;
  end

  // PACKET DRIVER
  int packet_pointer = 0;
  int gap_percent = 0;                  // chance of an idle fabric cycle before a beat
  longint segment_first_accept = 0;
  longint segment_last_accept = 0;
  real segment_last_time = 0.0;
  int beats_sent = 0;
  bit trace_beats = 1'b0;

  task automatic fab_step();
    @(posedge fab_clk);
    #(DRIVE_NS);
  endtask

  task automatic send_beat(input logic [127:0] data, input logic last, input bit first);
    logic accepted;
    while (gap_percent > 0 && next_random(fab_random) % 100 < gap_percent) begin
      s_axis_tvalid = 1'b0;
      fab_step();
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge fab_clk);
      accepted = s_axis_tready;
      @(posedge fab_clk);
      #(DRIVE_NS);
    end while (!accepted);
    if (trace_beats)
      $display("beat %0d accepted at cycle %0d: %h last %0b", beats_sent, cycle, data, last);
    if (first)
      segment_first_accept = cycle;
    segment_last_accept = cycle;
    segment_last_time = $realtime;
    beats_sent++;
  endtask

  // Sends the beats up to the next segment mark, from the next drive point or from now.
  task automatic send_segment(input bit now = 1'b0);
    logic [131:0] entry;
    bit first;
    first = 1'b1;
    if (!now)
      fab_step();
    forever begin
      if (packet_pointer >= PACKET_LINES) begin
        error("packet file has no segment mark left");
        break;
      end
      entry = packet_mem[packet_pointer];
      packet_pointer++;
      if (entry[131:128] == TAG_SEGMENT)
        break;
      if (entry[131:128] != TAG_BEAT && entry[131:128] != TAG_LAST) begin
        error($sformatf("packet file line %0d has tag %h", packet_pointer, entry[131:128]));
        break;
      end
      send_beat(entry[127:0], entry[128], first);
      first = 1'b0;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // RESETS
  task automatic core_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic core_reset(input int cycles);
    core_step();
    rst_n = 1'b0;
    repeat (cycles) core_step();
    rst_n = 1'b1;
  endtask

  // The host is in the fabric, so it drops its beat too.
  task automatic fabric_reset(input int cycles);
    fab_step();
    fab_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (cycles) fab_step();
    fab_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (16) core_step();
    rst_n = 1'b1;
    fab_step();
    fab_rst_n = 1'b1;
    repeat (8) core_step();
  endtask

  // WAITS AND STATUS CHECKS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_rows(input int frame, input int rows);
    int last_count;
    int quiet;
    last_count = -1;
    quiet = 0;
    while (frame_count < frame || (frame_count == frame && row_count < rows)) begin
      @(negedge clk);
      if (frame_count * ROWS + row_count != last_count) begin
        last_count = frame_count * ROWS + row_count;
        quiet = 0;
      end else if (++quiet > ROW_WAIT) begin
        error($sformatf("no row for %0d cycles, waiting for frame %0d row %0d, at frame %0d row %0d",
                        ROW_WAIT, frame, rows, frame_count, row_count));
        finish_run();
      end
    end
  endtask

  task automatic wait_frames(input int frames);
    wait_rows(frames, 0);
  endtask

  task automatic expect_idle(input string label);
    wait_cycles(16);
    if (sts_busy)
      error({label, ": sts_busy high with no frame running"});
    if (row_valid)
      error({label, ": row_valid high with no frame running"});
  endtask

  task automatic check_flag_value(input logic [17:0] expected, input string label);
    int waited;
    waited = 0;
    while (flags != expected && waited < FLAG_WAIT) begin
      @(negedge clk);
      waited++;
    end
    for (int held = 0; held < FLAG_HOLD && flags == expected; held++)
      @(negedge clk);
    if (flags != expected)
      error($sformatf("%s: flags packet_error %0b warp_overflow %0b bin_overflow %h aet_overflow %h, expected %0b %0b %h %h",
                      label, flags[17], flags[16], flags[15:8], flags[7:0],
                      expected[17], expected[16], expected[15:8], expected[7:0]));
  endtask

  int flag_pointer = 0;

  task automatic next_flags(input string label, output logic found, output logic [19:0] expected);
    found = 1'b0;
    expected = '0;
    if (flag_pointer >= FLAG_LINES || flag_mem[flag_pointer][19]) begin
      error({label, ": flags file has no check left"});
      return;
    end
    found = 1'b1;
    expected = flag_mem[flag_pointer];
    flag_pointer++;
  endtask

  task automatic check_flags(input string label);
    logic        found;
    logic [19:0] expected;
    next_flags(label, found, expected);
    if (found)
      check_flag_value(expected[17:0], label);
  endtask

  // Compares at once, for flags that must hold at a given point.
  task automatic check_flags_now(input string label);
    logic        found;
    logic [19:0] expected;
    next_flags(label, found, expected);
    if (found && flags != expected[17:0])
      error($sformatf("%s: flags packet_error %0b warp_overflow %0b bin_overflow %h aet_overflow %h, expected %0b %0b %h %h",
                      label, flags[17], flags[16], flags[15:8], flags[7:0],
                      expected[17], expected[16], expected[15:8], expected[7:0]));
  endtask

  // Samples the flags at every core cycle until the last row of the running frame is about to be
  // transferred, and reports any flag that falls.
  task automatic hold_flags_to_frame_end(input string label);
    logic [17:0] previous;
    longint start;
    start = cycle;
    previous = flags;
    forever begin
      @(negedge clk);
      if ((previous & ~flags) != '0)
        error($sformatf("%s: flags fell from %h to %h %0d cycles after the clear, at frame %0d row %0d",
                        label, previous, flags, cycle - start, frame_count, row_count));
      previous = flags;
      if (row_valid && row_last)
        break;
    end
  endtask

  task automatic check_case_used();
    if (packet_pointer >= PACKET_LINES || packet_mem[packet_pointer][131:128] != 4'hf)
      error($sformatf("packet file not used up at line %0d", packet_pointer));
    if (frame_count * ROWS >= FRAME_LINES || frame_mem[frame_count * ROWS] != NO_FRAME)
      error($sformatf("frames file holds more than the %0d frames seen", frame_count));
    if (flag_pointer >= FLAG_LINES || !flag_mem[flag_pointer][19])
      error($sformatf("flags file holds more than the %0d checks made", flag_pointer));
  endtask

  // TESTS
  function automatic longint ceil_div(input longint numerator, input longint denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  task automatic test_workload();
    longint frame_accept;
    real frame_start_ns;
    watchdog_limit = 80000;
    send_segment();
    wait_cycles(1500);
    expect_idle("before the frame");
    check_flags("after the load");

    send_segment();
    frame_accept = segment_last_accept;
    frame_start_ns = segment_last_time;
    wait_frames(1);
    expect_idle("after the frame");
    check_flags("after the frame");

    $display("FIGURE frame_cycles %0d", ceil_div(longint'(ROWS) * (last_row_cycle - first_row_cycle), longint'(ROWS - 1)));
    $display("FIGURE frame_total_cycles %0d", last_row_cycle - frame_accept);
    $display("FIGURE frame_start_ns %0d", $rtoi(frame_start_ns));
    $display("FIGURE frame_end_ns %0d", $rtoi($realtime));
  endtask

  task automatic test_offsets();
    watchdog_limit = 80000;
    send_segment();
    wait_frames(4);
    expect_idle("after the frames");
    check_flags("after the frames");
  endtask

  task automatic test_thin();
    watchdog_limit = 45000;
    send_segment();
    wait_frames(1);
    expect_idle("after the frame");
    check_flags("after the frame");
  endtask

  task automatic test_rowclip();
    watchdog_limit = 40000;
    send_segment();
    wait_frames(2);
    expect_idle("after the frames");
    check_flags("after the frames");
  endtask

  task automatic test_diagonal();
    watchdog_limit = 40000;
    send_segment();
    wait_frames(1);
    expect_idle("after the frame");
    check_flags("after the frame");
  endtask

  task automatic test_overflow();
    watchdog_limit = 40000;
    send_segment();
    wait_frames(1);
    expect_idle("after the frame");
    check_flags("overflow flags");
    send_segment();
    check_flags("after status clear");
  endtask

  task automatic test_loadorder();
    longint first_accept;
    watchdog_limit = 60000;

    send_segment();
    first_accept = segment_first_accept;
    send_segment();
    $display("FIGURE load_cycles_ascending %0d", segment_last_accept - first_accept);
    wait (sts_busy);
    $display("FIGURE load_start_cycles_ascending %0d", cycle - first_accept);
    wait_frames(1);
    expect_idle("after the ascending frame");

    send_segment();
    send_segment();
    first_accept = segment_first_accept;
    send_segment();
    $display("FIGURE load_cycles_descending %0d", segment_last_accept - first_accept);
    wait (sts_busy);
    $display("FIGURE load_start_cycles_descending %0d", cycle - first_accept);
    wait_frames(2);
    expect_idle("after the descending frame");
    check_flags("after the frames");
  endtask

  task automatic test_stall();
    watchdog_limit = 60000;
    stall_percent = 8;
    gap_percent = 25;
    send_segment();
    wait_rows(0, 200);
    send_segment();
    if (frame_count > 0 && segment_first_accept >= frame_end_cycle[0])
      error("no packet for the second frame was taken during the first frame");
    wait_frames(2);
    expect_idle("after the frames");
    check_flags("after the frames");
  endtask

  task automatic test_resets();
    watchdog_limit = 40000;

    // before the resets
    send_segment();
    check_flags("before the resets");

    // core reset in mid-packet
    send_segment();
    fork
      core_reset(24);
      begin
        repeat (4) fab_step();
        send_segment();
      end
    join
    check_flags("after core reset in mid-packet");

    // core reset in mid-frame
    wait_rows(0, 100);
    fork
      core_reset(24);
      begin
        @(negedge rst_n);
        abort_frame();
        repeat (4) fab_step();
        send_segment();
      end
    join
    check_flags("after core reset in mid-frame");

    // fabric reset in mid-packet and mid-frame
    wait_rows(1, 300);
    send_segment();
    check_flags("before fabric reset");
    send_segment();
    fabric_reset(8);
    send_segment(1'b1);
    if (frame_count != 1 || row_count < 300)
      error($sformatf("the running frame did not continue: frame %0d row %0d", frame_count, row_count));
    check_flags("after fabric reset");
    wait_frames(3);
    expect_idle("after the frames");
    check_flags("after the frames");
  endtask

  task automatic test_malformed();
    watchdog_limit = 20000;
    for (int step = 0; step < 6; step++) begin
      send_segment();
      check_flags($sformatf("malformed packet %0d", step));
      expect_idle($sformatf("malformed packet %0d", step));
      send_segment();
      check_flags($sformatf("status clear %0d", step));
    end
    send_segment();
    wait_frames(1);
    expect_idle("after the frame");
    check_flags("after the clamped frame");
  endtask

  task automatic test_thresholds();
    watchdog_limit = 200000;
    send_segment();
    wait_frames(2);
    expect_idle("after the frames");
    check_flags("after the frames");
  endtask

  task automatic test_restart();
    watchdog_limit = 60000;
    send_segment();

    // the tiles are two rows ahead, admitting the words of rows 8 and 9
    wait_rows(0, 7);
    fork
      core_reset(24);
      begin
        @(negedge rst_n);
        abort_frame();
      end
    join
    repeat (4) fab_step();
    send_segment(1'b1);
    check_flags("after the reload");
    wait_rows(1, 400);
    send_segment();
    wait_frames(2);
    expect_idle("after the frame");
    check_flags("after the queued packets");
  endtask

  task automatic test_flush();
    int delays [4] = '{2, 7, 10, 12};
    watchdog_limit = 70000;

    // warp, then a bin clear after the warp has settled
    send_segment();
    wait_cycles(500);
    send_segment();

    // a fabric reset at each delay after a record, with the front end idle again before the next
    foreach (delays[i]) begin
      send_segment();

      // fab_rst_n falls this many fabric edges after the edge that took the last beat
      repeat (delays[i] - 1) fab_step();
      fabric_reset(20);
      wait_cycles(1000);
    end
    send_segment();

    // Two records wait behind the running frame. The fabric reset starts before the frame's end and
    // lasts until well after the front end has passed both records on.
    wait_rows(0, 100);
    send_segment();
    wait_rows(0, ROWS - 1);
    if (!sts_busy || frame_count != 0)
      error("the first frame ended before the fabric reset");
    fabric_reset(100);
    send_segment(1'b1);
    wait_frames(2);
    expect_idle("after the frames");
    check_flags("after the frames");
  endtask

  task automatic test_warprange();
    watchdog_limit = 40000;
    send_segment();
    wait (sts_busy);
    @(negedge clk);
    check_flags_now("at the frame's start");
    wait_frames(1);
    expect_idle("after the frame");
    check_flags("after the frame");
    send_segment();
    check_flags("after the record below the range");
  endtask

  task automatic test_clearorder();
    watchdog_limit = 70000;
    send_segment();
    check_flags("after the load");

    // status clear once row 200 is out, nothing behind it
    send_segment();
    wait_rows(0, 200);
    send_segment();
    hold_flags_to_frame_end("first frame");
    check_flags_now("last row of the first frame");
    wait_frames(1);
    expect_idle("after the first frame");
    check_flags("after the first frame");

    // a malformed packet and a warp overflow behind the clear
    send_segment();
    wait_rows(1, 200);
    send_segment();
    fork
      hold_flags_to_frame_end("second frame");
      send_segment();
    join
    wait_frames(2);
    expect_idle("after the second frame");
    check_flags("after the second frame");
  endtask

  // TEST SEQUENCE
  // Each test starts from reset with its own case files, so a run may name several.
  task automatic run_test();
    test_start_cycle = cycle;
    watchdog_limit = 200000;
    packet_pointer = 0;
    flag_pointer = 0;
    frame_count = 0;
    row_count = 0;
    beats_sent = 0;
    stall_percent = 0;
    stall_left = 0;
    gap_percent = 0;
    fab_random = 32'h1234_5678 ^ seed;
    core_random = 32'h8765_4321 ^ (seed * 7919);
    for (int i = 0; i < 8; i++)
      frame_end_cycle[i] = 0;

    load_case();
    reset_both();
    check_flag_value('0, "after reset");
    expect_idle("after reset");

    case (test_name)
      "workload": test_workload();
      "offsets": test_offsets();
      "thin": test_thin();
      "rowclip": test_rowclip();
      "diagonal": test_diagonal();
      "overflow": test_overflow();
      "loadorder": test_loadorder();
      "stall": test_stall();
      "resets": test_resets();
      "malformed": test_malformed();
      "thresholds": test_thresholds();
      "restart": test_restart();
      "flush": test_flush();
      "warprange": test_warprange();
      "clearorder": test_clearorder();
      default: error({"unknown test ", test_name});
    endcase

    check_case_used();
    $display("%s: %0d frames, %0d beats, %0d core cycles", test_name, frame_count, beats_sent, cycle - test_start_cycle);
  endtask

  // MAIN
  initial begin
    string tests;
    int first;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", tests))
      tests = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_beats = $test$plusargs("trace");

    if (tests == "") begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish;
    end

    // +test=NAME or +test=NAME,NAME,...
    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        test_name = tests.substr(first, i - 1);
        run_test();
        first = i + 1;
      end
    end
    finish_run();
  end

endmodule
