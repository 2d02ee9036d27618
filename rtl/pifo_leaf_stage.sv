// Leaf level of the sorting tree, held in banked register-file macros.
module pifo_leaf_stage #(
  parameter int WAYS = pifo_pkg::WAYS,
  parameter int ADDRESS_BITS = 9,
  parameter int BANKS = 4,
  parameter int BANK_MACROS = 4,
  parameter int MACRO_DEPTH = 128,
  parameter int MACRO_WIDTH = 64,
  localparam int ENTRY_BITS = pifo_pkg::RANK_BITS + pifo_pkg::FLOW_BITS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    parent_read,
  input  logic [ADDRESS_BITS-1:0] parent_read_address,
  input  logic                    parent_valid,
  input  logic                    parent_insert,
  input  logic [ENTRY_BITS-1:0]   parent_entry,
  input  logic [ADDRESS_BITS-1:0] parent_address,
  input  logic                    parent_empty,
  input  logic                    parent_take_pending,

  output logic                    candidate_valid,
  output logic [ENTRY_BITS-1:0]   candidate_entry
);

  localparam int RANK_BITS = pifo_pkg::RANK_BITS;
  localparam int RANK_LSB = pifo_pkg::FLOW_BITS;
  localparam int FILL_BITS = pifo_pkg::LEAF_FILL_BITS;
  localparam int NODE_BITS = WAYS * ENTRY_BITS + FILL_BITS;
  localparam int WORD_BITS = BANK_MACROS * MACRO_WIDTH;
  localparam int MACRO_ADDRESS_BITS = $clog2(MACRO_DEPTH);
  localparam int BANK_BITS = $clog2(BANKS);

  if (NODE_BITS > WORD_BITS || ADDRESS_BITS != MACRO_ADDRESS_BITS + BANK_BITS) begin : g_no_fit
    $error("pifo_leaf_stage: a leaf of %0d bits at %0d address bits does not fit %0d banks of %0d macros of %0d x %0d",
           NODE_BITS, ADDRESS_BITS, BANKS, BANK_MACROS, MACRO_DEPTH, MACRO_WIDTH);
  end

  // Node sources, one-hot
  localparam int FROM_RESULT = 0;
  localparam int FROM_HELD = 1;
  localparam int FROM_MEMORY = 2;

  // OPERATION REGISTER
  logic                    op_valid;
  logic                    op_insert;
  logic [ENTRY_BITS-1:0]   op_entry;
  logic [ADDRESS_BITS-1:0] op_address;
  logic                    op_empty;
  logic [2:0]              op_source;
  logic [2:0]              next_source;

  // RESULT AND HELD NODES
  logic                            result_valid;
  logic [ADDRESS_BITS-1:0]         result_address;
  logic [WAYS-1:0]                 result_used;
  logic [WAYS-1:0][ENTRY_BITS-1:0] result_entry;

  logic [WAYS-1:0]                 held_used;
  logic [WAYS-1:0][ENTRY_BITS-1:0] held_entry;

  // SOURCE SELECT
  logic match_current;
  logic match_result;

  assign match_current = op_valid & (op_address == parent_read_address);
  assign match_result  = result_valid & (result_address == parent_read_address);

  always_comb begin
    next_source = '0;
    if (parent_take_pending || match_current) begin
      next_source[FROM_RESULT] = 1'b1;
    end else if (match_result) begin
      next_source[FROM_HELD] = 1'b1;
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
  logic [BANK_BITS-1:0]          read_bank;
  logic [BANK_BITS-1:0]          write_bank;
  logic [BANK_BITS-1:0]          op_bank;
  logic [MACRO_ADDRESS_BITS-1:0] read_address;
  logic [MACRO_ADDRESS_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]          write_word;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_word;

  assign read_bank     = parent_read_address[MACRO_ADDRESS_BITS +: BANK_BITS];
  assign read_address  = parent_read_address[MACRO_ADDRESS_BITS-1:0];
  assign write_bank    = result_address[MACRO_ADDRESS_BITS +: BANK_BITS];
  assign write_address = result_address[MACRO_ADDRESS_BITS-1:0];
  assign op_bank       = op_address[MACRO_ADDRESS_BITS +: BANK_BITS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_enable;
    logic write_enable;
    logic read_clk;
    logic write_clk;

    assign read_enable  = parent_read & (read_bank == BANK_BITS'(b));
    assign write_enable = result_valid & (write_bank == BANK_BITS'(b));

    // One gate a bank and port, each driving the clock pins of the bank's macros
    pifo_clock_gate #(
      .DRIVE (5)
    ) u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    pifo_clock_gate #(
      .DRIVE (5)
    ) u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    for (genvar i = 0; i < BANK_MACROS; i++) begin : g_ram
      pifo_sram #(
        .DEPTH (MACRO_DEPTH),
        .WIDTH (MACRO_WIDTH)
      ) u_ram (
        .read_clk      (read_clk),
        .write_clk     (write_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (bank_word[b][i*MACRO_WIDTH +: MACRO_WIDTH]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[i*MACRO_WIDTH +: MACRO_WIDTH]),
        .write_mask    ({MACRO_WIDTH{1'b1}})
      );
    end
  end

  // MEMORY WORD TO NODE
  logic [WORD_BITS-1:0]            read_word;
  logic [FILL_BITS-1:0]            memory_fill;
  logic [WAYS-1:0]                 memory_used;
  logic [WAYS-1:0][ENTRY_BITS-1:0] memory_entry;

  assign read_word   = bank_word[op_bank];
  assign memory_fill = read_word[WAYS*ENTRY_BITS +: FILL_BITS];

  always_comb begin
    for (int s = 0; s < WAYS; s++) begin
      memory_entry[s] = read_word[s*ENTRY_BITS +: ENTRY_BITS];
      memory_used[s] = memory_fill > FILL_BITS'(s);
    end
  end

  // NODE SELECT
  logic [WAYS-1:0]                 node_used;
  logic [WAYS-1:0][ENTRY_BITS-1:0] node_entry;

  always_comb begin
    node_used = (result_used & {WAYS{op_source[FROM_RESULT]}})
              | (held_used   & {WAYS{op_source[FROM_HELD]}})
              | (memory_used & {WAYS{op_source[FROM_MEMORY]}});
    node_entry = (result_entry & {WAYS*ENTRY_BITS{op_source[FROM_RESULT]}})
               | (held_entry   & {WAYS*ENTRY_BITS{op_source[FROM_HELD]}})
               | (memory_entry & {WAYS*ENTRY_BITS{op_source[FROM_MEMORY]}});
    // A leaf whose parent way held one entry is empty, whatever the macro returns.
    if (op_empty) begin
      node_used = '0;
    end
  end

  assign candidate_valid = op_valid & node_used[0];
  assign candidate_entry = node_entry[0];

  // NODE UPDATE
  logic [WAYS-1:0]                 ahead;
  logic [WAYS-1:0]                 opening;
  logic [WAYS-1:0][ENTRY_BITS-1:0] previous;
  logic [WAYS-1:0]                 next_used;
  logic [WAYS-1:0][ENTRY_BITS-1:0] next_entry;

  always_comb begin
    for (int s = 0; s < WAYS; s++) begin
      ahead[s] = node_used[s]
               & ~pifo_pkg::rank_before(op_entry[RANK_LSB +: RANK_BITS], node_entry[s][RANK_LSB +: RANK_BITS]);
    end
  end

  assign opening  = {ahead[WAYS-2:0], 1'b1};
  assign previous = {node_entry[WAYS-2:0], op_entry};

  always_comb begin
    if (op_insert) begin
      next_used = node_used | {node_used[WAYS-2:0], 1'b1};
      for (int s = 0; s < WAYS; s++) begin
        if (ahead[s]) begin
          next_entry[s] = node_entry[s];
        end else if (opening[s]) begin
          next_entry[s] = op_entry;
        end else begin
          next_entry[s] = previous[s];
        end
      end
    end else begin
      next_used = {1'b0, node_used[WAYS-1:1]};
      next_entry = {node_entry[WAYS-1], node_entry[WAYS-1:1]};
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_address <= op_address;
    result_used    <= next_used;
    result_entry   <= next_entry;
    held_used      <= result_used;
    held_entry     <= result_entry;
  end

  // NODE TO MEMORY WORD
  logic [FILL_BITS-1:0] result_fill;

  always_comb begin
    result_fill = '0;
    for (int s = 0; s < WAYS; s++) begin
      result_fill += FILL_BITS'(result_used[s]);
    end
    write_word = '0;
    write_word[WAYS*ENTRY_BITS-1:0] = result_entry;
    write_word[WAYS*ENTRY_BITS +: FILL_BITS] = result_fill;
  end

  // Unused macro bits above the node
  if (WORD_BITS > NODE_BITS) begin : g_spare
    logic spare_unused;
    assign spare_unused = ^read_word[WORD_BITS-1:NODE_BITS];
  end

endmodule
