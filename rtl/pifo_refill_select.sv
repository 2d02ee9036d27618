// Finds, for every level, the smallest candidate over the run of pending holes below it in one compare stage.
module pifo_refill_select #(
  parameter int LEVELS = pifo_pkg::LEVELS,
  localparam int ENTRY_BITS = pifo_pkg::RANK_BITS + pifo_pkg::FLOW_BITS
) (
  input  logic [LEVELS-1:0]                 candidate_valid,
  input  logic [LEVELS-1:0][ENTRY_BITS-1:0] candidate_entry,
  input  logic [LEVELS-2:0]                 pending,        // level waits for a refill from the level below
  input  logic [LEVELS-2:0][ENTRY_BITS-1:0] insert_entry,
  output logic [LEVELS-2:0]                 own_taken,
  output logic [LEVELS-2:0][ENTRY_BITS-1:0] refill_entry,   // entry the level below hands up
  output logic [LEVELS-2:0]                 insert_keeps,   // insert entry is ahead of that refill
  output logic [ENTRY_BITS-1:0]             result_entry
);

  localparam int RANK_BITS = pifo_pkg::RANK_BITS;
  localparam int RANK_LSB = pifo_pkg::FLOW_BITS;

  logic [LEVELS-1:0][RANK_BITS-1:0] rank;

  always_comb begin
    for (int d = 0; d < LEVELS; d++) begin
      rank[d] = candidate_entry[d][RANK_LSB +: RANK_BITS];
    end
  end

  // RUNS OF PENDING HOLES
  logic [LEVELS-1:0][LEVELS-1:0] in_run;   // in_run[l][d]: level d refills level l through holes

  always_comb begin
    in_run = '0;
    for (int l = 0; l < LEVELS; l++) begin
      in_run[l][l] = 1'b1;
      for (int d = l + 1; d < LEVELS; d++) begin
        in_run[l][d] = in_run[l][d-1] & pending[d-1];
      end
    end
  end

  // PAIRWISE ORDER
  // Ties go to the shallower level.
  logic [LEVELS-1:0][LEVELS-1:0] deeper_first;   // deeper_first[a][b], a < b

  always_comb begin
    deeper_first = '0;
    for (int a = 0; a < LEVELS; a++) begin
      for (int b = a + 1; b < LEVELS; b++) begin
        deeper_first[a][b] = candidate_valid[b]
                           & (~candidate_valid[a] | pifo_pkg::rank_before(rank[b], rank[a]));
      end
    end
  end

  // ONE-HOT SELECT
  logic [LEVELS-1:0][LEVELS-1:0]     select;
  logic [LEVELS-1:0][ENTRY_BITS-1:0] chosen;

  always_comb begin
    select = '0;
    for (int l = 0; l < LEVELS; l++) begin
      for (int d = l; d < LEVELS; d++) begin
        select[l][d] = in_run[l][d];
        for (int e = l; e < d; e++) begin
          select[l][d] &= deeper_first[e][d];
        end
        for (int e = d + 1; e < LEVELS; e++) begin
          select[l][d] &= ~(in_run[l][e] & deeper_first[d][e]);
        end
      end
    end
    chosen = '0;
    for (int l = 0; l < LEVELS; l++) begin
      for (int d = l; d < LEVELS; d++) begin
        chosen[l] |= candidate_entry[d] & {ENTRY_BITS{select[l][d]}};
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LEVELS - 1; l++) begin
      own_taken[l] = select[l][l];
      refill_entry[l] = chosen[l+1];
    end
  end

  assign result_entry = chosen[0];

  // INSERT AGAINST THE REFILL
  always_comb begin
    for (int l = 0; l < LEVELS - 1; l++) begin
      insert_keeps[l] = 1'b1;
      for (int d = l + 1; d < LEVELS; d++) begin
        insert_keeps[l] &= ~in_run[l+1][d] | ~candidate_valid[d]
                         | pifo_pkg::rank_before(insert_entry[l][RANK_LSB +: RANK_BITS], rank[d]);
      end
    end
  end

endmodule
