// Command codes on the bus from the binner to the eight feeders.
package rast_bin_pkg;

  typedef enum logic [2:0] {
    BIN_NONE        = 3'd0,
    BIN_APPEND      = 3'd1,  // write the bus word at the address
    BIN_FETCH_FIRST = 3'd2,  // first read of an insertion, clears the placed flag
    BIN_FETCH       = 3'd3,  // read a word that may have to move
    BIN_MOVE        = 3'd4,  // write the fetched word one address higher, or the bus word into the gap
    BIN_PLACE       = 3'd5   // write the bus word at address 0 unless it is already placed
  } bin_op_e;

endpackage
