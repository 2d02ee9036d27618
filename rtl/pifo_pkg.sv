// Shared sizes and field layouts of the scheduler.
package pifo_pkg;

  // TREE SHAPE
  parameter int WAYS = 8;
  localparam int WAY_BITS = 3;
  localparam int LEVELS = 4;
  localparam int CAPACITY = WAYS * (1 + WAYS + WAYS * WAYS + WAYS * WAYS * WAYS);
  localparam int OCCUPANCY_BITS = 13;

  // ENTRY FIELDS
  localparam int RANK_BITS = 18;
  localparam int FLOW_BITS = 12;
  localparam int LEN_BITS = 14;
  localparam int WINV_BITS = 14;
  localparam int SHIFT_BITS = 4;
  localparam int INCREMENT_MAX = 65535;

  // SUBTREE COUNTS PER LEVEL
  localparam int ROOT_COUNT_BITS = 10;    // up to 1 + 8 + 64 + 512
  localparam int LEVEL1_COUNT_BITS = 7;   // up to 1 + 8 + 64
  localparam int LEVEL2_COUNT_BITS = 4;   // up to 1 + 8
  localparam int LEAF_FILL_BITS = 4;      // up to 8

  // FLOW TABLE
  localparam int FLOWS = 4096;
  localparam int TABLE_BANKS = 16;
  localparam int TABLE_WORDS = 128;
  localparam int WINV_RESET = 256;
  localparam int SHIFT_RESET = 8;

  // SERIAL RANK ORDER
  // Ranks wrap at 2^18 and are compared by the sign of their difference.
  function automatic logic rank_before(input logic [RANK_BITS-1:0] a, input logic [RANK_BITS-1:0] b);
    logic [RANK_BITS-1:0] difference;
    difference = a - b;
    return difference[RANK_BITS-1];
  endfunction

endpackage
