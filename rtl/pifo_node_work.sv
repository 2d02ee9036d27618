// Applies one insert or extract to an ordered tree node and derives the operation for its child.
module pifo_node_work #(
  parameter int WAYS = pifo_pkg::WAYS,
  parameter int COUNT_BITS = pifo_pkg::LEVEL1_COUNT_BITS,
  localparam int WAY_BITS = pifo_pkg::WAY_BITS,
  localparam int ENTRY_BITS = pifo_pkg::RANK_BITS + pifo_pkg::FLOW_BITS,
  localparam int SLOT_BITS = WAY_BITS + ENTRY_BITS
) (
  input  logic                            op_valid,
  input  logic                            op_insert,
  input  logic [ENTRY_BITS-1:0]           op_entry,

  input  logic [WAYS-1:0]                 node_used,
  input  logic [WAYS-1:0][SLOT_BITS-1:0]  node_slot,
  input  logic [WAYS-1:0][COUNT_BITS-1:0] node_count,      // by way
  input  logic                            node_hole_valid,
  input  logic [WAY_BITS-1:0]             node_hole_way,

  input  logic                            own_taken,       // extract takes slot 0, not the refill
  input  logic [ENTRY_BITS-1:0]           refill_entry,
  input  logic                            insert_keeps,    // new entry is ahead of the refill

  output logic [WAYS-1:0]                 next_used,
  output logic [WAYS-1:0][SLOT_BITS-1:0]  next_slot,
  output logic [WAYS-1:0][COUNT_BITS-1:0] next_count,
  output logic                            next_side_valid,
  output logic [SLOT_BITS-1:0]            next_side_slot,
  output logic                            next_hole_valid,
  output logic [WAY_BITS-1:0]             next_hole_way,

  output logic                            child_valid,
  output logic                            child_insert,
  output logic [ENTRY_BITS-1:0]           child_entry,
  output logic [WAY_BITS-1:0]             child_way,
  output logic [WAY_BITS-1:0]             child_read_way,  // early guess of child_way
  output logic                            child_empty,
  output logic                            child_take_pending
);

  localparam int RANK_BITS = pifo_pkg::RANK_BITS;
  localparam int RANK_LSB = pifo_pkg::FLOW_BITS;

  logic insert;
  logic extract;

  assign insert  = op_valid & op_insert;
  assign extract = op_valid & ~op_insert;

  // WAY DECODE
  logic [WAYS-1:0][WAYS-1:0] slot_way;   // slot_way[s][w]: slot s belongs to way w
  logic [WAYS-1:0]           hole_hot;
  logic [WAY_BITS-1:0]       first_way;
  logic [WAYS-1:0]           first_hot;

  always_comb begin
    for (int s = 0; s < WAYS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        slot_way[s][w] = node_slot[s][ENTRY_BITS +: WAY_BITS] == WAY_BITS'(w);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      hole_hot[w] = node_hole_way == WAY_BITS'(w);
    end
  end

  // A node with no entry in slot 0 can only be extracted through its hole, so the
  // way is forced to 0 to keep the read address known.
  assign first_way = node_used[0] ? node_slot[0][ENTRY_BITS +: WAY_BITS] : '0;
  assign first_hot = slot_way[0] & {WAYS{node_used[0]}};

  // LEAST OCCUPIED WAY
  logic [WAYS-1:0][WAYS-1:0] fewer;      // fewer[a][b], a < b: way b holds fewer than way a
  logic [WAYS-1:0]           least;
  logic [COUNT_BITS-1:0]     least_count;
  logic [WAY_BITS-1:0]       least_way;
  logic                      least_empty;
  logic                      least_hole;

  always_comb begin
    fewer = '0;
    for (int a = 0; a < WAYS; a++) begin
      for (int b = a + 1; b < WAYS; b++) begin
        fewer[a][b] = node_count[b] < node_count[a];
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      least[w] = 1'b1;
      for (int v = 0; v < w; v++) begin
        least[w] &= fewer[v][w];
      end
      for (int v = w + 1; v < WAYS; v++) begin
        least[w] &= ~fewer[w][v];
      end
    end
  end

  always_comb begin
    least_count = '0;
    least_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      least_count |= node_count[w] & {COUNT_BITS{least[w]}};
      least_way   |= WAY_BITS'(w) & {WAY_BITS{least[w]}};
    end
  end

  assign least_empty = least_count == '0;
  assign least_hole  = node_hole_valid & |(least & hole_hot);

  // COUNTS OF THE FIRST AND HOLE WAYS
  logic [COUNT_BITS-1:0] first_count;
  logic [COUNT_BITS-1:0] hole_count;
  logic                  first_many;
  logic                  hole_many;

  always_comb begin
    first_count = '0;
    hole_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      first_count |= node_count[w] & {COUNT_BITS{first_hot[w]}};
      hole_count  |= node_count[w] & {COUNT_BITS{hole_hot[w]}};
    end
  end

  assign first_many = first_count > COUNT_BITS'(1);
  assign hole_many  = hole_count > COUNT_BITS'(1);

  // NEW ENTRY AGAINST THE SLOTS
  logic [WAYS-1:0]       ahead;          // slot stays in front of the new entry
  logic [WAYS-1:0]       least_slot;     // slot of the least occupied way
  logic [WAYS-1:0]       removed_before; // slot lies behind the least occupied way's slot
  logic [ENTRY_BITS-1:0] least_entry;
  logic                  new_wins;
  logic                  replace;
  logic                  place;

  always_comb begin
    least_entry = '0;
    for (int s = 0; s < WAYS; s++) begin
      ahead[s] = node_used[s]
               & ~pifo_pkg::rank_before(op_entry[RANK_LSB +: RANK_BITS], node_slot[s][RANK_LSB +: RANK_BITS]);
      least_slot[s] = node_used[s] & |(slot_way[s] & least);
      least_entry |= node_slot[s][ENTRY_BITS-1:0] & {ENTRY_BITS{least_slot[s]}};
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < WAYS; s++) begin
      removed_before[s] = seen;
      seen |= least_slot[s];
    end
  end

  assign new_wins = |(least_slot & ~ahead);
  assign replace  = ~least_empty & ~least_hole & new_wins;
  assign place    = insert & (least_empty | replace);

  // NEXT SLOTS
  logic [WAYS-1:0]                opening;
  logic [WAYS-1:0][SLOT_BITS-1:0] previous;
  logic [WAYS-1:0][SLOT_BITS-1:0] placed;
  logic [WAYS-1:0]                placed_used;
  logic [WAYS-1:0][SLOT_BITS-1:0] shifted;
  logic [WAYS-1:0]                shifted_used;
  logic [SLOT_BITS-1:0]           new_slot;
  logic                           take_own;

  assign new_slot = {least_way, op_entry};
  assign opening  = {ahead[WAYS-2:0], 1'b1};
  assign previous = {node_slot[WAYS-2:0], new_slot};

  always_comb begin
    for (int s = 0; s < WAYS; s++) begin
      if (ahead[s] || removed_before[s]) begin
        placed[s] = node_slot[s];
      end else if (opening[s]) begin
        placed[s] = new_slot;
      end else begin
        placed[s] = previous[s];
      end
    end
  end

  assign placed_used  = least_empty ? (node_used | {node_used[WAYS-2:0], 1'b1}) : node_used;
  assign shifted      = {node_slot[WAYS-1], node_slot[WAYS-1:1]};
  assign shifted_used = {1'b0, node_used[WAYS-1:1]};
  assign take_own     = extract & own_taken;

  always_comb begin
    if (take_own) begin
      next_slot = shifted;
      next_used = shifted_used;
    end else if (place) begin
      next_slot = placed;
      next_used = placed_used;
    end else begin
      next_slot = node_slot;
      next_used = node_used;
    end
  end

  // NEXT COUNTS
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic drop;
      drop = extract & (own_taken ? first_hot[w] : node_hole_valid & hole_hot[w]);
      if (insert && least[w]) begin
        next_count[w] = node_count[w] + COUNT_BITS'(1);
      end else if (drop) begin
        next_count[w] = node_count[w] - COUNT_BITS'(1);
      end else begin
        next_count[w] = node_count[w];
      end
    end
  end

  // SIDE ENTRY AND HOLE
  logic meet;   // insert into the way that is waiting for its refill

  assign meet            = insert & least_hole;
  assign next_side_valid = node_hole_valid & ~(extract & ~own_taken);
  assign next_side_slot  = {node_hole_way, (meet & insert_keeps) ? op_entry : refill_entry};
  assign next_hole_valid = extract & (own_taken ? first_many : hole_many);
  assign next_hole_way   = own_taken ? first_way : node_hole_way;

  // CHILD OPERATION
  assign child_insert       = op_insert;
  assign child_read_way     = op_insert ? least_way : first_way;
  assign child_way          = (op_insert || own_taken) ? child_read_way : node_hole_way;
  assign child_valid        = insert ? ~least_empty : extract & (own_taken ? first_many : hole_many);
  assign child_empty        = least_count == COUNT_BITS'(1);
  assign child_take_pending = ~op_insert & ~own_taken;

  always_comb begin
    if (meet) begin
      child_entry = insert_keeps ? refill_entry : op_entry;
    end else if (replace) begin
      child_entry = least_entry;
    end else begin
      child_entry = op_entry;
    end
  end

endmodule
