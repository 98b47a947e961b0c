// Sequential divider, one quotient bit a cycle, giving base plus or minus the quotient rounded half to even.
module rast_divider #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [63:0]          in_dividend,   // magnitude
  input  logic [31:0]          in_divisor,    // magnitude, never zero
  input  logic                 in_negative,
  input  logic [1:0]           in_width,      // quotient bits: 0 19, 1 23, 2 32
  input  logic [31:0]          in_base,       // the result is known to fit 32 bits
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  typedef enum logic [1:0] {
    IDLE,
    ITERATE,
    ROUND,
    FINISH
  } state_t;

  state_t               state;
  logic [31:0]          remainder;
  logic [31:0]          shifter;     // dividend bits still to enter at the top, quotient bits at the bottom
  logic [31:0]          divisor;
  logic                 negative;
  logic [31:0]          base;
  logic [5:0]           count;
  logic                 round_up;
  logic [TAG_WIDTH-1:0] tag;

  // ALIGNMENT
  // The quotient is known to fit the selected width, so the dividend above it is smaller than the divisor.
  logic [31:0] start_remainder;
  logic [31:0] start_shifter;
  logic [5:0]  start_count;

  always_comb begin
    case (in_width)
      2'd0: begin
        start_remainder = in_dividend[50:19];
        start_shifter = {in_dividend[18:0], 13'd0};
        start_count = 6'd19;
      end
      2'd1: begin
        start_remainder = in_dividend[54:23];
        start_shifter = {in_dividend[22:0], 9'd0};
        start_count = 6'd23;
      end
      default: begin
        start_remainder = in_dividend[63:32];
        start_shifter = in_dividend[31:0];
        start_count = 6'd32;
      end
    endcase
  end

  // RESTORING STEP
  logic [32:0] trial;
  logic [32:0] difference;
  logic        fits;

  assign trial = {remainder, shifter[31] && (state == ITERATE)};
  assign difference = trial - {1'b0, divisor};
  assign fits = !difference[32];

  // ROUNDING
  // One more step with a zero shifted in compares twice the remainder with the divisor. A tie goes to the even
  // quotient.
  logic above_half;
  logic exactly_half;

  assign above_half = fits && (difference != '0);
  assign exactly_half = (difference == '0);

  // RESULT
  logic [31:0] quotient;
  logic [31:0] addend;
  logic        carry_in;

  assign quotient = shifter;
  assign addend = negative ? ~quotient : quotient;
  assign carry_in = negative ^ round_up;

  assign in_ready = (state == IDLE) || (state == FINISH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      out_valid <= 1'b0;
    end else begin
      out_valid <= (state == FINISH);
      case (state)
        IDLE: begin
          if (in_valid) begin
            state <= ITERATE;
          end
        end
        ITERATE: begin
          if (count == 6'd1) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= FINISH;
        end
        default: begin
          if (in_valid) begin
            state <= ITERATE;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      remainder <= start_remainder;
      shifter <= start_shifter;
      count <= start_count;
      divisor <= in_divisor;
      negative <= in_negative;
      base <= in_base;
      tag <= in_tag;
    end else if (state == ITERATE) begin
      remainder <= fits ? difference[31:0] : trial[31:0];
      shifter <= {shifter[30:0], fits};
      count <= count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROUND) begin
      round_up <= above_half || (exactly_half && shifter[0]);
    end
  end

  // One adder with the carry entering below bit 0, rather than a second adder for the carry
  logic [32:0] carried;

  assign carried = {base, 1'b1} + {addend, carry_in};

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      out_result <= 32'(carried >> 1);
      out_tag <= tag;
    end
  end

endmodule
