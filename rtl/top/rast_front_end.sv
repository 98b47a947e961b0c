// Front end of the top: ingress FIFO, parser, warp, clipper and splitter, giving the command stream in packet order.
module rast_front_end (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic         fab_scan_en,

  // Ingress
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Command stream
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic [2:0]   cmd_tile,
  output logic [127:0] cmd_data,

  // Status
  input  logic         status_clear,   // executed by the binner
  output logic         sts_packet_error,
  output logic         sts_warp_overflow
);

  // INGRESS
  logic         read_rst_n;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_pop;

  rast_ingress u_ingress (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (fab_scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .read_rst_n    (read_rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_pop      (head_pop)
  );

  // PARSER
  logic        record_valid;
  logic        record_taken;
  logic [31:0] y_top;
  logic [31:0] y_bot;
  logic [31:0] x_tl;
  logic [31:0] x_tr;
  logic [31:0] x_bl;
  logic [31:0] x_br;
  logic [31:0] coef_a;
  logic [31:0] coef_b;
  logic [31:0] coef_c;
  logic [31:0] coef_d;
  logic [31:0] coef_e;
  logic [31:0] coef_f;
  logic        engine_idle;
  logic        config_valid;
  logic        config_ready;
  logic [1:0]  config_kind;
  logic [9:0]  config_threshold;
  logic [16:0] config_offset;
  logic        overflow_event;

  rast_parser u_parser (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .read_rst_n          (read_rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_last           (head_last),
    .head_pop            (head_pop),
    .record_valid        (record_valid),
    .record_taken        (record_taken),
    .y_top               (y_top),
    .y_bot               (y_bot),
    .x_tl                (x_tl),
    .x_tr                (x_tr),
    .x_bl                (x_bl),
    .x_br                (x_br),
    .coef_a              (coef_a),
    .coef_b              (coef_b),
    .coef_c              (coef_c),
    .coef_d              (coef_d),
    .coef_e              (coef_e),
    .coef_f              (coef_f),
    .engine_idle         (engine_idle),
    .status_clear        (status_clear),
    .command_valid       (config_valid),
    .command_ready       (config_ready),
    .command_kind        (config_kind),
    .command_threshold   (config_threshold),
    .command_offset      (config_offset),
    .warp_overflow_event (overflow_event),
    .sts_packet_error    (sts_packet_error),
    .sts_warp_overflow   (sts_warp_overflow)
  );

  // SHARED ARITHMETIC
  logic        raw_valid;
  logic [31:0] raw_a;
  logic [31:0] raw_b;
  logic        raw_product_valid;
  logic [63:0] raw_product;
  logic        op_valid;
  logic        op_ready;
  logic [31:0] op_factor_plus;
  logic [31:0] op_factor_minus;
  logic [31:0] op_multiplicand_plus;
  logic [31:0] op_multiplicand_minus;
  logic [31:0] op_divisor_plus;
  logic [31:0] op_divisor_minus;
  logic [31:0] op_base;
  logic [1:0]  op_width;
  logic [2:0]  op_tag;
  logic        result_valid;
  logic [31:0] result_value;
  logic [2:0]  result_tag;

  rast_fe_arith u_arith (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .raw_valid             (raw_valid),
    .raw_a                 (raw_a),
    .raw_b                 (raw_b),
    .raw_product_valid     (raw_product_valid),
    .raw_product           (raw_product),
    .op_valid              (op_valid),
    .op_ready              (op_ready),
    .op_factor_plus        (op_factor_plus),
    .op_factor_minus       (op_factor_minus),
    .op_multiplicand_plus  (op_multiplicand_plus),
    .op_multiplicand_minus (op_multiplicand_minus),
    .op_divisor_plus       (op_divisor_plus),
    .op_divisor_minus      (op_divisor_minus),
    .op_base               (op_base),
    .op_width              (op_width),
    .op_tag                (op_tag),
    .result_valid          (result_valid),
    .result_value          (result_value),
    .result_tag            (result_tag)
  );

  // WARP
  logic        clipper_idle;
  logic        warp_idle;
  logic        vertices_valid;
  logic [31:0] vertex_x [4];
  logic [31:0] vertex_y [4];

  rast_warp u_warp (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_taken      (record_taken),
    .y_top             (y_top),
    .y_bot             (y_bot),
    .x_tl              (x_tl),
    .x_tr              (x_tr),
    .x_bl              (x_bl),
    .x_br              (x_br),
    .coef_a            (coef_a),
    .coef_b            (coef_b),
    .coef_c            (coef_c),
    .coef_d            (coef_d),
    .coef_e            (coef_e),
    .coef_f            (coef_f),
    .raw_valid         (raw_valid),
    .raw_a             (raw_a),
    .raw_b             (raw_b),
    .raw_product_valid (raw_product_valid),
    .raw_product       (raw_product),
    .clipper_idle      (clipper_idle),
    .vertices_valid    (vertices_valid),
    .vertex_x          (vertex_x),
    .vertex_y          (vertex_y),
    .overflow_event    (overflow_event),
    .idle              (warp_idle)
  );

  // The vertices_valid cycle is the one in which neither the warp nor the clipper looks busy
  assign engine_idle = warp_idle && clipper_idle && !vertices_valid;

  // CLIPPER
  logic        clip_op_valid;
  logic [31:0] clip_factor_plus;
  logic [31:0] clip_factor_minus;
  logic [31:0] clip_multiplicand_plus;
  logic [31:0] clip_multiplicand_minus;
  logic [31:0] clip_divisor_plus;
  logic [31:0] clip_divisor_minus;
  logic [31:0] clip_base;
  logic [1:0]  clip_width;
  logic        split_start;
  logic [2:0]  split_tile;
  logic [2:0]  list_start;
  logic [3:0]  list_count;
  logic        split_done;
  logic [2:0]  list_read_index;
  logic [19:0] list_read_x;
  logic [22:0] list_read_y;
  logic        splitter_owns_result;

  rast_clipper u_clipper (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .vertices_valid        (vertices_valid),
    .vertex_x              (vertex_x),
    .vertex_y              (vertex_y),
    .idle                  (clipper_idle),
    .op_valid              (clip_op_valid),
    .op_ready              (op_ready),
    .op_factor_plus        (clip_factor_plus),
    .op_factor_minus       (clip_factor_minus),
    .op_multiplicand_plus  (clip_multiplicand_plus),
    .op_multiplicand_minus (clip_multiplicand_minus),
    .op_divisor_plus       (clip_divisor_plus),
    .op_divisor_minus      (clip_divisor_minus),
    .op_base               (clip_base),
    .op_width              (clip_width),
    .result_valid          (result_valid && !splitter_owns_result),
    .result_value          (result_value),
    .split_start           (split_start),
    .split_tile            (split_tile),
    .list_start            (list_start),
    .list_count            (list_count),
    .split_done            (split_done),
    .list_read_index       (list_read_index),
    .list_read_x           (list_read_x),
    .list_read_y           (list_read_y)
  );

  // SPLITTER
  logic         split_op_valid;
  logic [31:0]  split_factor_plus;
  logic [31:0]  split_factor_minus;
  logic [31:0]  split_multiplicand_plus;
  logic [31:0]  split_multiplicand_minus;
  logic [31:0]  split_divisor_plus;
  logic [31:0]  split_divisor_minus;
  logic [31:0]  split_base;
  logic [1:0]   split_width;
  logic [2:0]   split_tag;
  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic [2:0]   word_tile;

  rast_splitter u_splitter (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .split_start           (split_start),
    .split_tile            (split_tile),
    .list_start            (list_start),
    .list_count            (list_count),
    .split_done            (split_done),
    .list_read_index       (list_read_index),
    .list_read_x           (list_read_x),
    .list_read_y           (list_read_y),
    .op_valid              (split_op_valid),
    .op_ready              (op_ready),
    .op_factor_plus        (split_factor_plus),
    .op_factor_minus       (split_factor_minus),
    .op_multiplicand_plus  (split_multiplicand_plus),
    .op_multiplicand_minus (split_multiplicand_minus),
    .op_divisor_plus       (split_divisor_plus),
    .op_divisor_minus      (split_divisor_minus),
    .op_base               (split_base),
    .op_width              (split_width),
    .op_tag                (split_tag),
    .result_valid          (result_valid && splitter_owns_result),
    .result_value          (result_value[23:0]),
    .result_tag            (result_tag),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .word_data             (word_data),
    .word_tile             (word_tile)
  );

  // OPERATION SOURCE
  // The clipper and the splitter never have operations in flight at the same time
  assign op_valid = clip_op_valid || split_op_valid;
  assign op_factor_plus = split_op_valid ? split_factor_plus : clip_factor_plus;
  assign op_factor_minus = split_op_valid ? split_factor_minus : clip_factor_minus;
  assign op_multiplicand_plus = split_op_valid ? split_multiplicand_plus : clip_multiplicand_plus;
  assign op_multiplicand_minus = split_op_valid ? split_multiplicand_minus : clip_multiplicand_minus;
  assign op_divisor_plus = split_op_valid ? split_divisor_plus : clip_divisor_plus;
  assign op_divisor_minus = split_op_valid ? split_divisor_minus : clip_divisor_minus;
  assign op_base = split_op_valid ? split_base : clip_base;
  assign op_width = split_op_valid ? split_width : clip_width;
  assign op_tag = split_tag;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      splitter_owns_result <= 1'b0;
    end else if (op_valid && op_ready) begin
      splitter_owns_result <= split_op_valid;
    end
  end

  // COMMAND REGISTER
  rast_fe_command u_command (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_tile        (word_tile),
    .config_valid     (config_valid),
    .config_ready     (config_ready),
    .config_kind      (config_kind),
    .config_threshold (config_threshold),
    .config_offset    (config_offset),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_tile         (cmd_tile),
    .cmd_data         (cmd_data)
  );

endmodule
