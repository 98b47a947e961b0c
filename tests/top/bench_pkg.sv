// Shared state between the testbench and its stand-ins for the front end and the tiles.
package bench_pkg;

  typedef struct packed {
    logic [1:0]   kind;
    logic [2:0]   tile;
    logic [127:0] data;
  } command_t;

  // core cycle count, advanced on the falling edge so that rising-edge code reads a stable value
  longint unsigned cycle;

  // front end stand-in
  command_t        command_queue[$];
  longint unsigned accept_cycles[$];
  int unsigned     front_end_gap;
  bit              packet_error_flag;
  bit              warp_overflow_flag;

  // tile stand-ins
  int unsigned     tile_admit_stall;    // percent of cycles in which admission stalls
  int unsigned     tile_row_jitter;     // extra cycles, at random, before a fragment leaves
  int unsigned     tile_errors;
  longint unsigned word_input_cycles[8][$];
  longint unsigned fragment_cycles[8][$];
  int unsigned     end_markers[8];

endpackage
