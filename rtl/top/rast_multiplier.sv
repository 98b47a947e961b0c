// Pipelined signed 33 x 33 multiplier, radix-4 Booth with a carry-save tree, product modulo 2^64.
module rast_multiplier #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [32:0]          in_a,
  input  logic [32:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [63:0]          out_product,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Sign-extension constant of the 17 partial products: -2^33 times (1 + 4 + ... + 4^16)
  localparam logic [63:0] SIGN_CONSTANT = 64'h5555_5556_0000_0000;

  function automatic logic [63:0] csa_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // OPERAND REGISTERS
  logic                 valid_0;
  logic [TAG_WIDTH-1:0] tag_0;
  logic [32:0]          a_0;
  logic [32:0]          b_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_0 <= in_tag;
    a_0 <= in_a;
    b_0 <= in_b;
  end

  // BOOTH PARTIAL PRODUCTS
  logic [34:0] b_window;
  logic [63:0] rows_0 [18];
  logic [63:0] negate_bits;

  assign b_window = {b_0[32], b_0, 1'b0};

  always_comb begin
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        negative;
    logic [33:0] selected;
    logic [33:0] partial;
    negate_bits = '0;
    for (int i = 0; i < 17; i++) begin
      triplet = b_window[2*i +: 3];
      one = triplet[0] ^ triplet[1];
      two = (triplet == 3'b011) | (triplet == 3'b100);
      negative = triplet[2];
      selected = ({34{one}} & {a_0[32], a_0}) | ({34{two}} & {a_0, 1'b0});
      partial = selected ^ {34{negative}};
      rows_0[i] = 64'({~partial[33], partial[32:0]}) << (2 * i);
      negate_bits[2*i] = negative;
    end
    rows_0[17] = SIGN_CONSTANT | negate_bits;
  end

  // CARRY-SAVE LEVELS 1 TO 5
  logic [63:0] rows_1 [12];
  logic [63:0] rows_2 [8];
  logic [63:0] rows_3 [6];
  logic [63:0] rows_4 [4];
  logic [63:0] rows_5 [3];

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      rows_1[2*g] = csa_sum(rows_0[3*g], rows_0[3*g+1], rows_0[3*g+2]);
      rows_1[2*g+1] = csa_carry(rows_0[3*g], rows_0[3*g+1], rows_0[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      rows_2[2*g] = csa_sum(rows_1[3*g], rows_1[3*g+1], rows_1[3*g+2]);
      rows_2[2*g+1] = csa_carry(rows_1[3*g], rows_1[3*g+1], rows_1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      rows_3[2*g] = csa_sum(rows_2[3*g], rows_2[3*g+1], rows_2[3*g+2]);
      rows_3[2*g+1] = csa_carry(rows_2[3*g], rows_2[3*g+1], rows_2[3*g+2]);
    end
    rows_3[4] = rows_2[6];
    rows_3[5] = rows_2[7];
    for (int g = 0; g < 2; g++) begin
      rows_4[2*g] = csa_sum(rows_3[3*g], rows_3[3*g+1], rows_3[3*g+2]);
      rows_4[2*g+1] = csa_carry(rows_3[3*g], rows_3[3*g+1], rows_3[3*g+2]);
    end
    rows_5[0] = csa_sum(rows_4[0], rows_4[1], rows_4[2]);
    rows_5[1] = csa_carry(rows_4[0], rows_4[1], rows_4[2]);
    rows_5[2] = rows_4[3];
  end

  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [63:0]          rows_1_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= tag_0;
    for (int r = 0; r < 3; r++) begin
      rows_1_q[r] <= rows_5[r];
    end
  end

  // CARRY-SAVE LEVEL 6
  logic [63:0] sum_6;
  logic [63:0] carry_6;

  assign sum_6 = csa_sum(rows_1_q[0], rows_1_q[1], rows_1_q[2]);
  assign carry_6 = csa_carry(rows_1_q[0], rows_1_q[1], rows_1_q[2]);

  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [63:0]          sum_2;
  logic [63:0]          carry_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    sum_2 <= sum_6;
    carry_2 <= carry_6;
  end

  // FINAL ADDITION
  // The product register holds its value until the next valid product, so a consumer may take it late.
  logic product_clk;

  rast_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    out_product <= sum_2 + carry_2;
    out_tag <= tag_2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

endmodule
