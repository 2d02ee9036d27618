// Batik-PIFO top level: enqueue, rank unit, arbiter, sorting tree, dequeue and the AHB-Lite register block.
module batik_pifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // ENQUEUE
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [11:0] enq_flow,
  input  logic [13:0] enq_len,

  // DEQUEUE
  input  logic        deq_req_valid,
  output logic        deq_req_ready,
  output logic        deq_rsp_valid,
  output logic [11:0] deq_rsp_flow,
  output logic [17:0] deq_rsp_rank,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,            // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  import pifo_pkg::*;

  logic                      core_rst;
  logic                      fabric_rst;

  logic                      enqueue_valid;
  logic                      enqueue_ready;
  logic [FLOW_BITS-1:0]      enqueue_flow;
  logic [LEN_BITS-1:0]       enqueue_len;
  logic                      sweep_busy;

  logic                      insert_valid;
  logic                      insert_grant;
  logic [RANK_BITS-1:0]      insert_rank;
  logic [FLOW_BITS-1:0]      insert_flow;
  logic                      extract_valid;
  logic                      extract_grant;
  logic                      op_valid;
  logic                      op_insert;
  logic [RANK_BITS-1:0]      op_rank;
  logic [FLOW_BITS-1:0]      op_flow;
  logic [RANK_BITS-1:0]      extract_rank;
  logic [FLOW_BITS-1:0]      extract_flow;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic                      tree_empty;

  logic                      result_valid;
  logic [RANK_BITS-1:0]      result_rank;
  logic [RANK_BITS-1:0]      vtime;
  logic [SHIFT_BITS-1:0]     shift;

  logic                      weight_request;
  logic                      weight_write;
  logic [FLOW_BITS-1:0]      weight_flow;
  logic [WINV_BITS-1:0]      weight_data;
  logic                      weight_done;
  logic [WINV_BITS-1:0]      weight_read_data;

  logic                      request;
  logic                      request_sync;
  logic [1:0]                request_target;
  logic                      request_write;
  logic [WINV_BITS-1:0]      request_data;
  logic [FLOW_BITS-1:0]      request_flow;
  logic                      acknowledge;
  logic                      acknowledge_sync;
  logic [RANK_BITS-1:0]      read_data;
  logic                      core_reset_state;
  logic                      core_reset_sync;

  // RESETS
  pifo_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  pifo_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst       (fabric_rst)
  );

  // ENQUEUE AND RANK
  pifo_enqueue_port u_enqueue (
    .clk        (core_clk),
    .rst        (core_rst),
    .core_rst_n (core_rst_n),
    .sweep_busy (sweep_busy),
    .enq_valid  (enq_valid),
    .enq_ready  (enq_ready),
    .enq_flow   (enq_flow),
    .enq_len    (enq_len),
    .out_valid  (enqueue_valid),
    .out_ready  (enqueue_ready),
    .out_flow   (enqueue_flow),
    .out_len    (enqueue_len)
  );

  pifo_rank_unit u_rank (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (enqueue_valid),
    .in_ready         (enqueue_ready),
    .in_flow          (enqueue_flow),
    .in_len           (enqueue_len),
    .insert_valid     (insert_valid),
    .insert_grant     (insert_grant),
    .insert_rank      (insert_rank),
    .insert_flow      (insert_flow),
    .result_valid     (result_valid),
    .result_rank      (result_rank),
    .vtime            (vtime),
    .tree_empty       (tree_empty),
    .shift            (shift),
    .weight_request   (weight_request),
    .weight_write     (weight_write),
    .weight_flow      (weight_flow),
    .weight_data      (weight_data),
    .weight_done      (weight_done),
    .weight_read_data (weight_read_data),
    .sweep_busy       (sweep_busy)
  );

  // ARBITER AND TREE
  pifo_arbiter u_arbiter (
    .clk               (core_clk),
    .rst               (core_rst),
    .insert_valid      (insert_valid),
    .insert_rank       (insert_rank),
    .insert_flow       (insert_flow),
    .insert_grant      (insert_grant),
    .extract_valid     (extract_valid),
    .extract_grant     (extract_grant),
    .op_valid          (op_valid),
    .op_insert         (op_insert),
    .op_rank           (op_rank),
    .op_flow           (op_flow),
    .occupancy         (occupancy),
    .tree_empty        (tree_empty)
  );

  pifo_tree u_tree (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_insert    (op_insert),
    .op_rank      (op_rank),
    .op_flow      (op_flow),
    .extract_rank (extract_rank),
    .extract_flow (extract_flow)
  );

  // DEQUEUE
  pifo_dequeue_port u_dequeue (
    .clk               (core_clk),
    .rst               (core_rst),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .deq_req_valid     (deq_req_valid),
    .deq_req_ready     (deq_req_ready),
    .deq_rsp_valid     (deq_rsp_valid),
    .deq_rsp_flow      (deq_rsp_flow),
    .deq_rsp_rank      (deq_rsp_rank),
    .extract_valid     (extract_valid),
    .extract_grant     (extract_grant),
    .insert_grant      (insert_grant),
    .op_valid          (op_valid),
    .op_insert         (op_insert),
    .extract_rank      (extract_rank),
    .extract_flow      (extract_flow),
    .result_valid      (result_valid),
    .result_rank       (result_rank)
  );

  // REGISTER BLOCK AND CROSSING
  pifo_regs u_regs (
    .clk            (fabric_clk),
    .rst            (fabric_rst),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .request_target (request_target),
    .request_write  (request_write),
    .request_data   (request_data),
    .request_flow   (request_flow),
    .acknowledge    (acknowledge_sync),
    .read_data      (read_data),
    .core_reset     (core_reset_sync)
  );

  pifo_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Every crossing level reads as high until sampled after a reset, so that
  // neither side starts a transfer before it knows the other one is idle.
  pifo_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (fabric_clk),
    .rst      (fabric_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  pifo_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_state_sync (
    .clk      (fabric_clk),
    .rst      (fabric_rst),
    .async_in (core_reset_state),
    .sync_out (core_reset_sync)
  );

  pifo_core_access u_core_access (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .request          (request_sync),
    .request_target   (request_target),
    .request_write    (request_write),
    .request_data     (request_data),
    .request_flow     (request_flow),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .core_reset_state (core_reset_state),
    .shift            (shift),
    .occupancy        (occupancy),
    .vtime            (vtime),
    .sweep_busy       (sweep_busy),
    .weight_request   (weight_request),
    .weight_write     (weight_write),
    .weight_flow      (weight_flow),
    .weight_data      (weight_data),
    .weight_done      (weight_done),
    .weight_read_data (weight_read_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
