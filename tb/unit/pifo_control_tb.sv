// Unit testbench of the operation arbiter and the dequeue port around a behavioural tree.
module pifo_control_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pifo_pkg::*;

  localparam int HALF_LOW = 455;
  localparam int HALF_HIGH = 454;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst;

  always begin
    #HALF_LOW clk = 1'b1;
    #HALF_HIGH clk = 1'b0;
  end

  pifo_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  // DEVICES UNDER TEST
  logic                      insert_valid;
  logic [RANK_BITS-1:0]      insert_rank;
  logic [FLOW_BITS-1:0]      insert_flow;
  logic                      insert_grant;
  logic                      extract_valid;
  logic                      extract_grant;
  logic                      op_valid;
  logic                      op_insert;
  logic [RANK_BITS-1:0]      op_rank;
  logic [FLOW_BITS-1:0]      op_flow;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic                      tree_empty;
  logic                      deq_req_valid;
  logic                      deq_req_ready;
  logic                      deq_rsp_valid;
  logic [FLOW_BITS-1:0]      deq_rsp_flow;
  logic [RANK_BITS-1:0]      deq_rsp_rank;
  logic [RANK_BITS-1:0]      extract_rank;
  logic [FLOW_BITS-1:0]      extract_flow;
  logic                      result_valid;
  logic [RANK_BITS-1:0]      result_rank;

  pifo_arbiter u_arbiter (
    .clk               (clk),
    .rst               (rst),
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

  pifo_dequeue_port u_dequeue (
    .clk               (clk),
    .rst               (rst),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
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

  // STIMULUS SETTINGS
  int insert_percent = 0;
  int request_percent = 0;
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // INSERT SOURCE
  // Stands in for the rank unit's insert register, held until granted.
  always @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_rank <= '0;
      insert_flow <= '0;
    end else if (~insert_valid | insert_grant) begin
      insert_valid <= $urandom_range(99) < insert_percent;
      insert_rank <= RANK_BITS'($urandom_range(100000));
      insert_flow <= FLOW_BITS'($urandom);
    end
  end

  // DEQUEUE REQUESTER
  always @(posedge clk) begin
    if (rst) begin
      deq_req_valid <= 1'b0;
    end else if (~deq_req_valid | deq_req_ready) begin
      deq_req_valid <= $urandom_range(99) < request_percent;
    end
  end

  // TREE MODEL
  logic [29:0] tree_entries[$];
  logic [29:0] results_expected[$];
  logic [29:0] tree_head = '0;

  assign extract_rank = tree_head[29:12];
  assign extract_flow = tree_head[11:0];

  always @(posedge clk) begin
    logic [29:0] entry;
    int position;
    if (rst) begin
      tree_entries.delete();
      results_expected.delete();
    end else if (op_valid & op_insert) begin
      if (tree_entries.size() >= CAPACITY) begin
        fail("insert reached the root of a full tree");
      end
      entry = {op_rank, op_flow};
      position = 0;
      while (position < tree_entries.size() && tree_entries[position][29:12] <= op_rank) begin
        position++;
      end
      tree_entries.insert(position, entry);
    end else if (op_valid) begin
      if (tree_entries.size() == 0) begin
        fail("extract reached the root of an empty tree");
      end else begin
        results_expected.push_back(tree_entries.pop_front());
      end
    end
    tree_head <= tree_entries.size() != 0 ? tree_entries[0] : 30'd0;
  end

  // SCOREBOARD
  int cycle = 0;
  int model_occupancy = 0;
  int model_unclaimed = 0;
  logic insert_went_last = 1'b0;
  int request_edges[$];
  int granted_edges[$];
  int expected_latency[$];
  int latency_count[8];
  int contested = 0;
  int grants = 0;
  int full_stalls = 0;

  always @(posedge clk) begin
    logic insert_allowed;
    int latency;
    logic [29:0] expected;
    cycle++;
    if (rst !== 1'b0) begin
      model_occupancy = 0;
      model_unclaimed = 0;
      insert_went_last = 1'b0;
      request_edges.delete();
      granted_edges.delete();
      expected_latency.delete();
      if (deq_req_ready | deq_rsp_valid) begin
        fail("ready or result valid high in reset");
      end
    end else begin
      checks++;
      if ($isunknown({insert_grant, extract_grant, op_valid, occupancy, tree_empty, deq_req_ready,
                      deq_rsp_valid, deq_rsp_rank, deq_rsp_flow})) begin
        fail("unknown value on a control output");
      end
      insert_allowed = insert_valid && model_occupancy < CAPACITY;

      // arbitration
      if (insert_grant & extract_grant) begin
        fail("insert and extract granted together");
      end
      if (insert_grant & ~insert_allowed) begin
        fail("insert granted without a request or on a full tree");
      end
      if (extract_grant & ~extract_valid) begin
        fail("extract granted without a request");
      end
      if (insert_allowed & extract_valid) begin
        contested++;
        if (insert_went_last ? ~extract_grant : ~insert_grant) begin
          fail("contested cycle did not alternate");
        end
      end else if (insert_allowed & ~insert_grant) begin
        fail("lone insert not granted");
      end else if (extract_valid & ~extract_grant) begin
        fail("lone extract not granted");
      end
      if (insert_valid & ~insert_allowed) begin
        full_stalls++;
      end
      if (extract_grant & model_occupancy == 0) begin
        fail("extract granted on an empty tree");
      end

      // occupancy
      if (occupancy != OCCUPANCY_BITS'(model_occupancy) || tree_empty != (model_occupancy == 0)) begin
        fail($sformatf("occupancy %0d empty %0d, expected %0d", occupancy, tree_empty, model_occupancy));
      end

      // claims
      if (deq_req_ready && model_unclaimed == 0) begin
        fail("request ready without an unclaimed entry");
      end

      // latency of the extract granted now
      if (extract_grant) begin
        if (request_edges.size() == 0) begin
          fail("extract granted with no accepted request");
        end else begin
          expected_latency.push_back(cycle - request_edges[0] + 1);
          granted_edges.push_back(request_edges.pop_front());
        end
      end

      // results
      if (deq_rsp_valid) begin
        if (expected_latency.size() == 0 || results_expected.size() == 0) begin
          fail("result without a request");
        end else begin
          latency = cycle - 1 - granted_edges.pop_front();
          if (latency != expected_latency[0] || latency < 2 || latency > 4) begin
            fail($sformatf("extract latency %0d, expected %0d", latency, expected_latency[0]));
          end
          latency_count[latency]++;
          void'(expected_latency.pop_front());
          expected = results_expected.pop_front();
          if ({deq_rsp_rank, deq_rsp_flow} != expected || ~result_valid || result_rank != deq_rsp_rank) begin
            fail($sformatf("result %h, expected %h", {deq_rsp_rank, deq_rsp_flow}, expected));
          end
        end
      end

      // bookkeeping for the next cycle
      if (insert_grant | extract_grant) begin
        grants++;
        insert_went_last = insert_grant;
      end
      model_occupancy = model_occupancy + int'(insert_grant) - int'(extract_grant);
      model_unclaimed = model_unclaimed + int'(insert_grant);
      if (deq_req_valid & deq_req_ready) begin
        model_unclaimed--;
        request_edges.push_back(cycle);
      end
    end
  end

  // SEQUENCE
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_pulse();
    core_rst_n = 1'b0;
    run_cycles(4);
    #200 core_rst_n = 1'b1;
    run_cycles(3);
  endtask

  // The reset falls inside a cycle in which a request is offered and ready.
  task automatic reset_in_handshake();
    int tries;
    logic result_was_valid;
    tries = 0;
    forever begin
      @(posedge clk);
      #100;
      if (deq_req_valid & deq_req_ready & (deq_rsp_valid | tries > 200)) begin
        break;
      end
      tries++;
      if (tries > 400) begin
        fail("no valid-and-ready cycle found for the reset test");
        return;
      end
    end
    result_was_valid = deq_rsp_valid;
    #200 core_rst_n = 1'b0;
    #1;
    checks++;
    if (deq_req_ready | deq_rsp_valid) begin
      fail("ready or result valid not forced low by the reset");
    end
    $display("reset inside a valid-and-ready cycle (result valid %0d): outputs forced low", result_was_valid);
    run_cycles(4);
    #200 core_rst_n = 1'b1;
    run_cycles(3);
    if (extract_valid | op_valid | (occupancy != 0)) begin
      fail("a request or grant survived the reset");
    end
  endtask

  // WATCHDOG
  initial begin
    #100us;
    $display("pifo_control_tb FAIL: sequence did not finish, %0d errors", errors);
    $fatal(1, "pifo_control_tb timed out");
  end

  int window_start_cycle;
  int window_start_grants;
  int window_cycles;
  int window_grants;

  initial begin
    run_cycles(3);
    #200 core_rst_n = 1'b1;
    run_cycles(3);

    // empty tree: requests wait, ready stays low
    request_percent = 100;
    run_cycles(50);
    if (deq_req_ready | ~tree_empty) begin
      fail("ready high on an empty tree");
    end

    // light load, lone extracts win at once
    insert_percent = 20;
    request_percent = 30;
    run_cycles(3000);

    // saturated window, both streams always valid
    insert_percent = 100;
    request_percent = 100;
    run_cycles(200);
    window_start_cycle = cycle;
    window_start_grants = grants;
    run_cycles(2000);
    window_cycles = cycle - window_start_cycle;
    window_grants = grants - window_start_grants;
    $display("saturated window: %0d operations in %0d cycles", window_grants, window_cycles);
    if (window_grants != window_cycles) begin
      fail("saturated window left the root idle");
    end

    // fill to capacity, then release one entry at a time
    request_percent = 0;
    wait (model_occupancy == CAPACITY);
    run_cycles(50);
    if (~insert_valid | insert_grant | occupancy != OCCUPANCY_BITS'(CAPACITY)) begin
      fail("insert not held at capacity");
    end
    request_percent = 100;
    run_cycles(400);
    request_percent = 0;
    run_cycles(50);

    // drain to empty
    insert_percent = 0;
    request_percent = 100;
    wait (model_occupancy == 0);
    run_cycles(50);
    if (~tree_empty | deq_req_ready) begin
      fail("drained tree not empty or still ready");
    end

    // resets inside a valid-and-ready cycle
    insert_percent = 100;
    request_percent = 100;
    run_cycles(300);
    reset_in_handshake();
    run_cycles(300);
    insert_percent = 40;
    request_percent = 60;
    run_cycles(100);
    reset_in_handshake();
    run_cycles(500);

    // check coverage of the run
    insert_percent = 0;
    request_percent = 0;
    run_cycles(20);
    if (latency_count[2] == 0 || latency_count[3] == 0) begin
      fail("latencies 2 and 3 were not both seen");
    end
    if (full_stalls < 50 || contested < 1000) begin
      fail("full or contested cycles not reached");
    end
    $display("latency 2: %0d, latency 3: %0d, latency 4: %0d, contested cycles: %0d, cycles held at full: %0d",
             latency_count[2], latency_count[3], latency_count[4], contested, full_stalls);
    if (errors != 0) begin
      $display("pifo_control_tb FAIL: %0d errors in %0d checked cycles", errors, checks);
      $fatal(1, "pifo_control_tb failed");
    end
    $display("pifo_control_tb PASS: %0d checked cycles", checks);
    $finish;
  end

endmodule
