// Bench stand-in for rast_tile: admits bin words against credits and sends one tagged fragment a row.
module rast_tile #(
  parameter int AET_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic         feed_end,
  input  logic [127:0] feed_data,
  output logic         feed_credit,
  input  logic         cfg_frame,
  input  logic [9:0]   cfg_threshold,
  input  logic [16:0]  cfg_offset,
  output logic         frag_valid,
  output logic [63:0]  frag_data,
  input  logic         frag_credit,
  output logic         sts_aet_overflow,
  input  logic         sts_clear,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import bench_pkg::*;

  localparam int FEED_CREDITS = 8;
  localparam int FRAG_CREDITS = 2;
  localparam int ROWS         = 1600;

  typedef struct {
    bit           is_end;
    logic [127:0] word;
  } staged_t;

  typedef struct {
    longint unsigned due;
    logic [63:0]     data;
  } fragment_t;

  // INPUT REGISTERS
  logic         rst_n_r;
  logic         feed_valid_r;
  logic         feed_end_r;
  logic [127:0] feed_data_r;
  logic         cfg_frame_r;
  logic [9:0]   cfg_threshold_r;
  logic [16:0]  cfg_offset_r;
  logic         frag_credit_r;
  logic         sts_clear_r;

  int              tile_id;
  staged_t         staging[$];
  fragment_t       fragments[$];
  bit              in_frame;
  bit              end_received;
  int              admit_row;
  int              row_words;
  int              row_gap;
  int              frag_credits;
  logic [43:0]     row_hash;
  logic [43:0]     frame_seed;
  longint unsigned last_due;
  staged_t         head;
  fragment_t       fragment;
  int              head_row;

  function automatic logic [43:0] fold(input logic [127:0] word);
    return word[43:0] ^ word[87:44] ^ {4'd0, word[127:88]};
  endfunction

  initial begin
    string path;
    path    = $sformatf("%m");
    tile_id = path.substr(path.len() - 1, path.len() - 1).atoi();
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_tile_") begin
        tile_id = path.substr(i + 7, i + 7).atoi();
      end
    end
  end

  assign scan_out = '0;

  always @(posedge clk) begin
    rst_n_r         <= rst_n;
    feed_valid_r    <= feed_valid;
    feed_end_r      <= feed_end;
    feed_data_r     <= feed_data;
    cfg_frame_r     <= cfg_frame;
    cfg_threshold_r <= cfg_threshold;
    cfg_offset_r    <= cfg_offset;
    frag_credit_r   <= frag_credit;
    sts_clear_r     <= sts_clear;
    feed_credit     <= 1'b0;
    frag_valid      <= 1'b0;

    if (!rst_n_r) begin
      feed_valid_r     <= 1'b0;
      cfg_frame_r      <= 1'b0;
      frag_credit_r    <= 1'b0;
      sts_clear_r      <= 1'b0;
      sts_aet_overflow <= 1'b0;
      staging.delete();
      fragments.delete();
      in_frame     = 0;
      end_received = 0;
      frag_credits = FRAG_CREDITS;
      last_due     = 0;
    end else begin
      if (sts_clear_r) begin
        sts_aet_overflow <= 1'b0;
      end

      // CREDITS FROM THE JOIN
      if (frag_credit_r) begin
        frag_credits++;
        if (frag_credits > FRAG_CREDITS) begin
          $display("ERROR tile %0d: fragment credit beyond %0d", tile_id, FRAG_CREDITS);
          tile_errors++;
        end
      end

      // FRAME START
      if (cfg_frame_r) begin
        if (in_frame || staging.size() != 0) begin
          $display("ERROR tile %0d: frame start while the previous frame is still being fed", tile_id);
          tile_errors++;
        end
        in_frame     = 1;
        end_received = 0;
        admit_row    = 0;
        row_words    = 0;
        row_gap      = 0;
        frame_seed   = {17'd0, cfg_offset_r, cfg_threshold_r};
        row_hash     = frame_seed;
      end

      // STAGING
      if (feed_valid_r) begin
        if (!in_frame || end_received) begin
          $display("ERROR tile %0d: feed outside a frame or after the end marker", tile_id);
          tile_errors++;
        end
        staging.push_back('{feed_end_r, feed_data_r});
        if (feed_end_r) begin
          end_received = 1;
          end_markers[tile_id]++;
        end else begin
          word_input_cycles[tile_id].push_back(cycle);
        end
        if (staging.size() > FEED_CREDITS) begin
          $display("ERROR tile %0d: staging overflow", tile_id);
          tile_errors++;
        end
      end

      // ADMISSION AND ROW START
      if (row_gap > 0) begin
        row_gap--;
      end else if (in_frame && staging.size() > 0 && $urandom_range(99, 0) >= tile_admit_stall) begin
        head     = staging[0];
        head_row = int'(head.word[126:116]);
        if (!head.is_end && head_row == admit_row) begin
          void'(staging.pop_front());
          feed_credit <= 1'b1;
          if (row_words < AET_DEPTH) begin
            row_hash = {row_hash[42:0], row_hash[43]} ^ fold(head.word);
            row_words++;
          end else begin
            sts_aet_overflow <= 1'b1;
          end
        end else if (!head.is_end && head_row < admit_row) begin
          $display("ERROR tile %0d: word of row %0d after row %0d started", tile_id, head_row, admit_row);
          tile_errors++;
          void'(staging.pop_front());
          feed_credit <= 1'b1;
        end else if (frag_credits > 0) begin
          frag_credits--;
          fragment.due  = cycle + longint'(row_words) + 2 + longint'($urandom_range(tile_row_jitter, 0));
          if (fragment.due <= last_due) begin
            fragment.due = last_due + 1;
          end
          last_due      = fragment.due;
          fragment.data = {tile_id[2:0], admit_row[10:0], row_words[5:0], row_hash};
          fragments.push_back(fragment);
          admit_row++;
          row_words = 0;
          row_hash  = frame_seed;
          row_gap   = 1;
          if (admit_row == ROWS) begin
            if (!head.is_end) begin
              $display("ERROR tile %0d: word of row %0d beyond the last row", tile_id, head_row);
              tile_errors++;
            end
            void'(staging.pop_front());
            feed_credit <= 1'b1;
            in_frame = 0;
          end
        end
      end

      // FRAGMENT OUTPUT
      if (fragments.size() > 0 && fragments[0].due <= cycle) begin
        frag_valid <= 1'b1;
        frag_data  <= fragments[0].data;
        fragment_cycles[tile_id].push_back(cycle + 1);
        void'(fragments.pop_front());
      end
    end
  end

endmodule
