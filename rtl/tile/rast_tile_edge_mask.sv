// Thermometer mask: bit k is set when k is at least the bound.
module rast_tile_edge_mask (
  input  logic [6:0]  bound,   // 0 to 65
  output logic [64:0] mask
);

  // Split into eight-bit groups so each mask bit is one AND-OR of two decodes.
  logic [8:0] group_above;
  logic [8:0] group_equal;
  logic [7:0] offset_reached;

  for (genvar g = 0; g < 9; g++) begin : g_group
    assign group_above[g] = 4'(g) > bound[6:3];
    assign group_equal[g] = 4'(g) == bound[6:3];
  end

  for (genvar o = 0; o < 8; o++) begin : g_offset
    assign offset_reached[o] = 3'(o) >= bound[2:0];
  end

  for (genvar k = 0; k < 65; k++) begin : g_bit
    assign mask[k] = group_above[k / 8] || (group_equal[k / 8] && offset_reached[k % 8]);
  end

endmodule
