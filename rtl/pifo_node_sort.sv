// Moves a node's side entry into its place among the ordered slots.
module pifo_node_sort #(
  parameter int WAYS = pifo_pkg::WAYS,
  localparam int SLOT_BITS = pifo_pkg::WAY_BITS + pifo_pkg::RANK_BITS + pifo_pkg::FLOW_BITS
) (
  input  logic [WAYS-1:0]                in_used,
  input  logic [WAYS-1:0][SLOT_BITS-1:0] in_slot,
  input  logic                           side_valid,
  input  logic [SLOT_BITS-1:0]           side_slot,
  output logic [WAYS-1:0]                out_used,
  output logic [WAYS-1:0][SLOT_BITS-1:0] out_slot
);

  localparam int RANK_LSB = pifo_pkg::FLOW_BITS;
  localparam int RANK_BITS = pifo_pkg::RANK_BITS;

  logic [WAYS-1:0]                ahead;     // slot stays in front of the side entry
  logic [WAYS-1:0]                opening;   // first slot the side entry may take
  logic [WAYS-1:0][SLOT_BITS-1:0] previous;

  // ORDER AGAINST THE SIDE ENTRY
  always_comb begin
    for (int s = 0; s < WAYS; s++) begin
      ahead[s] = in_used[s]
               & ~pifo_pkg::rank_before(side_slot[RANK_LSB +: RANK_BITS], in_slot[s][RANK_LSB +: RANK_BITS]);
    end
  end

  assign opening  = {ahead[WAYS-2:0], 1'b1};
  assign previous = {in_slot[WAYS-2:0], side_slot};

  // SHIFT BEHIND THE SIDE ENTRY
  always_comb begin
    for (int s = 0; s < WAYS; s++) begin
      if (!side_valid || ahead[s]) begin
        out_slot[s] = in_slot[s];
      end else if (opening[s]) begin
        out_slot[s] = side_slot;
      end else begin
        out_slot[s] = previous[s];
      end
    end
  end

  assign out_used = in_used | ({in_used[WAYS-2:0], 1'b1} & {WAYS{side_valid}});

endmodule
