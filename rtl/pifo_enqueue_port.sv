// Enqueue port: input register and a two-entry skid buffer behind a registered ready.
module pifo_enqueue_port (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              core_rst_n,   // raw reset, forces enq_ready low
  input  logic                              sweep_busy,
  input  logic                              enq_valid,
  output logic                              enq_ready,
  input  logic [pifo_pkg::FLOW_BITS-1:0]    enq_flow,
  input  logic [pifo_pkg::LEN_BITS-1:0]     enq_len,
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [pifo_pkg::FLOW_BITS-1:0]    out_flow,
  output logic [pifo_pkg::LEN_BITS-1:0]     out_len
);

  import pifo_pkg::FLOW_BITS;
  import pifo_pkg::LEN_BITS;

  logic                 enq_ready_q;
  logic                 input_valid;
  logic [FLOW_BITS-1:0] input_flow;
  logic [LEN_BITS-1:0]  input_len;
  logic [1:0]           skid_count;
  logic [FLOW_BITS-1:0] skid_flow [2];
  logic [LEN_BITS-1:0]  skid_len [2];

  logic                 accept;
  logic                 pop;
  logic                 input_to_skid;
  logic [1:0]           skid_count_next;
  logic [1:0]           stored_next;

  // The sender sees ready low as soon as the raw reset falls, so a transfer in
  // that cycle is not counted on either side.
  assign enq_ready = enq_ready_q & core_rst_n;
  assign accept = enq_valid & enq_ready;

  // HEAD SELECT
  assign out_valid = input_valid | (skid_count != 2'd0);
  assign out_flow = (skid_count != 2'd0) ? skid_flow[0] : input_flow;
  assign out_len = (skid_count != 2'd0) ? skid_len[0] : input_len;
  assign pop = out_valid & out_ready;

  // SKID OCCUPANCY
  assign input_to_skid = input_valid & ~(pop & (skid_count == 2'd0));

  always_comb begin
    skid_count_next = skid_count;
    if (pop && skid_count != 2'd0) begin
      skid_count_next = skid_count - 2'd1;
    end
    if (input_to_skid) begin
      skid_count_next = skid_count_next + 2'd1;
    end
  end

  assign stored_next = skid_count_next + {1'b0, accept};

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_flow <= enq_flow;
    input_len <= enq_len;
  end

  // SKID ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && skid_count != 2'd0) begin
      skid_flow[0] <= skid_flow[1];
      skid_len[0] <= skid_len[1];
      if (input_to_skid && skid_count == 2'd1) begin
        skid_flow[0] <= input_flow;
        skid_len[0] <= input_len;
      end
      if (input_to_skid && skid_count == 2'd2) begin
        skid_flow[1] <= input_flow;
        skid_len[1] <= input_len;
      end
    end else if (input_to_skid) begin
      if (skid_count == 2'd0) begin
        skid_flow[0] <= input_flow;
        skid_len[0] <= input_len;
      end else begin
        skid_flow[1] <= input_flow;
        skid_len[1] <= input_len;
      end
    end
  end

  // READY
  // Ready is granted only while the skid buffer can still take the item in the
  // input register and one more, so it never depends on out_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready_q <= 1'b0;
    end else begin
      enq_ready_q <= ~sweep_busy & (stored_next <= 2'd1);
    end
  end

endmodule
