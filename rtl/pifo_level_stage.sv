// Inner tree level held in register-file macros, with node forwarding and write-back.
module pifo_level_stage #(
  parameter int WAYS = pifo_pkg::WAYS,
  parameter int COUNT_BITS = pifo_pkg::LEVEL1_COUNT_BITS,
  parameter int ADDRESS_BITS = 3,
  parameter int CHILD_ADDRESS_BITS = 6,
  parameter int MACROS = 7,
  parameter int MACRO_DEPTH = 32,
  parameter int MACRO_WIDTH = 46,
  localparam int WAY_BITS = pifo_pkg::WAY_BITS,
  localparam int ENTRY_BITS = pifo_pkg::RANK_BITS + pifo_pkg::FLOW_BITS,
  localparam int SLOT_BITS = WAY_BITS + ENTRY_BITS
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          parent_read,
  input  logic [ADDRESS_BITS-1:0]       parent_read_address,
  input  logic                          parent_valid,
  input  logic                          parent_insert,
  input  logic [ENTRY_BITS-1:0]         parent_entry,
  input  logic [ADDRESS_BITS-1:0]       parent_address,
  input  logic                          parent_empty,
  input  logic                          parent_take_pending,

  output logic                          candidate_valid,
  output logic [ENTRY_BITS-1:0]         candidate_entry,
  output logic                          pending,
  output logic [ENTRY_BITS-1:0]         insert_entry,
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

  localparam int WORD_SLOT_BITS = SLOT_BITS + COUNT_BITS;
  localparam int NODE_BITS = WAYS * WORD_SLOT_BITS;
  localparam int WORD_BITS = MACROS * MACRO_WIDTH;
  localparam int MACRO_ADDRESS_BITS = $clog2(MACRO_DEPTH);

  if (NODE_BITS > WORD_BITS || ADDRESS_BITS > MACRO_ADDRESS_BITS) begin : g_no_fit
    $error("pifo_level_stage: a node of %0d bits does not fit %0d macros of %0d x %0d",
           NODE_BITS, MACROS, MACRO_DEPTH, MACRO_WIDTH);
  end

  // Node sources, one-hot
  localparam int FROM_RESULT = 0;
  localparam int FROM_REFILLED = 1;
  localparam int FROM_WRITTEN = 2;
  localparam int FROM_MEMORY = 3;

  // OPERATION REGISTER
  logic                    op_valid;
  logic                    op_insert;
  logic [ENTRY_BITS-1:0]   op_entry;
  logic [ADDRESS_BITS-1:0] op_address;
  logic                    op_empty;
  logic [3:0]              op_source;
  logic [3:0]              next_source;

  // RESULT, REFILLED AND WRITTEN NODES
  logic                            result_valid;
  logic [ADDRESS_BITS-1:0]         result_address;
  logic [WAYS-1:0]                 result_used;
  logic [WAYS-1:0][SLOT_BITS-1:0]  result_slot;
  logic [WAYS-1:0][COUNT_BITS-1:0] result_count;
  logic                            result_side_valid;
  logic [SLOT_BITS-1:0]            result_side_slot;
  logic                            result_hole_valid;
  logic [WAY_BITS-1:0]             result_hole_way;

  logic                            refilled_valid;
  logic [ADDRESS_BITS-1:0]         refilled_address;
  logic [WAYS-1:0]                 refilled_used;
  logic [WAYS-1:0][SLOT_BITS-1:0]  refilled_slot;
  logic [WAYS-1:0][COUNT_BITS-1:0] refilled_count;
  logic                            refilled_side_valid;
  logic [SLOT_BITS-1:0]            refilled_side_slot;

  logic [WAYS-1:0]                 written_used;
  logic [WAYS-1:0][SLOT_BITS-1:0]  written_slot;
  logic [WAYS-1:0][COUNT_BITS-1:0] written_count;

  // SOURCE SELECT
  // The newest copy of the node wins. A node written at the edge that samples the read
  // address comes back unknown from the macro, so the written stage covers it.
  logic match_current;
  logic match_result;
  logic match_refilled;

  assign match_current  = op_valid & (op_address == parent_read_address);
  assign match_result   = result_valid & (result_address == parent_read_address);
  assign match_refilled = refilled_valid & (refilled_address == parent_read_address);

  always_comb begin
    next_source = '0;
    if (parent_take_pending || match_current) begin
      next_source[FROM_RESULT] = 1'b1;
    end else if (match_result) begin
      next_source[FROM_REFILLED] = 1'b1;
    end else if (match_refilled) begin
      next_source[FROM_WRITTEN] = 1'b1;
    end else begin
      next_source[FROM_MEMORY] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= parent_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_insert  <= parent_insert;
    op_entry   <= parent_entry;
    op_address <= parent_address;
    op_empty   <= parent_empty & parent_insert;
    op_source  <= next_source;
  end

  // MACROS
  logic [WORD_BITS-1:0]          read_word;
  logic [WORD_BITS-1:0]          write_word;
  logic [MACRO_ADDRESS_BITS-1:0] read_address;
  logic [MACRO_ADDRESS_BITS-1:0] write_address;

  assign read_address  = MACRO_ADDRESS_BITS'(parent_read_address);
  assign write_address = MACRO_ADDRESS_BITS'(refilled_address);

  // No clock gates here. A busy port reads and writes a node of this level in
  // every cycle, so gates would save nothing and sit in the node update loop.
  for (genvar i = 0; i < MACROS; i++) begin : g_ram
    pifo_sram #(
      .DEPTH (MACRO_DEPTH),
      .WIDTH (MACRO_WIDTH)
    ) u_ram (
      .read_clk      (clk),
      .write_clk     (clk),
      .read_enable   (parent_read),
      .read_address  (read_address),
      .read_data     (read_word[i*MACRO_WIDTH +: MACRO_WIDTH]),
      .write_enable  (refilled_valid),
      .write_address (write_address),
      .write_data    (write_word[i*MACRO_WIDTH +: MACRO_WIDTH]),
      .write_mask    ({MACRO_WIDTH{1'b1}})
    );
  end

  // MEMORY WORD TO NODE
  // The word holds the entries in rank order with their ways, and beside them the
  // subtree counts in way order, so the way search needs no lookup after the read.
  logic [WAYS-1:0]                 memory_used;
  logic [WAYS-1:0][SLOT_BITS-1:0]  memory_slot;
  logic [WAYS-1:0][COUNT_BITS-1:0] memory_count;
  logic [WAY_BITS:0]               memory_entries;

  always_comb begin
    memory_entries = '0;
    for (int s = 0; s < WAYS; s++) begin
      memory_count[s] = read_word[s*WORD_SLOT_BITS +: COUNT_BITS];
      memory_slot[s] = read_word[s*WORD_SLOT_BITS + COUNT_BITS +: SLOT_BITS];
      memory_entries += (WAY_BITS+1)'(memory_count[s] != '0);
    end
    for (int s = 0; s < WAYS; s++) begin
      memory_used[s] = memory_entries > (WAY_BITS+1)'(s);
    end
  end

  // SIDE ENTRY SORTS
  logic [WAYS-1:0]                result_sorted_used;
  logic [WAYS-1:0][SLOT_BITS-1:0] result_sorted_slot;
  logic [WAYS-1:0]                refilled_sorted_used;
  logic [WAYS-1:0][SLOT_BITS-1:0] refilled_sorted_slot;

  pifo_node_sort #(
    .WAYS (WAYS)
  ) u_result_sort (
    .in_used    (result_used),
    .in_slot    (result_slot),
    .side_valid (result_side_valid),
    .side_slot  (result_side_slot),
    .out_used   (result_sorted_used),
    .out_slot   (result_sorted_slot)
  );

  pifo_node_sort #(
    .WAYS (WAYS)
  ) u_refilled_sort (
    .in_used    (refilled_used),
    .in_slot    (refilled_slot),
    .side_valid (refilled_side_valid),
    .side_slot  (refilled_side_slot),
    .out_used   (refilled_sorted_used),
    .out_slot   (refilled_sorted_slot)
  );

  // NODE SELECT
  logic [WAYS-1:0]                 node_used;
  logic [WAYS-1:0][SLOT_BITS-1:0]  node_slot;
  logic [WAYS-1:0][COUNT_BITS-1:0] node_count;
  logic                            node_hole_valid;

  always_comb begin
    node_used = (result_sorted_used   & {WAYS{op_source[FROM_RESULT]}})
              | (refilled_sorted_used & {WAYS{op_source[FROM_REFILLED]}})
              | (written_used         & {WAYS{op_source[FROM_WRITTEN]}})
              | (memory_used          & {WAYS{op_source[FROM_MEMORY]}});
    node_slot = (result_sorted_slot   & {WAYS*SLOT_BITS{op_source[FROM_RESULT]}})
              | (refilled_sorted_slot & {WAYS*SLOT_BITS{op_source[FROM_REFILLED]}})
              | (written_slot         & {WAYS*SLOT_BITS{op_source[FROM_WRITTEN]}})
              | (memory_slot          & {WAYS*SLOT_BITS{op_source[FROM_MEMORY]}});
    node_count = (result_count   & {WAYS*COUNT_BITS{op_source[FROM_RESULT]}})
               | (refilled_count & {WAYS*COUNT_BITS{op_source[FROM_REFILLED]}})
               | (written_count  & {WAYS*COUNT_BITS{op_source[FROM_WRITTEN]}})
               | (memory_count   & {WAYS*COUNT_BITS{op_source[FROM_MEMORY]}});
    // A child whose parent way held one entry is empty, whatever the macro returns.
    if (op_empty) begin
      node_used = '0;
      node_count = '0;
    end
  end

  assign node_hole_valid = op_source[FROM_RESULT] & result_hole_valid & ~op_empty;

  assign candidate_valid = op_valid & node_used[0];
  assign candidate_entry = node_slot[0][ENTRY_BITS-1:0];
  assign pending         = op_valid & node_hole_valid;
  assign insert_entry    = op_entry;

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
    .node_count         (node_count),
    .node_hole_valid    (node_hole_valid),
    .node_hole_way      (result_hole_way),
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

  assign child_read         = op_valid;
  assign child_read_address = CHILD_ADDRESS_BITS'(op_address) * CHILD_ADDRESS_BITS'(WAYS)
                            + CHILD_ADDRESS_BITS'(child_read_way);
  assign child_address      = CHILD_ADDRESS_BITS'(op_address) * CHILD_ADDRESS_BITS'(WAYS)
                            + CHILD_ADDRESS_BITS'(child_way);

  // PIPELINE REGISTERS
  // The refill for the result node's hole arrives one cycle after the update and
  // lands in the refilled stage's side slot, to be sorted on the way to the macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid   <= 1'b0;
      refilled_valid <= 1'b0;
    end else begin
      result_valid   <= op_valid;
      refilled_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_address      <= op_address;
    result_used         <= next_used;
    result_slot         <= next_slot;
    result_count        <= next_count;
    result_side_valid   <= next_side_valid;
    result_side_slot    <= next_side_slot;
    result_hole_valid   <= next_hole_valid;
    result_hole_way     <= next_hole_way;

    refilled_address    <= result_address;
    refilled_used       <= result_sorted_used;
    refilled_slot       <= result_sorted_slot;
    refilled_count      <= result_count;
    refilled_side_valid <= result_hole_valid;
    refilled_side_slot  <= {result_hole_way, refill_entry};

    written_used        <= refilled_sorted_used;
    written_slot        <= refilled_sorted_slot;
    written_count       <= refilled_count;
  end

  // NODE TO MEMORY WORD
  always_comb begin
    write_word = '0;
    for (int s = 0; s < WAYS; s++) begin
      write_word[s*WORD_SLOT_BITS +: COUNT_BITS] = refilled_count[s];
      write_word[s*WORD_SLOT_BITS + COUNT_BITS +: SLOT_BITS] = refilled_sorted_slot[s];
    end
  end

  // Unused macro bits above the node
  if (WORD_BITS > NODE_BITS) begin : g_spare
    logic spare_unused;
    assign spare_unused = ^read_word[WORD_BITS-1:NODE_BITS];
  end

endmodule
