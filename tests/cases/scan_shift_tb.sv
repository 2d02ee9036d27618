`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  // CLOCKS AND PORTS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) fabric_clk = ~fabric_clk;

  batik_pifo dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .enq_valid     (1'b0),
    .enq_ready     (),
    .enq_flow      (12'd0),
    .enq_len       (14'd0),
    .deq_req_valid (1'b0),
    .deq_req_ready (),
    .deq_rsp_valid (),
    .deq_rsp_flow  (),
    .deq_rsp_rank  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // An alternating run longer than any chain, then a single one whose place
  // differs from chain to chain, so a swapped or shortened chain shows.
  int longest;
  int pattern_length;

  function automatic logic pattern_bit(input int chain, input int position);
    if (position < longest + 8) begin
      return logic'((position + chain) % 2);
    end
    return logic'(position - (longest + 8) == 3 * chain + 1);
  endfunction

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge. After k rising
  // edges a chain of length L shows the bit shifted in at edge k - L.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end
    pattern_length = 2 * longest + 16;

    for (int edge_count = 0; edge_count < longest + pattern_length; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_count - CHAIN_LENGTH[chain];
        if (position >= 0 && position < pattern_length) begin
          expected = pattern_bit(chain, position) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("SCAN MISMATCH chain %0d bit %0d: scan_out %b, expected %b", chain, position, scan_out[chain],
                       expected);
            end
          end
        end
        scan_in[chain] = edge_count < pattern_length ? pattern_bit(chain, edge_count) : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, inverts %0d, %4d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != pattern_length) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, longest %0d, %0d bits each", CHAINS, longest, pattern_length);
    $finish;
  end

endmodule
