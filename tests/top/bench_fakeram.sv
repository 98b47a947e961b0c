// Bench model of the platform SRAM: replacing writes, one-cycle reads, junk on the output otherwise.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  initial begin
    for (int a = 0; a < 256; a++) begin
      mem[a] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // The output changes to junk after every write and idle cycle, so a design that reads it
  // at any other time than the cycle after a read fails the bench.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
