`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // CONTROL OUTPUTS
  wire enq_ready;
  wire deq_req_ready;
  wire deq_rsp_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Every input is idle and every register starts unknown.
  batik_pifo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .enq_valid     (1'b0),
    .enq_ready     (enq_ready),
    .enq_flow      (12'd0),
    .enq_len       (14'd0),
    .deq_req_valid (1'b0),
    .deq_req_ready (deq_req_ready),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_flow  (),
    .deq_rsp_rank  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      ()
  );

  // CHECKS
  // Outputs are sampled at every rising edge of their own clock once both
  // resets have been released.
  bit checking = 1'b0;
  int core_unknown = 0;
  int fabric_unknown = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({enq_ready, deq_req_ready, deq_rsp_valid})) begin
        core_unknown++;
        if (core_unknown <= 5) begin
          $display("UNKNOWN at %0t: enq_ready %b deq_req_ready %b deq_rsp_valid %b", $realtime, enq_ready,
                   deq_req_ready, deq_rsp_valid);
        end
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      fabric_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fabric_unknown++;
        if (fabric_unknown <= 5) begin
          $display("UNKNOWN at %0t: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.01;
    checking = 1'b0;

    $display("core outputs: %0d edges, %0d unknown", core_samples, core_unknown);
    $display("fabric outputs: %0d edges, %0d unknown", fabric_samples, fabric_unknown);
    $display("at the end: enq_ready %b deq_req_ready %b deq_rsp_valid %b ahb_hreadyout %b ahb_hresp %b", enq_ready,
             deq_req_ready, deq_rsp_valid, ahb_hreadyout, ahb_hresp);
    if (core_unknown != 0 || fabric_unknown != 0 || core_samples != RUN_CYCLES || fabric_samples == 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "control output unknown after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
