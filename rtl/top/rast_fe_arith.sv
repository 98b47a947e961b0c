// Shared arithmetic of the front end: raw products for the warp, and base + round_he(f m, d) for clipping and splitting.
module rast_fe_arith (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Raw products
  input  logic        raw_valid,
  input  logic [31:0] raw_a,
  input  logic [31:0] raw_b,
  output logic        raw_product_valid,
  output logic [63:0] raw_product,

  // Scaled quotients, operands given as differences
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [31:0] op_factor_plus,
  input  logic [31:0] op_factor_minus,
  input  logic [31:0] op_multiplicand_plus,
  input  logic [31:0] op_multiplicand_minus,
  input  logic [31:0] op_divisor_plus,
  input  logic [31:0] op_divisor_minus,
  input  logic [31:0] op_base,
  input  logic [1:0]  op_width,
  input  logic [2:0]  op_tag,
  output logic        result_valid,
  output logic [31:0] result_value,
  output logic [2:0]  result_tag
);

  function automatic logic [32:0] magnitude(input logic [32:0] value);
    return value[32] ? (~value + 33'd1) : value;
  endfunction

  // OPERAND REGISTERS
  logic        op_held;           // an operation between the operand register and the divider
  logic        op_loaded;
  logic [32:0] factor;
  logic [32:0] multiplicand;
  logic [32:0] divisor;
  logic [31:0] base;
  logic [1:0]  width;
  logic [2:0]  tag;

  assign op_ready = !op_held;

  always_ff @(posedge clk) begin
    if (op_valid && op_ready) begin
      factor <= {op_factor_plus[31], op_factor_plus} - {op_factor_minus[31], op_factor_minus};
      multiplicand <= {op_multiplicand_plus[31], op_multiplicand_plus} - {op_multiplicand_minus[31], op_multiplicand_minus};
      divisor <= {op_divisor_plus[31], op_divisor_plus} - {op_divisor_minus[31], op_divisor_minus};
      base <= op_base;
      width <= op_width;
      tag <= op_tag;
    end
  end

  // MAGNITUDES INTO THE MULTIPLIER
  // Every difference is below 2^32 in magnitude, so the magnitudes enter the signed multiplier as positive numbers.
  logic        side_negative;
  logic [31:0] side_divisor;
  logic [31:0] side_base;
  logic [1:0]  side_width;
  logic [2:0]  side_tag;
  logic [32:0] factor_magnitude;
  logic [32:0] multiplicand_magnitude;
  logic [31:0] divisor_magnitude;

  assign factor_magnitude = magnitude(factor);
  assign multiplicand_magnitude = magnitude(multiplicand);
  assign divisor_magnitude = 32'(magnitude(divisor));

  always_ff @(posedge clk) begin
    if (op_loaded) begin
      side_negative <= factor[32] ^ multiplicand[32] ^ divisor[32];
      side_divisor <= divisor_magnitude;
      side_base <= base;
      side_width <= width;
      side_tag <= tag;
    end
  end

  logic        multiplier_valid;
  logic [32:0] multiplier_a;
  logic [32:0] multiplier_b;
  logic        product_valid;
  logic [63:0] product;
  logic        product_tag;

  assign multiplier_valid = raw_valid || op_loaded;
  assign multiplier_a = op_loaded ? factor_magnitude : {raw_a[31], raw_a};
  assign multiplier_b = op_loaded ? multiplicand_magnitude : {raw_b[31], raw_b};

  rast_multiplier #(
    .TAG_WIDTH (1)
  ) u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (multiplier_valid),
    .in_a        (multiplier_a),
    .in_b        (multiplier_b),
    .in_tag      (op_loaded),
    .out_valid   (product_valid),
    .out_product (product),
    .out_tag     (product_tag)
  );

  assign raw_product_valid = product_valid && !product_tag;
  assign raw_product = product;

  // PRODUCT TO THE DIVIDER
  logic product_waiting;
  logic divider_ready;
  logic divider_valid;

  assign divider_valid = product_waiting || (product_valid && product_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_held <= 1'b0;
      op_loaded <= 1'b0;
      product_waiting <= 1'b0;
    end else begin
      op_loaded <= op_valid && op_ready;
      if (op_valid && op_ready) begin
        op_held <= 1'b1;
      end else if (divider_valid && divider_ready) begin
        op_held <= 1'b0;
      end
      product_waiting <= divider_valid && !divider_ready;
    end
  end

  rast_divider #(
    .TAG_WIDTH (3)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (divider_valid),
    .in_ready    (divider_ready),
    .in_dividend (product),
    .in_divisor  (side_divisor),
    .in_negative (side_negative),
    .in_width    (side_width),
    .in_base     (side_base),
    .in_tag      (side_tag),
    .out_valid   (result_valid),
    .out_result  (result_value),
    .out_tag     (result_tag)
  );

endmodule
