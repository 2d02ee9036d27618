// Operation arbiter: one insert or extract a cycle into the root, with the tree's occupancy.
module pifo_arbiter (
  input  logic                                clk,
  input  logic                                rst,

  // INSERT REQUEST FROM THE RANK UNIT
  input  logic                                insert_valid,
  input  logic [pifo_pkg::RANK_BITS-1:0]      insert_rank,
  input  logic [pifo_pkg::FLOW_BITS-1:0]      insert_flow,
  output logic                                insert_grant,

  // EXTRACT REQUEST FROM THE DEQUEUE PORT
  input  logic                                extract_valid,
  output logic                                extract_grant,

  // GRANT REGISTER TO THE TREE
  output logic                                op_valid,
  output logic                                op_insert,
  output logic [pifo_pkg::RANK_BITS-1:0]      op_rank,
  output logic [pifo_pkg::FLOW_BITS-1:0]      op_flow,

  // OCCUPANCY
  output logic [pifo_pkg::OCCUPANCY_BITS-1:0] occupancy,
  output logic                                tree_empty
);

  import pifo_pkg::*;

  logic                      insert_went_last;
  logic                      tree_full;
  logic                      insert_allowed;
  logic [OCCUPANCY_BITS-1:0] occupancy_next;

  // GRANT
  // An extract always has an entry behind it, because the dequeue port only
  // accepts a request against an entry it has not claimed yet.
  assign insert_allowed = insert_valid & ~tree_full;
  assign insert_grant = insert_allowed & (~extract_valid | ~insert_went_last);
  assign extract_grant = extract_valid & (~insert_allowed | insert_went_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_went_last <= 1'b0;
    end else if (insert_grant | extract_grant) begin
      insert_went_last <= insert_grant;
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_insert <= 1'b0;
    end else begin
      op_valid <= insert_grant | extract_grant;
      op_insert <= insert_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_rank <= '0;
      op_flow <= '0;
    end else if (insert_grant) begin
      op_rank <= insert_rank;
      op_flow <= insert_flow;
    end
  end

  // OCCUPANCY
  always_comb begin
    occupancy_next = occupancy;
    if (insert_grant) begin
      occupancy_next = occupancy + 1'b1;
    end else if (extract_grant) begin
      occupancy_next = occupancy - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      tree_empty <= 1'b1;
      tree_full <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      tree_empty <= occupancy_next == '0;
      tree_full <= occupancy_next >= OCCUPANCY_BITS'(CAPACITY);
    end
  end

endmodule
