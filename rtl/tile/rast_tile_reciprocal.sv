// Reciprocal table: base and slope of the segment that holds a normalized mantissa.
module rast_tile_reciprocal (
  input  logic [5:0]  index,       // mantissa bits 15:10, below its leading one
  output logic [17:0] base,        // 1.17, reciprocal at the segment start less half the chord gap
  output logic [10:0] slope        // 2^-11 units, per unit of mantissa
);

  // TABLE
  // Segment i covers 1 + i/64 to 1 + (i+1)/64. The base is the chord moved
  // down by half its largest gap, so the error is about 2^-15 either way.
  function automatic logic [17:0] base_of(input int i);
    longint denominator;
    longint numerator;
    denominator = longint'(64 + i) * longint'(65 + i) * longint'(129 + 2 * i);
    numerator = (longint'(64) * longint'(65 + i) * longint'(129 + 2 * i) - 16) <<< 17;
    return 18'((2 * numerator + denominator) / (2 * denominator));
  endfunction

  function automatic logic [10:0] slope_of(input int i);
    longint denominator;
    denominator = longint'(64 + i) * longint'(65 + i);
    return 11'(((longint'(1) <<< 24) + denominator) / (2 * denominator));
  endfunction

  logic [17:0] base_table [64];
  logic [10:0] slope_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    assign base_table[i] = base_of(i);
    assign slope_table[i] = slope_of(i);
  end

  assign base = base_table[index];
  assign slope = slope_table[index];

endmodule
