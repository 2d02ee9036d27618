// Unit testbench of the enqueue port and the rank unit against a sequential finish-time model.
module pifo_rank_unit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pifo_pkg::*;

  localparam int HALF_LOW = 455;
  localparam int HALF_HIGH = 454;
  localparam int RESET_LEAD = 200;        // raw reset falls this long before an edge
  localparam int RANDOM_REQUESTS = 6000;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam int SCRUB_LAG_PAUSE = 60000;   // traffic pauses while a row is this far behind V
  localparam int SCRUB_LAG_LIMIT = 150000;  // a row must be scrubbed before V moves this far

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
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
  logic                   enq_valid = 1'b0;
  logic                   enq_ready;
  logic [FLOW_BITS-1:0]   enq_flow = '0;
  logic [LEN_BITS-1:0]    enq_len = '0;
  logic                   port_valid;
  logic                   port_ready;
  logic [FLOW_BITS-1:0]   port_flow;
  logic [LEN_BITS-1:0]    port_len;
  logic                   insert_valid;
  logic                   insert_grant = 1'b0;
  logic [RANK_BITS-1:0]   insert_rank;
  logic [FLOW_BITS-1:0]   insert_flow;
  logic                   result_valid = 1'b0;
  logic [RANK_BITS-1:0]   result_rank = '0;
  logic [RANK_BITS-1:0]   vtime;
  logic                   tree_empty = 1'b1;
  logic [SHIFT_BITS-1:0]  shift = SHIFT_BITS'(SHIFT_RESET);
  logic                   weight_request = 1'b0;
  logic                   weight_write = 1'b0;
  logic [FLOW_BITS-1:0]   weight_flow = '0;
  logic [WINV_BITS-1:0]   weight_data = '0;
  logic                   weight_done;
  logic [WINV_BITS-1:0]   weight_read_data;
  logic                   sweep_busy;

  pifo_enqueue_port u_enqueue (
    .clk        (clk),
    .rst        (rst),
    .core_rst_n (core_rst_n),
    .sweep_busy (sweep_busy),
    .enq_valid  (enq_valid),
    .enq_ready  (enq_ready),
    .enq_flow   (enq_flow),
    .enq_len    (enq_len),
    .out_valid  (port_valid),
    .out_ready  (port_ready),
    .out_flow   (port_flow),
    .out_len    (port_len)
  );

  pifo_rank_unit u_rank (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .in_valid         (port_valid),
    .in_ready         (port_ready),
    .in_flow          (port_flow),
    .in_len           (port_len),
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

  // REFERENCE MODEL
  typedef struct {
    logic [FLOW_BITS-1:0]  flow;
    logic [LEN_BITS-1:0]   len;
    logic [WINV_BITS-1:0]  winv;
    logic [WINV_BITS-1:0]  winv_alternative;   // weight written while the request was in flight
    bit                    has_alternative;
    logic [SHIFT_BITS-1:0] shift;
  } request_t;

  logic [RANK_BITS-1:0] model_tag [FLOWS];
  logic [WINV_BITS-1:0] model_winv [FLOWS];
  logic [RANK_BITS-1:0] model_vtime;
  request_t             expected [$];
  logic [RANK_BITS-1:0] scrub_vtime [TABLE_WORDS];
  logic [RANK_BITS-1:0] tree_rank [$];
  logic [FLOW_BITS-1:0] tree_flow [$];

  int  errors = 0;
  int  ranks_checked = 0;
  int  cycles = 0;
  int  waits_seen = 0;
  int  collisions_seen = 0;
  int  weight_hits_in_flight = 0;
  int  reset_in_transfer = 0;
  int  sweep_cycles = 0;
  int  last_sweep_cycles = 0;
  bit  insert_seen = 1'b0;
  bit  scrub_due = 1'b0;
  bit  scrub_pause = 1'b0;
  bit  previous_path_empty = 1'b0;
  logic [RANK_BITS-1:0] previous_vtime = '0;
  int  path_empty_hits = 0;
  int  lag_cases = 0;
  int  forward_incoming = 0;             // write-back hits, by the stage the flow is in
  int  forward_table = 0;
  int  forward_operand = 0;
  int  forward_multiply = 0;

  // Bench knobs
  int  grant_percent = 100;
  int  extract_percent = 0;
  bit  drain_silently = 1'b0;
  bit  vtime_push = 1'b0;
  logic [RANK_BITS-1:0] vtime_target = '0;
  int  extract_now = 0;
  logic [1:0] result_pipe = '0;            // extract granted, root working
  logic [RANK_BITS-1:0] result_pipe_rank [2];
  bit  weight_write_pending = 1'b0;
  logic [FLOW_BITS-1:0] pending_weight_flow = '0;
  logic [WINV_BITS-1:0] pending_weight_value = '0;

  function automatic logic [RANK_BITS-1:0] increment_of(input logic [LEN_BITS-1:0] len,
                                                       input logic [WINV_BITS-1:0] winv,
                                                       input logic [SHIFT_BITS-1:0] amount);
    logic [27:0] product;
    product = ({14'd0, len} * {14'd0, winv}) >> amount;
    if (product > 28'(INCREMENT_MAX)) begin
      return RANK_BITS'(INCREMENT_MAX);
    end
    if (product == '0) begin
      return RANK_BITS'(1);
    end
    return RANK_BITS'(product);
  endfunction

  function automatic bit live(input logic [RANK_BITS-1:0] tag, input logic [RANK_BITS-1:0] now);
    logic [RANK_BITS-1:0] distance;
    distance = tag - now;
    return distance < RANK_BITS'(65536);
  endfunction

  // The table scrub raises every tag that is not live to V. The model does it at
  // once, which gives the same ranks while V moves less than the scrub allows.
  task automatic model_scrub();
    for (int f = 0; f < FLOWS; f++) begin
      if (!live(model_tag[f], model_vtime)) begin
        model_tag[f] = model_vtime;
      end
    end
  endtask

  task automatic model_reset();
    for (int f = 0; f < FLOWS; f++) begin
      model_tag[f] = '0;
      model_winv[f] = WINV_BITS'(WINV_RESET);
    end
    model_vtime = '0;
    for (int r = 0; r < TABLE_WORDS; r++) begin
      scrub_vtime[r] = '0;
    end
    expected.delete();
    tree_rank.delete();
    tree_flow.delete();
    insert_seen = 1'b0;
    scrub_due = 1'b0;
    previous_path_empty = 1'b0;
    previous_vtime = '0;
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Checks one insert against the model. A request that was in flight while its
  // flow's weight was written may carry either weight.
  task automatic check_insert();
    request_t request;
    logic [RANK_BITS-1:0] tag;
    logic [RANK_BITS-1:0] finish;
    logic [RANK_BITS-1:0] finish_alternative;
    logic [RANK_BITS-1:0] base;
    bit use_tag;

    if (expected.size() == 0) begin
      report_error($sformatf("insert of flow %0d with no request outstanding", insert_flow));
      return;
    end
    request = expected.pop_front();
    tag = model_tag[request.flow];
    use_tag = live(tag, previous_vtime);
    base = use_tag ? tag : previous_vtime;
    finish = base + increment_of(request.len, request.winv, request.shift);
    finish_alternative = base + increment_of(request.len, request.winv_alternative, request.shift);

    // With the tree and the extract path empty, V has taken every rank, and
    // the request may be stamped from V whatever its tag says.
    if (previous_path_empty && use_tag) begin
      logic [RANK_BITS-1:0] from_vtime;
      logic [RANK_BITS-1:0] from_vtime_alternative;
      from_vtime = previous_vtime + increment_of(request.len, request.winv, request.shift);
      from_vtime_alternative = previous_vtime + increment_of(request.len, request.winv_alternative, request.shift);
      if (insert_rank === from_vtime || (request.has_alternative && insert_rank === from_vtime_alternative)) begin
        finish = from_vtime;
        finish_alternative = from_vtime_alternative;
        use_tag = 1'b0;
        path_empty_hits++;
      end
    end

    if (insert_flow !== request.flow) begin
      report_error($sformatf("insert flow %0d, expected %0d", insert_flow, request.flow));
    end else if (insert_rank !== finish && !(request.has_alternative && insert_rank === finish_alternative)) begin
      report_error($sformatf("flow %0d rank %0d, expected %0d (tag %0d, V %0d, path empty %0d)",
                             request.flow, insert_rank, finish, tag, previous_vtime, previous_path_empty));
    end
    if (use_tag && RANK_BITS'(insert_rank - previous_vtime) >= RANK_BITS'(65536)) begin
      report_error($sformatf("flow %0d admitted at rank %0d outside the window of V %0d",
                             request.flow, insert_rank, previous_vtime));
    end
    ranks_checked++;
    model_tag[request.flow] = insert_rank;
  endtask

  // MONITOR
  // Runs at the rising edge on the values of the cycle that ends there.
  always @(posedge clk) begin
    cycles++;
    if (rst !== 1'b0) begin
      if (!core_rst_n && enq_valid && u_enqueue.enq_ready_q) begin
        reset_in_transfer++;
      end
      if (enq_ready !== 1'b0) begin
        report_error("enq_ready high in reset");
      end
      model_reset();
      sweep_cycles = 0;
    end else begin
      if ($isunknown({insert_valid, enq_ready, port_ready, sweep_busy, weight_done, vtime})) begin
        report_error("unknown control output after reset");
      end
      if (insert_valid && $isunknown({insert_rank, insert_flow})) begin
        report_error("unknown insert request");
      end

      // Sweep
      if (sweep_busy) begin
        sweep_cycles++;
        if (enq_ready) begin
          report_error("enq_ready high during the table sweep");
        end
      end else if (sweep_cycles != 0) begin
        last_sweep_cycles = sweep_cycles;
        sweep_cycles = 0;
      end

      // Table hazard
      // The macro returns unknown data for a read of the word written at the
      // same edge, which its model turns into a lost write, so it is checked here.
      for (int b = 0; b < TABLE_BANKS; b++) begin
        if (u_rank.read_enable[b] && u_rank.write_enable[b] && u_rank.read_word == u_rank.write_word) begin
          report_error($sformatf("bank %0d word %0d read and written at one edge", b, u_rank.read_word));
        end
      end

      // Virtual time
      if (vtime !== model_vtime) begin
        report_error($sformatf("V %0d, expected %0d", vtime, model_vtime));
      end

      // Weight writes
      if (weight_done && weight_write_pending) begin
        model_winv[pending_weight_flow] = pending_weight_value;
        foreach (expected[i]) begin
          if (expected[i].flow == pending_weight_flow) begin
            expected[i].winv_alternative = pending_weight_value;
            expected[i].has_alternative = 1'b1;
            weight_hits_in_flight++;
          end
        end
        weight_write_pending = 1'b0;
      end

      // Enqueue handshakes
      if (enq_valid && enq_ready) begin
        request_t request;
        request.flow = enq_flow;
        request.len = enq_len;
        request.winv = model_winv[enq_flow];
        request.winv_alternative = model_winv[enq_flow];
        request.has_alternative = 1'b0;
        request.shift = shift;
        expected.push_back(request);
      end

      // Inserts
      if (insert_valid && !insert_seen) begin
        check_insert();
        insert_seen = 1'b1;
      end
      if (insert_valid && insert_grant) begin
        insert_seen = 1'b0;
        tree_rank.push_back(insert_rank);
        tree_flow.push_back(insert_flow);
      end

      // Scrub coverage
      // A tag that V passes by 2^18 - 2^16 without a scrub looks live again, so
      // the bench holds V within a bound of the oldest scrubbed row.
      if (u_rank.scrub_commit) begin
        if (RANK_BITS'(vtime - scrub_vtime[u_rank.scrub_row_q]) > RANK_BITS'(SCRUB_LAG_LIMIT)) begin
          report_error($sformatf("row %0d scrubbed after V moved %0d", u_rank.scrub_row_q,
                                 RANK_BITS'(vtime - scrub_vtime[u_rank.scrub_row_q])));
        end
        scrub_vtime[u_rank.scrub_row_q] = vtime;
      end
      scrub_pause = 1'b0;
      for (int r = 0; r < TABLE_WORDS; r++) begin
        if (RANK_BITS'(model_vtime - scrub_vtime[r]) > RANK_BITS'(SCRUB_LAG_PAUSE)) begin
          scrub_pause = 1'b1;
        end
      end

      // Statistics
      if (u_rank.m2_valid && !u_rank.admit) begin
        waits_seen++;
      end
      if (u_rank.collision) begin
        collisions_seen++;
      end
      if (u_rank.finish_write) begin
        if (u_rank.enqueue_read && u_rank.in_flow == u_rank.m2_flow) begin
          forward_incoming++;
        end
        for (int i = 0; i < 2; i++) begin
          if (u_rank.table_valid[i] && u_rank.table_flow[i] == u_rank.m2_flow) begin
            forward_table++;
          end
        end
        if (u_rank.operand_valid && u_rank.operand_flow == u_rank.m2_flow) begin
          forward_operand++;
        end
        if (u_rank.m1_valid && u_rank.m1_flow == u_rank.m2_flow) begin
          forward_multiply++;
        end
      end

      // The finish stage sees a new V one cycle after the model takes it, so the
      // model's scrub waits until the inserts of that cycle are checked.
      if (scrub_due) begin
        model_scrub();
        scrub_due = 1'b0;
      end

      // Virtual time follows an extract result that is not behind it
      if (result_valid && !rank_before(result_rank, model_vtime)) begin
        model_vtime = result_rank;
        scrub_due = 1'b1;
      end
    end
    previous_vtime = vtime;
    previous_path_empty = tree_empty && !insert_valid && !result_valid && result_pipe == '0;
  end

  // ARBITER AND TREE
  // Grants and extracts are drawn at the falling edge. An extract takes the
  // entry that is first in serial order. As in the block, the occupancy drops
  // one edge after the grant, the result register loads one edge later, and V
  // one edge after that.
  always @(negedge clk) begin
    insert_grant <= insert_valid && ($urandom_range(99) < grant_percent);
    tree_empty <= tree_rank.size() == 0;
    result_valid <= result_pipe[1];
    result_rank <= result_pipe_rank[1];
    result_pipe[1] = result_pipe[0];
    result_pipe_rank[1] = result_pipe_rank[0];
    result_pipe[0] = 1'b0;
    if (vtime_push) begin
      result_valid <= 1'b1;
      result_rank <= vtime_target;
      vtime_push = 1'b0;
    end else if (drain_silently) begin
      tree_rank.delete();
      tree_flow.delete();
    end else if (tree_rank.size() != 0 && (extract_now != 0 || (!scrub_pause && $urandom_range(99) < extract_percent))) begin
      int first;
      first = 0;
      foreach (tree_rank[i]) begin
        if (rank_before(tree_rank[i], tree_rank[first])) begin
          first = i;
        end
      end
      result_pipe[0] = 1'b1;
      result_pipe_rank[0] = tree_rank[first];
      tree_rank.delete(first);
      tree_flow.delete(first);
      if (extract_now != 0) begin
        extract_now--;
      end
    end
  end

  // STIMULUS TASKS
  task automatic send(input logic [FLOW_BITS-1:0] flow, input logic [LEN_BITS-1:0] len);
    enq_valid = 1'b1;
    enq_flow = flow;
    enq_len = len;
    forever begin
      @(posedge clk);
      if (enq_valid && enq_ready) begin
        break;
      end
    end
    @(negedge clk);
    enq_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every accepted request has left the rank unit.
  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || insert_valid) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 5000) begin
      report_error($sformatf("drain timed out with %0d requests outstanding", expected.size()));
    end
    idle(4);
  endtask

  // Extracts everything in the tree, at the pace the scrub allows.
  task automatic empty_tree();
    int saved;
    saved = extract_percent;
    extract_percent = 100;
    while (tree_rank.size() != 0 || insert_valid || result_pipe != '0) begin
      @(negedge clk);
    end
    idle(3);
    extract_percent = saved;
  endtask

  task automatic weight_access(input bit write, input logic [FLOW_BITS-1:0] flow,
                               input logic [WINV_BITS-1:0] value, output logic [WINV_BITS-1:0] read_value);
    @(negedge clk);
    weight_request = 1'b1;
    weight_write = write;
    weight_flow = flow;
    weight_data = value;
    if (write) begin
      weight_write_pending = 1'b1;
      pending_weight_flow = flow;
      pending_weight_value = value;
    end
    @(negedge clk);
    weight_request = 1'b0;
    forever begin
      @(posedge clk);
      if (weight_done) begin
        break;
      end
    end
    read_value = weight_read_data;
    @(negedge clk);
  endtask

  task automatic weight_expect(input logic [FLOW_BITS-1:0] flow, input logic [WINV_BITS-1:0] value);
    logic [WINV_BITS-1:0] read_value;
    weight_access(1'b0, flow, '0, read_value);
    if (read_value !== value) begin
      report_error($sformatf("weight of flow %0d read %0d, expected %0d", flow, read_value, value));
    end
  endtask

  task automatic weight_set(input logic [FLOW_BITS-1:0] flow, input logic [WINV_BITS-1:0] value);
    logic [WINV_BITS-1:0] unused;
    weight_access(1'b1, flow, value, unused);
  endtask

  task automatic wait_sweep();
    @(negedge clk);
    while (rst || sweep_busy) begin
      @(negedge clk);
    end
    idle(2);
  endtask

  // Moves V forward in steps below 2^16, leaving the scrub time between them.
  task automatic advance_vtime(input int distance);
    int remaining;
    remaining = distance;
    while (remaining > 0) begin
      int step;
      step = (remaining > 50000) ? 50000 : remaining;
      while (scrub_pause) begin
        @(negedge clk);
      end
      vtime_target = model_vtime + RANK_BITS'(step);
      vtime_push = 1'b1;
      idle(2);
      remaining -= step;
      idle(300);
    end

    // A result behind V leaves it where it is
    vtime_target = model_vtime - RANK_BITS'(1000);
    vtime_push = 1'b1;
    idle(3);
  endtask

  // A flow, then distance - 1 other flows, then the flow or its word partner
  // again, all back to back. The others sit in other banks.
  task automatic repeat_after(input int distance, input logic [FLOW_BITS-1:0] flow, input bit partner);
    send(flow, 14'(200 + 7 * distance));
    for (int k = 1; k < distance; k++) begin
      send(flow + FLOW_BITS'(k), 14'(300 + 11 * k));
    end
    send(partner ? flow ^ FLOW_BITS'(16) : flow, 14'(90 + distance));
  endtask

  task automatic random_traffic(input int count, input int flow_span, input int gap_percent);
    for (int i = 0; i < count; i++) begin
      logic [FLOW_BITS-1:0] flow;
      logic [LEN_BITS-1:0] len;
      while (scrub_pause) begin
        @(negedge clk);
      end
      flow = FLOW_BITS'($urandom_range(flow_span - 1));
      if ($urandom_range(3) == 0) begin
        flow = flow ^ FLOW_BITS'(16);
      end
      len = LEN_BITS'($urandom_range(1500, 64));
      if ($urandom_range(19) == 0) begin
        len = LEN_BITS'($urandom_range(16383));
      end
      send(flow, len);
      if ($urandom_range(99) < gap_percent) begin
        idle($urandom_range(3));
      end
    end
  endtask

  // TEST SEQUENCE
  logic [FLOW_BITS-1:0] flow_a;
  logic [FLOW_BITS-1:0] flow_b;
  logic [FLOW_BITS-1:0] flow_c;
  int before_release;

  initial begin
    model_reset();
    #1 core_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    wait_sweep();
    if (last_sweep_cycles != TABLE_WORDS) begin
      report_error($sformatf("sweep took %0d cycles", last_sweep_cycles));
    end
    weight_expect(12'd77, WINV_BITS'(WINV_RESET));

    // Interleaved flows with unequal lengths
    flow_a = 12'd5;
    flow_b = 12'd6;
    flow_c = 12'd7;
    send(flow_a, 14'd1500);
    send(flow_b, 14'd1000);
    send(flow_a, 14'd60);
    drain();
    send(flow_a, 14'd900);
    send(flow_b, 14'd100);
    send(flow_c, 14'd400);
    send(flow_a, 14'd64);
    drain();

    // One flow back to back, then partners f and f ^ 16
    repeat (12) send(12'd300, 14'd777);
    drain();
    for (int i = 0; i < 8; i++) begin
      send(12'd40, 14'(100 + 10 * i));
      send(12'd56, 14'(1400 - 10 * i));
    end
    send(12'd40, 14'd64);
    send(12'd56, 14'd64);
    send(12'd40, 14'd64);
    drain();

    // A flow returns after 0 to 6 others, so the write-back meets it in the
    // multiply stage, the operand register, the table stage, on its table read,
    // on a held read and after the table holds the new tag.
    for (int distance = 1; distance <= 7; distance++) begin
      repeat_after(distance, FLOW_BITS'(1024 + 32 * distance), 1'b0);
      repeat_after(distance, FLOW_BITS'(1280 + 32 * distance), 1'b1);
      drain();
    end

    // The same with grants withheld now and then, so the stages close up
    grant_percent = 35;
    for (int distance = 1; distance <= 7; distance++) begin
      repeat_after(distance, FLOW_BITS'(1536 + 32 * distance), 1'b0);
      repeat_after(distance, FLOW_BITS'(1536 + 32 * distance), 1'b0);
    end
    drain();
    grant_percent = 100;

    // The tree empties while V still waits for the last extracted rank. The
    // flow's next packet reaches the finish stage at every offset around it.
    for (int offset = 0; offset < 10; offset++) begin
      int rank_count;
      empty_tree();
      send(12'h2A5, 14'd900);
      drain();
      rank_count = ranks_checked;
      fork
        send(12'h2A5, 14'd100);
        begin
          idle(offset);
          extract_now = 1;
        end
      join
      drain();
      idle(4);
      if (ranks_checked != rank_count + 1) begin
        report_error("lag case lost its insert");
      end
      lag_cases++;
    end
    empty_tree();

    // Smallest increment: 72 x 14 >> 10 is 0 and is raised to 1
    weight_set(12'd2001, 14'd14);
    shift = 4'd10;
    repeat (4) send(12'd2001, 14'd72);
    drain();
    shift = SHIFT_BITS'(SHIFT_RESET);

    // Weight write with requests of that flow held in flight
    grant_percent = 0;
    repeat (5) send(12'd900, 14'd1000);
    weight_set(12'd900, 14'd1024);
    grant_percent = 100;
    drain();
    send(12'd900, 14'd1000);
    drain();
    weight_expect(12'd900, 14'd1024);
    weight_expect(12'd900 ^ 12'd16, WINV_BITS'(WINV_RESET));

    // Weight write with the pipeline moving
    fork
      repeat (30) send(12'd901, 14'd500);
      begin
        idle(9);
        weight_set(12'd901, 14'd64);
      end
    join
    drain();
    weight_expect(12'd901, 14'd64);

    // Largest length and weight, admission wait released by V
    extract_percent = 0;
    shift = 4'd0;
    weight_set(12'd2000, 14'h3fff);
    send(12'd2000, 14'h3fff);
    send(12'd2000, 14'h3fff);
    idle(20);
    before_release = ranks_checked;
    if (expected.size() != 1) begin
      report_error("second request of the largest increment was not held");
    end
    extract_percent = 100;
    drain();
    extract_percent = 0;
    if (ranks_checked != before_release + 1) begin
      report_error("held request was not released by V");
    end
    empty_tree();

    // Admission wait released by an empty tree with V standing still
    send(12'd2000, 14'h3fff);
    send(12'd2000, 14'h3fff);
    idle(20);
    if (expected.size() != 1) begin
      report_error("request beyond the window was not held");
    end
    drain_silently = 1'b1;
    idle(2);
    drain_silently = 1'b0;
    drain();
    shift = SHIFT_BITS'(SHIFT_RESET);

    // Stale tag of an idle flow while V moves past 2^17 and round the wrap
    send(12'd3000, 14'd1500);
    drain();
    empty_tree();
    advance_vtime(140000);
    send(12'd3000, 14'd1500);
    drain();
    advance_vtime(210000);
    send(12'd3000, 14'd1500);
    send(12'd3001, 14'd1500);
    drain();

    // Random traffic with back-pressure, extracts and weight changes
    grant_percent = 60;
    extract_percent = 45;
    fork
      random_traffic(RANDOM_REQUESTS / 2, 64, 30);
      begin
        for (int i = 0; i < 12; i++) begin
          idle($urandom_range(400, 100));
          weight_set(FLOW_BITS'($urandom_range(63)), WINV_BITS'($urandom_range(16383, 1)));
        end
      end
    join
    drain();
    grant_percent = 100;
    extract_percent = 70;
    shift = SHIFT_BITS'($urandom_range(11, 4));
    random_traffic(RANDOM_REQUESTS / 2, FLOWS, 5);
    drain();
    shift = SHIFT_BITS'($urandom_range(3, 0));
    random_traffic(200, 256, 20);
    drain();
    shift = SHIFT_BITS'(SHIFT_RESET);

    // Core reset in mid-traffic, sweep, then the same flows again
    grant_percent = 70;
    extract_percent = 40;
    fork
      random_traffic(400, 32, 0);
      begin
        idle(150);
        while (!(enq_valid && u_enqueue.enq_ready_q)) begin
          @(negedge clk);
        end
        #(HALF_LOW - RESET_LEAD);
        core_rst_n = 1'b0;
        idle(3);
        core_rst_n = 1'b1;
      end
    join
    drain();
    if (reset_in_transfer == 0) begin
      report_error("the reset did not fall in a valid and ready cycle");
    end
    if (last_sweep_cycles != TABLE_WORDS) begin
      report_error($sformatf("sweep after the core reset took %0d cycles", last_sweep_cycles));
    end
    weight_expect(12'd900, WINV_BITS'(WINV_RESET));
    flow_a = 12'd5;
    send(flow_a, 14'd1500);
    send(flow_b, 14'd1000);
    send(flow_a, 14'd60);
    random_traffic(300, 32, 10);
    drain();

    // SUMMARY
    $display("pifo_rank_unit_tb: %0d ranks checked, %0d wait cycles, %0d read collisions, %0d in-flight weight changes, %0d ranks from V on an empty path, %0d lag cases, %0d cycles",
             ranks_checked, waits_seen, collisions_seen, weight_hits_in_flight, path_empty_hits, lag_cases, cycles);
    $display("pifo_rank_unit_tb: write-back hits %0d on a table read, %0d in the table stage, %0d in the operand register, %0d in multiply stage 1",
             forward_incoming, forward_table, forward_operand, forward_multiply);
    if (forward_incoming == 0 || forward_table == 0 || forward_operand == 0 || forward_multiply == 0) begin
      report_error("a stage never met the write-back of its own flow");
    end
    if (errors != 0 || ranks_checked < RANDOM_REQUESTS) begin
      $display("pifo_rank_unit_tb FAIL: %0d errors", errors);
      $fatal(1, "pifo_rank_unit_tb failed");
    end
    $display("pifo_rank_unit_tb PASS");
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("pifo_rank_unit_tb FAIL: timeout");
    $fatal(1, "pifo_rank_unit_tb timed out");
  end

endmodule
