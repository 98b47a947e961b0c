// Data path registers of the top's multiplier, cut from a netlist, against the RTL.
`timescale 1ns / 1ps

module tb_multiplier;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [32:0] in_a;
  logic [32:0] in_b;
  logic        out_valid;
  logic [63:0] out_product;
  logic        out_tag;

  rast_multiplier #(
    .TAG_WIDTH (1)
  ) u_rtl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_a        (in_a),
    .in_b        (in_b),
    .in_tag      (1'b0),
    .out_valid   (out_valid),
    .out_product (out_product),
    .out_tag     (out_tag)
  );

  logic [32:0]  a_0_n;
  logic [32:0]  b_0_n;
  logic [191:0] rows_1_q_n;
  logic [63:0]  sum_2_n;
  logic [63:0]  carry_2_n;

  rast_multiplier_cut u_netlist (
    .clk        (clk),
    .operand_a  (in_a),
    .operand_b  (in_b),
    .a_0_n      (a_0_n),
    .b_0_n      (b_0_n),
    .rows_1_q_n (rows_1_q_n),
    .sum_2_n    (sum_2_n),
    .carry_2_n  (carry_2_n)
  );

  // OPERANDS
  localparam logic [32:0] ENDS [8] = '{
    33'h0_0000_0000, 33'h0_0000_0001, 33'h1_FFFF_FFFF, 33'h0_FFFF_FFFF,
    33'h1_0000_0000, 33'h1_0000_0001, 33'h0_8000_0000, 33'h1_7FFF_FFFF
  };

  function automatic logic [32:0] operand();
    logic [32:0] value;
    value = {$urandom, $urandom};
    case ($urandom % 5)
      0: return value;
      1: return {value[31], value[31:0]};   // raw product operand
      2: return {1'b0, value[31:0]};        // magnitude
      3: return 33'(signed'(value[7:0]));
      default: return ENDS[value[2:0]];
    endcase
  endfunction

  // COMPARISON
  int unsigned cycles;
  int unsigned compared;
  int unsigned mismatches;

  task automatic compare(input string name, input int width, input logic [63:0] netlist, input logic [63:0] rtl);
    for (int index = 0; index < width && netlist !== rtl; index++) begin
      if (netlist[index] !== rtl[index]) begin
        mismatches++;
        if (mismatches <= 20) begin
          $display("ERROR cycle %0d: %s bit %0d is %b in the netlist and %b in the RTL", cycles, name, index, netlist[index], rtl[index]);
        end
      end
    end
    compared += width;
  endtask

  always #0.5 clk = ~clk;

  initial begin
    int unsigned seed;
    int unsigned limit;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    void'($urandom(seed));
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_a = '0;
    in_b = '0;
    cycles = 0;
    compared = 0;
    mismatches = 0;

    while (cycles < limit) begin
      @(negedge clk);
      rst_n = cycles >= 2;
      in_valid = $urandom % 4 != 0;
      in_a = operand();
      in_b = operand();
      @(posedge clk);
      #0.1;
      cycles++;
      // The netlist's registers start at random values, and three edges fill the three stages.
      if (cycles > 3) begin
        compare("a_0", 33, 64'(~a_0_n), 64'(u_rtl.a_0));
        compare("b_0", 33, 64'(~b_0_n), 64'(u_rtl.b_0));
        // Synthesis flattens the row array with row 0 in the top bits.
        compare("rows_1_q[0]", 64, 64'(~rows_1_q_n[191:128]), 64'(u_rtl.rows_1_q[0]));
        compare("rows_1_q[1]", 64, 64'(~rows_1_q_n[127:64]), 64'(u_rtl.rows_1_q[1]));
        compare("rows_1_q[2]", 64, 64'(~rows_1_q_n[63:0]), 64'(u_rtl.rows_1_q[2]));
        compare("sum_2", 64, 64'(~sum_2_n), 64'(u_rtl.sum_2));
        compare("carry_2", 64, 64'(~carry_2_n), 64'(u_rtl.carry_2));
      end
    end

    if (mismatches == 0) begin
      $display("PASS multiplier: %0d cycles, %0d register bits compared", cycles, compared);
    end else begin
      $display("FAIL multiplier: %0d of %0d register bits differ over %0d cycles", mismatches, compared, cycles);
    end
    $finish;
  end

endmodule
