// Root node of the sorting tree, held in flops.
module pifo_root_stage #(
  parameter int WAYS = pifo_pkg::WAYS,
  parameter int COUNT_BITS = pifo_pkg::ROOT_COUNT_BITS,
  parameter int CHILD_ADDRESS_BITS = pifo_pkg::WAY_BITS,
  localparam int WAY_BITS = pifo_pkg::WAY_BITS,
  localparam int ENTRY_BITS = pifo_pkg::RANK_BITS + pifo_pkg::FLOW_BITS,
  localparam int SLOT_BITS = WAY_BITS + ENTRY_BITS
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          op_valid,
  input  logic                          op_insert,
  input  logic [ENTRY_BITS-1:0]         op_entry,

  output logic                          candidate_valid,
  output logic [ENTRY_BITS-1:0]         candidate_entry,
  output logic                          pending,
  input  logic                          own_taken,
  input  logic [ENTRY_BITS-1:0]         refill_entry,
  input  logic                          insert_keeps,

  output logic                          child_read,
  output logic [CHILD_ADDRESS_BITS-1:0] child_read_address,
  output logic                          child_valid,
  output logic                          child_insert,
  output logic [ENTRY_BITS-1:0]         child_entry,
  output logic [CHILD_ADDRESS_BITS-1:0] child_address,
  output logic                          child_empty,
  output logic                          child_take_pending
);

  // ROOT REGISTERS
  logic [WAYS-1:0]                 root_used;
  logic [WAYS-1:0][SLOT_BITS-1:0]  root_slot;
  logic [WAYS-1:0][COUNT_BITS-1:0] root_count;
  logic                            root_side_valid;
  logic [SLOT_BITS-1:0]            root_side_slot;
  logic                            root_hole_valid;
  logic [WAY_BITS-1:0]             root_hole_way;

  // SIDE ENTRY SORT
  logic [WAYS-1:0]                node_used;
  logic [WAYS-1:0][SLOT_BITS-1:0] node_slot;

  pifo_node_sort #(
    .WAYS (WAYS)
  ) u_sort (
    .in_used    (root_used),
    .in_slot    (root_slot),
    .side_valid (root_side_valid),
    .side_slot  (root_side_slot),
    .out_used   (node_used),
    .out_slot   (node_slot)
  );

  assign candidate_valid = node_used[0];
  assign candidate_entry = node_slot[0][ENTRY_BITS-1:0];
  assign pending         = root_hole_valid;

  // NODE UPDATE
  logic [WAYS-1:0]                 next_used;
  logic [WAYS-1:0][SLOT_BITS-1:0]  next_slot;
  logic [WAYS-1:0][COUNT_BITS-1:0] next_count;
  logic                            next_side_valid;
  logic [SLOT_BITS-1:0]            next_side_slot;
  logic                            next_hole_valid;
  logic [WAY_BITS-1:0]             next_hole_way;
  logic [WAY_BITS-1:0]             child_way;
  logic [WAY_BITS-1:0]             child_read_way;

  pifo_node_work #(
    .WAYS       (WAYS),
    .COUNT_BITS (COUNT_BITS)
  ) u_work (
    .op_valid           (op_valid),
    .op_insert          (op_insert),
    .op_entry           (op_entry),
    .node_used          (node_used),
    .node_slot          (node_slot),
    .node_count         (root_count),
    .node_hole_valid    (root_hole_valid),
    .node_hole_way      (root_hole_way),
    .own_taken          (own_taken),
    .refill_entry       (refill_entry),
    .insert_keeps       (insert_keeps),
    .next_used          (next_used),
    .next_slot          (next_slot),
    .next_count         (next_count),
    .next_side_valid    (next_side_valid),
    .next_side_slot     (next_side_slot),
    .next_hole_valid    (next_hole_valid),
    .next_hole_way      (next_hole_way),
    .child_valid        (child_valid),
    .child_insert       (child_insert),
    .child_entry        (child_entry),
    .child_way          (child_way),
    .child_read_way     (child_read_way),
    .child_empty        (child_empty),
    .child_take_pending (child_take_pending)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      root_used       <= '0;
      root_count      <= '0;
      root_side_valid <= 1'b0;
      root_hole_valid <= 1'b0;
    end else begin
      root_used       <= next_used;
      root_count      <= next_count;
      root_side_valid <= next_side_valid;
      root_hole_valid <= next_hole_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_slot      <= next_slot;
    root_side_slot <= next_side_slot;
    root_hole_way  <= next_hole_way;
  end

  // CHILD ADDRESS
  assign child_read         = op_valid;
  assign child_read_address = CHILD_ADDRESS_BITS'(child_read_way);
  assign child_address      = CHILD_ADDRESS_BITS'(child_way);

endmodule
