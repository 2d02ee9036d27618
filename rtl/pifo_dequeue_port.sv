// Dequeue port: request register with entry claims, and the result register.
module pifo_dequeue_port (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                core_rst_n,     // raw, forces the outputs low
  input  logic                                scan_en,

  // REQUEST
  input  logic                                deq_req_valid,
  output logic                                deq_req_ready,

  // RESULT
  output logic                                deq_rsp_valid,
  output logic [pifo_pkg::FLOW_BITS-1:0]      deq_rsp_flow,
  output logic [pifo_pkg::RANK_BITS-1:0]      deq_rsp_rank,

  // ARBITER
  output logic                                extract_valid,
  input  logic                                extract_grant,
  input  logic                                insert_grant,

  // TREE
  input  logic                                op_valid,
  input  logic                                op_insert,
  input  logic [pifo_pkg::RANK_BITS-1:0]      extract_rank,
  input  logic [pifo_pkg::FLOW_BITS-1:0]      extract_flow,

  // VIRTUAL TIME UPDATE
  output logic                                result_valid,
  output logic [pifo_pkg::RANK_BITS-1:0]      result_rank
);

  import pifo_pkg::*;

  logic                      ready_q;
  logic                      request_accept;
  logic [1:0]                held;             // accepted requests not yet granted
  logic [1:0]                held_next;
  logic [OCCUPANCY_BITS-1:0] unclaimed;
  logic [OCCUPANCY_BITS-1:0] unclaimed_next;
  logic [OCCUPANCY_BITS-1:0] unclaimed_kept;     // after this cycle, with no request taken
  logic [OCCUPANCY_BITS-1:0] unclaimed_taken;    // after this cycle, with a request taken
  logic [1:0]                held_kept;
  logic [1:0]                held_taken;
  logic                      ready_kept;
  logic                      ready_taken;
  logic                      result_load;
  logic                      result_clk;
  logic [FLOW_BITS-1:0]      result_flow;

  // REQUEST REGISTERS
  // Two requests can wait, so the port takes one every cycle while the tree
  // drains. A second request waits behind the first for at most one lost
  // arbitration, which keeps the extract latency within 4 cycles.
  assign request_accept = deq_req_valid & ready_q;
  assign held_kept = held - {1'b0, extract_grant};
  assign held_taken = held_kept + 2'd1;
  assign held_next = request_accept ? held_taken : held_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  assign extract_valid = held != '0;

  // CLAIMS
  // Both outcomes of this cycle's handshake are worked out ahead, so the
  // request pin, which arrives late from the notch, only drives the muxes.
  assign unclaimed_kept = unclaimed + OCCUPANCY_BITS'(insert_grant);
  assign unclaimed_taken = unclaimed_kept - 1'b1;
  assign unclaimed_next = request_accept ? unclaimed_taken : unclaimed_kept;
  assign ready_kept = (unclaimed_kept != '0) & (held_kept != 2'd2);
  assign ready_taken = (unclaimed_taken != '0) & (held_taken != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      unclaimed <= '0;
      ready_q <= 1'b0;
    end else begin
      unclaimed <= unclaimed_next;
      ready_q <= request_accept ? ready_taken : ready_kept;
    end
  end

  assign deq_req_ready = ready_q & core_rst_n;

  // RESULT REGISTER
  assign result_load = op_valid & ~op_insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  pifo_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_rank <= '0;
      result_flow <= '0;
    end else begin
      result_rank <= extract_rank;
      result_flow <= extract_flow;
    end
  end

  assign deq_rsp_valid = result_valid & core_rst_n;
  assign deq_rsp_rank = result_rank;
  assign deq_rsp_flow = result_flow;

endmodule
