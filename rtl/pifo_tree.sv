// Four-level pipelined sorting tree that takes one insert or extract every cycle.
module pifo_tree (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           op_valid,
  input  logic                           op_insert,
  input  logic [pifo_pkg::RANK_BITS-1:0] op_rank,
  input  logic [pifo_pkg::FLOW_BITS-1:0] op_flow,
  output logic [pifo_pkg::RANK_BITS-1:0] extract_rank,
  output logic [pifo_pkg::FLOW_BITS-1:0] extract_flow
);

  localparam int WAYS = pifo_pkg::WAYS;
  localparam int LEVELS = pifo_pkg::LEVELS;
  localparam int FLOW_BITS = pifo_pkg::FLOW_BITS;
  localparam int ENTRY_BITS = pifo_pkg::RANK_BITS + pifo_pkg::FLOW_BITS;
  localparam int LEVEL1_ADDRESS_BITS = 3;
  localparam int LEVEL2_ADDRESS_BITS = 6;
  localparam int LEVEL3_ADDRESS_BITS = 9;

  // REFILL SELECT
  logic [LEVELS-1:0]                 candidate_valid;
  logic [LEVELS-1:0][ENTRY_BITS-1:0] candidate_entry;
  logic [LEVELS-2:0]                 pending;
  logic [LEVELS-2:0][ENTRY_BITS-1:0] insert_entry;
  logic [LEVELS-2:0]                 own_taken;
  logic [LEVELS-2:0][ENTRY_BITS-1:0] refill_entry;
  logic [LEVELS-2:0]                 insert_keeps;
  logic [ENTRY_BITS-1:0]             result_entry;

  pifo_refill_select #(
    .LEVELS (LEVELS)
  ) u_select (
    .candidate_valid (candidate_valid),
    .candidate_entry (candidate_entry),
    .pending         (pending),
    .insert_entry    (insert_entry),
    .own_taken       (own_taken),
    .refill_entry    (refill_entry),
    .insert_keeps    (insert_keeps),
    .result_entry    (result_entry)
  );

  assign extract_rank = result_entry[FLOW_BITS +: pifo_pkg::RANK_BITS];
  assign extract_flow = result_entry[FLOW_BITS-1:0];

  // ROOT
  logic                           level1_read;
  logic [LEVEL1_ADDRESS_BITS-1:0] level1_read_address;
  logic                           level1_valid;
  logic                           level1_insert;
  logic [ENTRY_BITS-1:0]          level1_entry;
  logic [LEVEL1_ADDRESS_BITS-1:0] level1_address;
  logic                           level1_empty;
  logic                           level1_take_pending;

  assign insert_entry[0] = {op_rank, op_flow};

  pifo_root_stage #(
    .WAYS               (WAYS),
    .COUNT_BITS         (pifo_pkg::ROOT_COUNT_BITS),
    .CHILD_ADDRESS_BITS (LEVEL1_ADDRESS_BITS)
  ) u_root (
    .clk                (clk),
    .rst                (rst),
    .op_valid           (op_valid),
    .op_insert          (op_insert),
    .op_entry           ({op_rank, op_flow}),
    .candidate_valid    (candidate_valid[0]),
    .candidate_entry    (candidate_entry[0]),
    .pending            (pending[0]),
    .own_taken          (own_taken[0]),
    .refill_entry       (refill_entry[0]),
    .insert_keeps       (insert_keeps[0]),
    .child_read         (level1_read),
    .child_read_address (level1_read_address),
    .child_valid        (level1_valid),
    .child_insert       (level1_insert),
    .child_entry        (level1_entry),
    .child_address      (level1_address),
    .child_empty        (level1_empty),
    .child_take_pending (level1_take_pending)
  );

  // LEVEL 1
  logic                           level2_read;
  logic [LEVEL2_ADDRESS_BITS-1:0] level2_read_address;
  logic                           level2_valid;
  logic                           level2_insert;
  logic [ENTRY_BITS-1:0]          level2_entry;
  logic [LEVEL2_ADDRESS_BITS-1:0] level2_address;
  logic                           level2_empty;
  logic                           level2_take_pending;

  pifo_level_stage #(
    .WAYS               (WAYS),
    .COUNT_BITS         (pifo_pkg::LEVEL1_COUNT_BITS),
    .ADDRESS_BITS       (LEVEL1_ADDRESS_BITS),
    .CHILD_ADDRESS_BITS (LEVEL2_ADDRESS_BITS),
    .MACROS             (7),
    .MACRO_DEPTH        (32),
    .MACRO_WIDTH        (46)
  ) u_level1 (
    .clk                 (clk),
    .rst                 (rst),
    .parent_read         (level1_read),
    .parent_read_address (level1_read_address),
    .parent_valid        (level1_valid),
    .parent_insert       (level1_insert),
    .parent_entry        (level1_entry),
    .parent_address      (level1_address),
    .parent_empty        (level1_empty),
    .parent_take_pending (level1_take_pending),
    .candidate_valid     (candidate_valid[1]),
    .candidate_entry     (candidate_entry[1]),
    .pending             (pending[1]),
    .insert_entry        (insert_entry[1]),
    .own_taken           (own_taken[1]),
    .refill_entry        (refill_entry[1]),
    .insert_keeps        (insert_keeps[1]),
    .child_read          (level2_read),
    .child_read_address  (level2_read_address),
    .child_valid         (level2_valid),
    .child_insert        (level2_insert),
    .child_entry         (level2_entry),
    .child_address       (level2_address),
    .child_empty         (level2_empty),
    .child_take_pending  (level2_take_pending)
  );

  // LEVEL 2
  logic                           level3_read;
  logic [LEVEL3_ADDRESS_BITS-1:0] level3_read_address;
  logic                           level3_valid;
  logic                           level3_insert;
  logic [ENTRY_BITS-1:0]          level3_entry;
  logic [LEVEL3_ADDRESS_BITS-1:0] level3_address;
  logic                           level3_empty;
  logic                           level3_take_pending;

  pifo_level_stage #(
    .WAYS               (WAYS),
    .COUNT_BITS         (pifo_pkg::LEVEL2_COUNT_BITS),
    .ADDRESS_BITS       (LEVEL2_ADDRESS_BITS),
    .CHILD_ADDRESS_BITS (LEVEL3_ADDRESS_BITS),
    .MACROS             (5),
    .MACRO_DEPTH        (64),
    .MACRO_WIDTH        (64)
  ) u_level2 (
    .clk                 (clk),
    .rst                 (rst),
    .parent_read         (level2_read),
    .parent_read_address (level2_read_address),
    .parent_valid        (level2_valid),
    .parent_insert       (level2_insert),
    .parent_entry        (level2_entry),
    .parent_address      (level2_address),
    .parent_empty        (level2_empty),
    .parent_take_pending (level2_take_pending),
    .candidate_valid     (candidate_valid[2]),
    .candidate_entry     (candidate_entry[2]),
    .pending             (pending[2]),
    .insert_entry        (insert_entry[2]),
    .own_taken           (own_taken[2]),
    .refill_entry        (refill_entry[2]),
    .insert_keeps        (insert_keeps[2]),
    .child_read          (level3_read),
    .child_read_address  (level3_read_address),
    .child_valid         (level3_valid),
    .child_insert        (level3_insert),
    .child_entry         (level3_entry),
    .child_address       (level3_address),
    .child_empty         (level3_empty),
    .child_take_pending  (level3_take_pending)
  );

  // LEVEL 3
  pifo_leaf_stage #(
    .WAYS         (WAYS),
    .ADDRESS_BITS (LEVEL3_ADDRESS_BITS),
    .BANKS        (4),
    .BANK_MACROS  (4),
    .MACRO_DEPTH  (128),
    .MACRO_WIDTH  (64)
  ) u_level3 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .parent_read         (level3_read),
    .parent_read_address (level3_read_address),
    .parent_valid        (level3_valid),
    .parent_insert       (level3_insert),
    .parent_entry        (level3_entry),
    .parent_address      (level3_address),
    .parent_empty        (level3_empty),
    .parent_take_pending (level3_take_pending),
    .candidate_valid     (candidate_valid[3]),
    .candidate_entry     (candidate_entry[3])
  );

endmodule
