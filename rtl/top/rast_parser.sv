// Packet parser: kinds and lengths, record checks, warp coefficients, configuration commands and status flags.
module rast_parser (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         read_rst_n,     // either reset, from the ingress
  input  logic         scan_en,

  // Ingress FIFO head
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_last,
  output logic         head_pop,

  // Record to the warp
  output logic         record_valid,
  input  logic         record_taken,
  output logic [31:0]  y_top,
  output logic [31:0]  y_bot,
  output logic [31:0]  x_tl,
  output logic [31:0]  x_tr,
  output logic [31:0]  x_bl,
  output logic [31:0]  x_br,
  output logic [31:0]  coef_a,
  output logic [31:0]  coef_b,
  output logic [31:0]  coef_c,
  output logic [31:0]  coef_d,
  output logic [31:0]  coef_e,
  output logic [31:0]  coef_f,

  // Commands
  input  logic         engine_idle,
  input  logic         status_clear,   // the binner has executed a status clear
  output logic         command_valid,
  input  logic         command_ready,
  output logic [1:0]   command_kind,
  output logic [9:0]   command_threshold,
  output logic [16:0]  command_offset,

  // Status
  input  logic         warp_overflow_event,
  output logic         sts_packet_error,
  output logic         sts_warp_overflow
);

  localparam logic [7:0] KIND_RECORD = 8'h01;
  localparam logic [7:0] KIND_WARP = 8'h02;
  localparam logic [7:0] KIND_FRAME = 8'h03;
  localparam logic [7:0] KIND_BIN_CLEAR = 8'h04;
  localparam logic [7:0] KIND_STATUS_CLEAR = 8'h05;

  localparam logic [31:0] COEF_ONE = 32'h0100_0000;

  typedef enum logic [1:0] {
    HEADER,
    RECORD_BODY,
    WARP_BODY,
    DISCARD
  } parse_state_t;

  // The record register also keeps the first beat of a record or warp packet until its second beat arrives
  typedef enum logic [1:0] {
    FREE,
    PARTIAL,
    FULL
  } hold_state_t;

  parse_state_t state;
  hold_state_t  hold;
  logic [31:0]  word [6];        // x_tl, y_top, y_bot, x_tr, x_bl, x_br; a, b, c of a warp in 0 to 2

  assign y_top = word[1];
  assign y_bot = word[2];
  assign x_tl = word[0];
  assign x_tr = word[3];
  assign x_bl = word[4];
  assign x_br = word[5];
  assign record_valid = (hold == FULL);

  // BEAT DECODE
  // The head beat is decoded into registers and acted on in the next cycle, so the FIFO read multiplexer and the
  // record compares never share a cycle with the actions. A beat therefore takes two cycles.
  logic [7:0] kind;
  logic       decoded;
  logic       decoded_body;
  logic       decoded_record;
  logic       decoded_config;
  logic       decoded_last;
  logic       decoded_ok;
  logic       decoded_high;
  logic       decoded_low;
  logic [1:0] decoded_command;

  assign kind = head_data[127:120];

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      decoded <= 1'b0;
    end else if (head_pop) begin
      decoded <= 1'b0;
    end else if (head_valid) begin
      decoded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!decoded) begin
      decoded_body <= (kind == KIND_RECORD) || (kind == KIND_WARP);
      decoded_record <= (kind == KIND_RECORD);
      decoded_config <= (kind == KIND_FRAME) || (kind == KIND_BIN_CLEAR) || (kind == KIND_STATUS_CLEAR);
      decoded_last <= head_last;
      decoded_ok <= ($signed(word[1]) <= $signed(word[2])) && ($signed(head_data[127:96]) <= $signed(head_data[95:64])) && ($signed(head_data[63:32]) <= $signed(head_data[31:0]));
      decoded_high <= $signed(head_data[31:0]) > 32'sd32768;
      decoded_low <= $signed(head_data[31:0]) < -32'sd32768;
      case (kind)
        KIND_FRAME: decoded_command <= 2'd1;
        KIND_BIN_CLEAR: decoded_command <= 2'd2;
        default: decoded_command <= 2'd3;
      endcase
    end
  end

  // ACTIONS
  logic clear_pending;
  logic config_go;
  logic store_header;
  logic store_body;
  logic write_coefficients;
  logic packet_error;

  assign config_go = engine_idle && (hold == FREE) && command_ready && !(clear_pending && (decoded_command == 2'd3));

  always_comb begin
    head_pop = 1'b0;
    command_valid = 1'b0;
    store_header = 1'b0;
    store_body = 1'b0;
    write_coefficients = 1'b0;
    packet_error = 1'b0;
    if (decoded) begin
      case (state)
        HEADER: begin
          if (decoded_body) begin
            if (decoded_last) begin
              head_pop = 1'b1;
              packet_error = 1'b1;
            end else if (hold == FREE) begin
              head_pop = 1'b1;
              store_header = 1'b1;
            end
          end else if (decoded_config) begin
            if (!decoded_last) begin
              head_pop = 1'b1;
              packet_error = 1'b1;
            end else if (config_go) begin
              head_pop = 1'b1;
              command_valid = 1'b1;
              packet_error = (decoded_command == 2'd1) && (decoded_high || decoded_low);
            end
          end else begin
            head_pop = 1'b1;
            packet_error = 1'b1;
          end
        end
        RECORD_BODY: begin
          head_pop = 1'b1;
          store_body = decoded_last && decoded_ok;
          packet_error = !store_body;
        end
        WARP_BODY: begin
          head_pop = 1'b1;
          write_coefficients = decoded_last;
          packet_error = !decoded_last;
        end
        default: begin
          head_pop = 1'b1;
        end
      endcase
    end
  end

  // Frame offset clamped to plus or minus 8 columns
  assign command_kind = decoded_command;
  assign command_threshold = head_data[41:32];
  assign command_offset = decoded_high ? 17'sd32768 : (decoded_low ? -17'sd32768 : head_data[16:0]);

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      state <= HEADER;
    end else if (head_pop) begin
      case (state)
        HEADER: begin
          if (store_header && decoded_record) begin
            state <= RECORD_BODY;
          end else if (store_header) begin
            state <= WARP_BODY;
          end else if (!decoded_last) begin
            state <= DISCARD;
          end
        end
        default: begin
          if (decoded_last) begin
            state <= HEADER;
          end else begin
            state <= DISCARD;
          end
        end
      endcase
    end
  end

  // A fabric reset drops a partial packet but keeps a complete record. The warp can still take that record while
  // the reset lasts, so the record is freed then too, or it would be warped again.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold <= FREE;
    end else if (!read_rst_n) begin
      if ((hold == PARTIAL) || record_taken) begin
        hold <= FREE;
      end
    end else if (store_header) begin
      hold <= PARTIAL;
    end else if (store_body) begin
      hold <= FULL;
    end else if (((state == RECORD_BODY) || (state == WARP_BODY)) && head_pop) begin
      hold <= FREE;
    end else if (record_taken) begin
      hold <= FREE;
    end
  end

  // RECORD REGISTER
  logic first_word_clk;
  logic header_clk;
  logic body_clk;

  rast_clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (store_header || store_body),
    .test_enable (scan_en),
    .gated_clk   (first_word_clk)
  );

  rast_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (store_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  rast_clock_gate u_body_gate (
    .clk         (clk),
    .enable      (store_body),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  logic [31:0] first_word;
  logic [63:0] header_words;
  logic [95:0] body_words;

  always_ff @(posedge first_word_clk) begin
    first_word <= store_header ? head_data[95:64] : head_data[127:96];
  end

  always_ff @(posedge header_clk) begin
    header_words <= head_data[63:0];
  end

  always_ff @(posedge body_clk) begin
    body_words <= head_data[95:0];
  end

  assign word[0] = first_word;
  assign word[1] = header_words[63:32];
  assign word[2] = header_words[31:0];
  assign word[3] = body_words[95:64];
  assign word[4] = body_words[63:32];
  assign word[5] = body_words[31:0];

  // WARP COEFFICIENTS
  logic coefficient_clk;

  rast_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (write_coefficients || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (!core_rst_n) begin
      coef_a <= COEF_ONE;
      coef_b <= '0;
      coef_c <= '0;
      coef_d <= '0;
      coef_e <= COEF_ONE;
      coef_f <= '0;
    end else begin
      coef_a <= word[0];
      coef_b <= word[1];
      coef_c <= word[2];
      coef_d <= head_data[127:96];
      coef_e <= head_data[95:64];
      coef_f <= head_data[63:32];
    end
  end

  // STATUS
  // The binner executes a status clear only after the running frame. Flags raised after the clear was handed over
  // are kept by it, and a second clear is held back until the first has been executed.
  logic clear_handed;
  logic packet_error_kept;
  logic warp_overflow_kept;

  assign clear_handed = command_valid && (decoded_command == 2'd3);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_pending <= 1'b0;
      packet_error_kept <= 1'b0;
      warp_overflow_kept <= 1'b0;
      sts_packet_error <= 1'b0;
      sts_warp_overflow <= 1'b0;
    end else begin
      if (clear_handed) begin
        clear_pending <= 1'b1;
      end else if (status_clear) begin
        clear_pending <= 1'b0;
      end

      if (clear_handed) begin
        packet_error_kept <= packet_error;
      end else if (packet_error) begin
        packet_error_kept <= 1'b1;
      end
      if (clear_handed) begin
        warp_overflow_kept <= warp_overflow_event;
      end else if (warp_overflow_event) begin
        warp_overflow_kept <= 1'b1;
      end

      if (status_clear) begin
        sts_packet_error <= packet_error_kept || packet_error;
      end else if (packet_error) begin
        sts_packet_error <= 1'b1;
      end
      if (status_clear) begin
        sts_warp_overflow <= warp_overflow_kept || warp_overflow_event;
      end else if (warp_overflow_event) begin
        sts_warp_overflow <= 1'b1;
      end
    end
  end

endmodule
