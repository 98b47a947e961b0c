// Pseudo-random scan data for every chain, with the chain outputs logged once per cycle.
`timescale 1ns / 1ps

module scan_source #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] state [CHAINS];
  int          cycles;
  int          log_file;
  string       log_name;

  // A log line holds the inputs of the coming edge and the outputs of the last one.
  initial begin
    if (!$value$plusargs("log=%s", log_name) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +log= and +cycles= must be given");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan shift: cannot write %s", log_name);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
    end
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      // scan_out is valid only in shift, so it is never read with scan_en low.
      if (scan_en !== 1'b1) begin
        $fatal(1, "scan shift: scan_out read with scan_en %b in cycle %0d", scan_en, cycle);
      end
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
    end
    $fclose(log_file);
    $display("scan shift: %0d cycles logged", cycles);
    $finish;
  end

endmodule
