`timescale 1ns/1ps

module batik_pifo_scrub_tb;

  // RANK ARITHMETIC
  localparam longint RANK_RANGE = 64'd1 << 18;
  localparam longint WINDOW = 64'd1 << 16;
  localparam longint FAR_LIMIT = 64'd3 << 16;
  localparam longint INCREMENT_MAX = 65535;
  localparam int     CAPACITY = 4680;

  // REGISTER MAP
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] SHIFT_ADDRESS = 12'h008;
  localparam logic [11:0] FLOW_SELECT_ADDRESS = 12'h00C;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h010;
  localparam logic [11:0] OCCUPANCY_ADDRESS = 12'h014;
  localparam logic [11:0] VIRTUAL_TIME_ADDRESS = 12'h018;

  // FLOWS
  // Each row holds two probe flows, both halves of bank row % 16, so every
  // bank and half is probed in eight rows. Long flows are row * 32 + 2.
  localparam int ROWS = 128;
  localparam int KEEPER_FLOW = 3;
  localparam int HELPER_FLOW = 4;
  localparam int HELPER_WINV = 16383;
  localparam int DEFAULT_WINV = 256;
  localparam int PROBE_LENGTH = 1;
  localparam int LONG_LENGTH = 300;
  localparam int LONG_ROWS [2] = '{16, 80};

  // BOUNDS RUN
  // Half (row / 16) % 2 of each row holds the kept probe and the other half
  // the written probe, so both kinds meet every bank half. Edge probes sit in
  // bank 1 of every sixteenth row, so a move's visits can reach only one of
  // them. Each row also holds a late edge probe in half 1 of bank
  // (row + 8) % 16.
  localparam longint KEPT_TAG = 1;              // exactly 2^16 behind V at the hold
  localparam longint WRITTEN_TAG = 0;           // 2^16 + 1 behind
  localparam longint EDGE_TAG = 2;              // 3 x 2^16 behind after the move
  localparam longint HOLD_VTIME = 65537;
  localparam longint BOUND_MOVE = 131073;       // 2^17 + 1
  localparam int     MOVE_WINV = 3;
  localparam int     BOUND_LENGTH = 2;          // increment 512
  localparam int     LATE_EDGE_LENGTH = 1;      // increment 256
  localparam int     HOLDER_LENGTH = 200;       // helper increment 600
  localparam int     EDGE_PROBES = 8;

  // TIMING
  localparam int     PASS_WAIT = 400;           // idle core cycles, three scrub passes at one row a cycle
  localparam longint CYCLE_LIMIT = 30000;

  // CLOCKS AND RESETS
  real  core_period = 0.909;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.23;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // DESIGN PORTS
  logic        enq_valid = 1'b0;
  wire         enq_ready;
  logic [11:0] enq_flow = '0;
  logic [13:0] enq_len = '0;
  logic        deq_req_valid = 1'b0;
  wire         deq_req_ready;
  wire         deq_rsp_valid;
  wire  [11:0] deq_rsp_flow;
  wire  [17:0] deq_rsp_rank;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [16:0] scan_out;

  batik_pifo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_flow      (enq_flow),
    .enq_len       (enq_len),
    .deq_req_valid (deq_req_valid),
    .deq_req_ready (deq_req_ready),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_flow  (deq_rsp_flow),
    .deq_rsp_rank  (deq_rsp_rank),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),       // the only slave on the bus
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  string  test_name = "";
  int     errors = 0;
  longint core_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, message, core_cycle);
  endfunction

  function automatic longint ahead_of(input longint a, input longint b);
    return ((a - b) % RANK_RANGE + RANK_RANGE) % RANK_RANGE;
  endfunction

  function automatic longint increment(input int length, input int winv, input int shift);
    longint value;
    value = (longint'(length) * longint'(winv)) >> shift;
    if (value < 1) value = 1;
    if (value > INCREMENT_MAX) value = INCREMENT_MAX;
    return value;
  endfunction

  // CORE PORTS
  typedef struct {
    int flow;
    int length;
  } packet_t;

  typedef struct {
    int     flow;
    longint rank;                               // unwrapped
    longint cycle;
  } result_t;

  packet_t  send_queue [$];
  int       requests_wanted = 0;
  result_t  results [$];
  longint   vtime = 0;                          // unwrapped V, from the results
  longint   vtime_history [$];                  // V after each result of a drain

  always @(negedge core_clk) begin
    enq_valid = send_queue.size() != 0;
    if (enq_valid) begin
      enq_flow = 12'(send_queue[0].flow);
      enq_len = 14'(send_queue[0].length);
    end
    deq_req_valid = requests_wanted > 0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > CYCLE_LIMIT) begin
      fail("watchdog");
      $error("watchdog");
      $finish;
    end
    if (core_rst_n === 1'b1) begin
      if (enq_valid && enq_ready === 1'b1) void'(send_queue.pop_front());
      if (deq_req_valid && deq_req_ready === 1'b1) requests_wanted--;
      if (deq_rsp_valid === 1'b1) take_result(int'(deq_rsp_flow), deq_rsp_rank);
    end
  end

  // Results leave in rank order here, since every rank is admitted ahead of V.
  function automatic void take_result(input int flow, input logic [17:0] rank);
    result_t result;
    longint ahead;
    ahead = longint'($signed(18'(rank - vtime[17:0])));
    if (ahead < 0) fail($sformatf("flow %0d rank %0d left %0d behind V", flow, rank, -ahead));
    result.flow = flow;
    result.rank = vtime + ahead;
    result.cycle = core_cycle;
    results.push_back(result);
    if (ahead > 0) vtime = result.rank;
    vtime_history.push_back(vtime);
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic send(input int flow, input int length);
    packet_t packet;
    packet.flow = flow;
    packet.length = length;
    send_queue.push_back(packet);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (send_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d enqueues not accepted", send_queue.size()));
        send_queue.delete();
      end
    end
  endtask

  task automatic wait_results(input int total, input int limit);
    int waited;
    waited = 0;
    while (results.size() < total) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", total - results.size(), limit));
        requests_wanted = 0;
        return;
      end
    end
  endtask

  // AHB-LITE MASTER
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 4000);
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("%s of 0x%03h not answered OKAY", write ? "write" : "read", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input int value);
    logic [31:0] unused;
    bus(1'b1, address, 32'(value), unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bus(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input longint value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== 32'(value)) fail($sformatf("%s reads %0d, expected %0d", name, data, value));
  endtask

  task automatic set_weight(input int flow, input int winv);
    write_register(FLOW_SELECT_ADDRESS, flow);
    write_register(WEIGHT_ADDRESS, winv);
  endtask

  // RESET
  task automatic reset_block();
    logic [31:0] status;
    int waited;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    waited = 0;
    while (enq_ready !== 1'b1 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (enq_ready !== 1'b1) fail("enq_ready still low after the table sweep");

    waited = 0;
    do begin
      read_register(STATUS_ADDRESS, status);
      waited++;
    end while (status[0] !== 1'b0 && waited < 50);
    if (status[0] !== 1'b0) fail("STATUS.CORE_RESET stays high");
  endtask

  // MOVING V
  // Helper packets go back to back. Each one after the first waits on the
  // window until the one before has left, so V takes one step an extract,
  // as fast as a round trip allows.
  int     helper_winv;
  longint move_first_cycle;
  longint move_last_cycle;

  task automatic move_vtime(input int lengths [$]);
    longint expected;
    int start;
    expected = vtime;
    start = results.size();
    foreach (lengths[index]) send(HELPER_FLOW, lengths[index]);
    requests_wanted += lengths.size();
    wait_results(start + lengths.size(), 2000);
    if (results.size() < start + lengths.size()) return;
    foreach (lengths[index]) begin
      result_t result;
      result = results[start + index];
      expected += increment(lengths[index], helper_winv, 0);
      if (result.flow != HELPER_FLOW || result.rank != expected) begin
        fail($sformatf("helper step %0d gave flow %0d rank %0d, expected flow %0d rank %0d", index, result.flow,
                       result.rank % RANK_RANGE, HELPER_FLOW, expected % RANK_RANGE));
      end
    end
    move_first_cycle = results[start].cycle;
    move_last_cycle = results[results.size() - 1].cycle;
  endtask

  // V takes four steps of 16,383 with scrub passes between them, so a tag
  // left at V = 0 ends 65,532 behind V and is never far behind at a visit.
  task automatic move_vtime_slowly();
    for (int step = 0; step < 4; step++) begin
      move_vtime('{1});
      idle(PASS_WAIT);
    end
    expect_register(VIRTUAL_TIME_ADDRESS, vtime % RANK_RANGE, "VIRTUAL_TIME after the slow steps");
  endtask

  // PROBES
  function automatic int probe_flow(input int row, input int half);
    return row * 32 + half * 16 + row % 16;
  endfunction

  function automatic int long_flow(input int row);
    return row * 32 + 2;
  endfunction

  longint probe_vtime;
  longint rank_of [int];
  int     index_of [int];
  longint drain_cycles;
  int     misread_probes;
  int     misread_rows;
  int     stale_rows;
  bit     row_misread [ROWS];

  // The keeper goes first. With the tree and the path to the root empty a
  // request is stamped V + inc whatever its tag, which would hide a misread.
  task automatic send_probes(input bit with_long);
    probe_vtime = vtime;
    expect_register(VIRTUAL_TIME_ADDRESS, vtime % RANK_RANGE, "VIRTUAL_TIME before the probes");
    send(KEEPER_FLOW, PROBE_LENGTH);
    for (int row = 0; row < ROWS; row++) begin
      send(probe_flow(row, 0), PROBE_LENGTH);
      send(probe_flow(row, 1), PROBE_LENGTH);
    end
    if (with_long) foreach (LONG_ROWS[index]) send(long_flow(LONG_ROWS[index]), LONG_LENGTH);
    wait_sent();
    idle(40);
  endtask

  // One request for each entry
  task automatic drain(input int entries);
    int start;
    longint begin_cycle;
    start = results.size();
    begin_cycle = core_cycle;
    vtime_history.delete();
    vtime_history.push_back(vtime);
    requests_wanted += entries;
    wait_results(start + entries, 4 * entries + 40);
    drain_cycles = core_cycle - begin_cycle;
    idle(20);
    if (results.size() != start + entries) fail($sformatf("%0d results for %0d entries", results.size() - start, entries));

    rank_of.delete();
    index_of.delete();
    for (int index = start; index < results.size(); index++) begin
      if (rank_of.exists(results[index].flow)) fail($sformatf("flow %0d left twice", results[index].flow));
      rank_of[results[index].flow] = results[index].rank;
      index_of[results[index].flow] = index - start;
    end
    expect_register(OCCUPANCY_ADDRESS, 0, "OCCUPANCY after the drain");
    expect_register(VIRTUAL_TIME_ADDRESS, vtime % RANK_RANGE, "VIRTUAL_TIME after the drain");
  endtask

  function automatic bit rank_equal(input longint a, input longint b);
    return ahead_of(a, b) == 0;
  endfunction

  // Outcome of a probe whose flow held tag at the last visit that could write
  // it. 0 is read as not live (V + inc), 1 misread as live (tag + inc) and -1
  // neither. A misread needs the tag more than 3 x 2^16 behind V and F inside
  // the window.
  function automatic int probe_outcome(input int flow, input longint tag, input longint inc);
    longint behind;
    longint ahead;
    if (!rank_of.exists(flow)) begin
      fail($sformatf("flow %0d never left", flow));
      return -1;
    end
    behind = probe_vtime - tag;
    ahead = ahead_of(tag, probe_vtime);
    if (rank_equal(rank_of[flow], probe_vtime + inc)) return 0;
    if (behind > FAR_LIMIT && behind < RANK_RANGE && ahead + inc < WINDOW && rank_equal(rank_of[flow], tag + inc)) return 1;
    fail($sformatf("flow %0d rank %0d, expected V + inc = %0d%s", flow, rank_of[flow] % RANK_RANGE,
                   (probe_vtime + inc) % RANK_RANGE,
                   behind > FAR_LIMIT ? $sformatf(" or Flast + inc = %0d", (tag + inc) % RANK_RANGE) : ""));
    return -1;
  endfunction

  // A scrub visit compares and writes a whole row at one V, so both halves of
  // a row must read alike.
  task automatic check_probes(input longint tag);
    longint inc;
    inc = increment(PROBE_LENGTH, DEFAULT_WINV, 0);
    misread_probes = 0;
    misread_rows = 0;
    stale_rows = 0;
    if (!rank_of.exists(KEEPER_FLOW) || !rank_equal(rank_of[KEEPER_FLOW], probe_vtime + inc)) begin
      fail($sformatf("keeper flow %0d rank %0d, expected %0d", KEEPER_FLOW,
                     rank_of.exists(KEEPER_FLOW) ? rank_of[KEEPER_FLOW] % RANK_RANGE : -1, (probe_vtime + inc) % RANK_RANGE));
    end
    for (int row = 0; row < ROWS; row++) begin
      int outcome [2];
      for (int half = 0; half < 2; half++) begin
        outcome[half] = probe_outcome(probe_flow(row, half), tag, inc);
        if (outcome[half] == 1) misread_probes++;
      end
      if (outcome[0] >= 0 && outcome[1] >= 0 && outcome[0] != outcome[1]) fail($sformatf("row %0d halves read differently", row));
      row_misread[row] = outcome[0] == 1;
      if (outcome[0] == 0) stale_rows++;
      if (outcome[0] == 1) misread_rows++;
    end
  endtask

  // Rank of a request that waits in the finish stage from vtime_history[start]
  // on. It is admitted at the first V at which its tag is stale or F lies
  // inside the window, and the index of that V is returned in admitted.
  function automatic longint waiting_rank(input bit tag_live_possible, input longint tag, input longint inc,
                                          input int start, output int admitted);
    for (int index = start; index < vtime_history.size(); index++) begin
      longint now;
      longint ahead;
      now = vtime_history[index];
      ahead = ahead_of(tag, now);
      admitted = index;
      if (!tag_live_possible || ahead >= WINDOW) return now + inc;
      if (ahead + inc < WINDOW) return tag + inc;
    end
    admitted = vtime_history.size() - 1;
    return vtime_history[admitted] + inc;
  endfunction

  // TESTS
  // The table sweep leaves Flast = 0 in every half.
  task automatic start_test();
    reset_block();
    vtime = 0;
    results.delete();
    expect_register(VIRTUAL_TIME_ADDRESS, 0, "VIRTUAL_TIME after reset");
    write_register(SHIFT_ADDRESS, 0);
    helper_winv = HELPER_WINV;
    set_weight(HELPER_FLOW, helper_winv);
    idle(PASS_WAIT);
  endtask

  // Tags left 65,532 behind, then V moves 2 x 65,535 = 131,070 (under 2^17)
  // fast. An unvisited tag then lies 196,602 behind V and is still stale.
  task automatic run_unwritten();
    longint left;
    move_vtime_slowly();
    left = vtime;
    move_vtime('{5, 5});
    idle(10);
    send_probes(1'b0);
    drain(2 * ROWS + 1);
    check_probes(0);
    if (misread_probes != 0) fail($sformatf("%0d misreads with V %0d past the tags", misread_probes, probe_vtime));
    $display("unwritten: tags left %0d behind, then V moved %0d in %0d cycles", left, probe_vtime - left,
             move_last_cycle - move_first_cycle);
    $display("unwritten: %0d of %0d rows ranked V + inc, drain %0d cycles", stale_rows, ROWS, drain_cycles);
  endtask

  // V moves 81,918 past the tags and waits out scrub passes, which write V
  // into every tag. A further fast move of 147,453 would leave an unwritten
  // tag 229,371 behind (misread), but a written one only 147,453 (stale).
  task automatic run_rewritten();
    longint written;
    move_vtime('{5, 1});
    idle(PASS_WAIT);
    written = vtime;
    expect_register(VIRTUAL_TIME_ADDRESS, written % RANK_RANGE, "VIRTUAL_TIME after the first move");
    move_vtime('{5, 5, 1});
    idle(10);
    send_probes(1'b0);
    drain(2 * ROWS + 1);
    check_probes(written);
    if (misread_probes != 0) fail($sformatf("%0d misreads after the tags were written", misread_probes));
    $display("rewritten: tags written at V %0d, then V moved %0d in %0d cycles", written, probe_vtime - written,
             move_last_cycle - move_first_cycle);
    $display("rewritten: %0d of %0d rows ranked V + inc, drain %0d cycles", stale_rows, ROWS, drain_cycles);
  endtask

  // Tags left 65,532 behind, then V moves 3 x 65,535 = 196,605 in three
  // extracts, faster than a scrub pass. Rows visited while V was one or two
  // steps on are written and read as stale. The rest lie 262,137 behind V,
  // appear 7 ahead of it and are misread.
  task automatic run_misread();
    int waited;
    int after;
    longint left;
    int     move_cycles;
    longint inc;
    move_vtime_slowly();
    left = vtime;
    move_vtime('{5, 5, 5});
    move_cycles = int'(move_last_cycle - move_first_cycle);
    idle(10);
    send_probes(1'b1);
    drain(2 * ROWS + 1 + $size(LONG_ROWS));
    check_probes(0);
    if (misread_probes == 0) fail("no probe was misread, so every tag was written before V ran past it");

    // The scrub visits one row a cycle at best, and only rows visited while V
    // was one or two steps on are written.
    if (stale_rows > move_cycles + 2) begin
      fail($sformatf("%0d rows read as stale, more than the scrub visits in the %0d cycles of the move", stale_rows, move_cycles));
    end

    // A long flow shares its row's history with the probes. When misread it
    // fails the window and waits until V passes its tag.
    inc = increment(LONG_LENGTH, DEFAULT_WINV, 0);
    waited = 0;
    after = 0;
    foreach (LONG_ROWS[index]) begin
      int flow;
      bit matched;
      int admitted;
      longint expected;
      flow = long_flow(LONG_ROWS[index]);
      if (!rank_of.exists(flow)) continue;
      matched = 1'b0;
      admitted = 0;
      for (int start = after; start <= index_of[flow] && !matched; start++) begin
        expected = waiting_rank(row_misread[LONG_ROWS[index]], 0, inc, start, admitted);
        if (rank_equal(rank_of[flow], expected)) matched = 1'b1;
        if (index == 0) break;
      end
      if (!matched) begin
        fail($sformatf("long flow %0d (row %s) rank %0d, expected %0d", flow,
                       row_misread[LONG_ROWS[index]] ? "misread" : "written", rank_of[flow] % RANK_RANGE, expected % RANK_RANGE));
      end
      if (row_misread[LONG_ROWS[index]] && admitted > 0) waited++;
      if (admitted > CAPACITY) fail($sformatf("long flow %0d waited %0d extracts", flow, admitted));
      after = admitted;
    end
    if (waited == 0) fail("no long flow waited on the window");

    $display("misread: tags left %0d behind, then V moved %0d in %0d cycles", left, probe_vtime - left, move_cycles);
    $display("misread: %0d probes in %0d rows misread (Flast + inc), %0d rows ranked V + inc, %0d long flows waited, drain %0d cycles",
             misread_probes, misread_rows, stale_rows, waited, drain_cycles);
  endtask

  // BOUNDS
  function automatic int kept_half(input int row);
    return (row / 16) % 2;
  endfunction

  function automatic int edge_row(input int index);
    return index * 16 + 8;
  endfunction

  function automatic int edge_flow(input int index);
    return edge_row(index) * 32 + 1;
  endfunction

  function automatic int late_edge_flow(input int row);
    return row * 32 + 16 + (row + 8) % 16;
  endfunction

  task automatic expect_vtime(input longint planned, input string step);
    if (vtime != planned) fail($sformatf("V is %0d %s, planned %0d", vtime, step, planned));
    expect_register(VIRTUAL_TIME_ADDRESS, planned % RANK_RANGE, $sformatf("VIRTUAL_TIME %s", step));
  endtask

  task automatic expect_rank(input int flow, input longint rank, input string name);
    if (!rank_of.exists(flow)) fail($sformatf("%s flow %0d never left", name, flow));
    else if (!rank_equal(rank_of[flow], rank)) fail($sformatf("%s flow %0d rank %0d, expected %0d", name, flow,
                                                              rank_of[flow] % RANK_RANGE, rank % RANK_RANGE));
  endtask

  // Sends until the queue is empty or the port has taken nothing for 20
  // cycles, which a probe waiting on the window causes.
  task automatic wait_sent_or_held();
    int left;
    int still;
    left = send_queue.size();
    still = 0;
    while (send_queue.size() != 0 && still < 20) begin
      @(posedge core_clk);
      if (send_queue.size() == left) begin
        still++;
      end else begin
        still = 0;
        left = send_queue.size();
      end
    end
    idle(40);
  endtask

  // 0 for V + inc at the V the probe met, 1 for the misread tag + inc
  function automatic int bound_outcome(input int flow, input longint tag, input longint now, input longint inc);
    if (!rank_of.exists(flow)) begin
      fail($sformatf("flow %0d never left", flow));
      return -1;
    end
    if (rank_equal(rank_of[flow], now + inc)) return 0;
    if (rank_equal(rank_of[flow], tag + inc)) return 1;
    fail($sformatf("flow %0d rank %0d, expected V + inc = %0d or Flast + inc = %0d", flow, rank_of[flow] % RANK_RANGE,
                   (now + inc) % RANK_RANGE, (tag + inc) % RANK_RANGE));
    return -1;
  endfunction

  // Kept probes lie exactly 2^16 behind V at the hold, which is not far, and
  // written probes 2^16 + 1, which is. After a fast move of 2^17 + 1 a kept
  // tag lies 3 x 2^16 + 1 behind, appears 65,535 ahead and is misread, while
  // a written one lies 2^17 + 1 behind and is stale. Edge tags then lie
  // exactly 3 x 2^16 behind, which reads as stale and is far.
  task automatic run_bounds();
    longint inc;
    longint late_inc;
    longint held_vtime;
    longint opened_vtime;
    int     move_cycles;
    int     entries;
    int     early;
    bit     held;
    int     kept_misread;
    int     written_misread;
    int     stale_rows;
    bit     row_misread [ROWS];
    int     edge_unvisited;
    int     late_misread;
    int     late_written;
    longint now;

    // Tags at the reset SHIFT of 8, where the increment is the length
    write_register(SHIFT_ADDRESS, 8);
    for (int row = 0; row < ROWS; row++) begin
      send(probe_flow(row, kept_half(row)), int'(KEPT_TAG));
      send(late_edge_flow(row), int'(EDGE_TAG));
    end
    for (int index = 0; index < EDGE_PROBES; index++) send(edge_flow(index), int'(EDGE_TAG));
    wait_sent();
    idle(40);
    drain(2 * ROWS + EDGE_PROBES);
    for (int row = 0; row < ROWS; row++) begin
      expect_rank(probe_flow(row, kept_half(row)), KEPT_TAG, "kept probe");
      expect_rank(late_edge_flow(row), EDGE_TAG, "late edge probe");
    end
    for (int index = 0; index < EDGE_PROBES; index++) expect_rank(edge_flow(index), EDGE_TAG, "edge probe");
    expect_vtime(EDGE_TAG, "after the tags");
    write_register(SHIFT_ADDRESS, 0);

    // Hold
    move_vtime('{5});
    expect_vtime(HOLD_VTIME, "at the hold");
    helper_winv = MOVE_WINV;
    set_weight(HELPER_FLOW, helper_winv);
    idle(PASS_WAIT);
    held_vtime = vtime;
    expect_vtime(HOLD_VTIME, "after the hold");

    // Fast move of 49,149 + 49,149 + 32,775
    move_vtime('{16383, 16383, 10925});
    move_cycles = int'(move_last_cycle - move_first_cycle);
    idle(10);
    probe_vtime = vtime;
    expect_vtime(HOLD_VTIME + BOUND_MOVE, "after the move");

    // Probes
    // A misread probe waits on the window, since 65,535 + inc is outside it,
    // and the scrub visits rows meanwhile. One extract at the keeper's rank
    // lets it in. The helper's tag is V, so it ranks above the keeper under
    // any scrub rule and keeps the tree from draining, which would rank the
    // waiting probe V + inc. Late edge probes go last and meet V + 512, so
    // that a misread one (65,024 ahead) still fits the window with its 256.
    inc = increment(BOUND_LENGTH, DEFAULT_WINV, 0);
    late_inc = increment(LATE_EDGE_LENGTH, DEFAULT_WINV, 0);
    send(KEEPER_FLOW, BOUND_LENGTH);
    send(HELPER_FLOW, HOLDER_LENGTH);
    for (int index = 0; index < EDGE_PROBES; index++) send(edge_flow(index), BOUND_LENGTH);
    for (int row = 0; row < ROWS; row++) begin
      send(probe_flow(row, 0), BOUND_LENGTH);
      send(probe_flow(row, 1), BOUND_LENGTH);
    end
    for (int row = 0; row < ROWS; row++) send(late_edge_flow(row), LATE_EDGE_LENGTH);
    entries = send_queue.size();
    wait_sent_or_held();
    held = send_queue.size() != 0;
    early = results.size();
    requests_wanted++;
    wait_results(early + 1, 200);
    opened_vtime = vtime;
    wait_sent();
    idle(40);
    drain(entries - 1);
    if (early < results.size()) begin
      if (rank_of.exists(results[early].flow)) fail($sformatf("flow %0d left twice", results[early].flow));
      rank_of[results[early].flow] = results[early].rank;
    end

    // Probes met V until the first misread one waited, and V + inc after it
    expect_rank(KEEPER_FLOW, probe_vtime + inc, "keeper");
    expect_rank(HELPER_FLOW, probe_vtime + increment(HOLDER_LENGTH, helper_winv, 0), "helper");
    for (int index = 0; index < EDGE_PROBES; index++) expect_rank(edge_flow(index), probe_vtime + inc, "edge probe 3 x 2^16 behind");
    kept_misread = 0;
    written_misread = 0;
    stale_rows = 0;
    now = probe_vtime;
    for (int row = 0; row < ROWS; row++) begin
      for (int half = 0; half < 2; half++) begin
        int outcome;
        bit kept;
        kept = half == kept_half(row);
        outcome = bound_outcome(probe_flow(row, half), kept ? KEPT_TAG : WRITTEN_TAG, now, inc);
        if (kept && outcome == 0) stale_rows++;
        if (kept && outcome == 1) kept_misread++;
        if (!kept && outcome == 1) written_misread++;
        if (kept) row_misread[row] = outcome == 1;
        if (outcome == 1) now = opened_vtime;
      end
    end
    if (kept_misread == 0) fail("no probe left exactly 2^16 behind was misread, so the scrub wrote it at the hold");
    if (written_misread != 0) fail($sformatf("%0d probes left 2^16 + 1 behind were misread, so the scrub left them at the hold", written_misread));
    if (held && kept_misread + written_misread == 0) fail("the enqueue port stopped with no probe misread");
    if (opened_vtime != probe_vtime + inc) fail($sformatf("first extract moved V to %0d, expected %0d", opened_vtime, probe_vtime + inc));
    if (stale_rows > move_cycles + 2) begin
      fail($sformatf("%0d rows read as stale, more than the scrub visits in the %0d cycles of the move", stale_rows, move_cycles));
    end
    edge_unvisited = 0;
    for (int index = 0; index < EDGE_PROBES; index++) if (row_misread[edge_row(index)]) edge_unvisited++;
    if (edge_unvisited == 0) fail("no edge probe sits in a row whose kept probe was misread");

    // A late edge probe in a row that the move did not visit is stale only
    // when the scrub wrote V into it while the probes waited.
    late_misread = 0;
    late_written = 0;
    for (int row = 0; row < ROWS; row++) begin
      int outcome;
      outcome = bound_outcome(late_edge_flow(row), EDGE_TAG, now, late_inc);
      if (outcome == 1 && !row_misread[row]) fail($sformatf("late edge probe misread in row %0d, which the move visited", row));
      if (outcome == 1) late_misread++;
      if (outcome == 0 && row_misread[row]) late_written++;
    end
    if (late_written == 0) fail("no late edge probe was written while the probes waited, so tags 3 x 2^16 behind were left");

    $display("bounds: kept tags %0d and written tags %0d behind V %0d for %0d idle cycles, then V moved %0d in %0d cycles", held_vtime - KEPT_TAG,
             held_vtime - WRITTEN_TAG, held_vtime, PASS_WAIT, probe_vtime - held_vtime, move_cycles);
    $display("bounds: %0d of %0d kept probes misread (Flast + inc), %0d of %0d written probes misread, %0d rows ranked V + inc, drain %0d cycles",
             kept_misread, ROWS, written_misread, ROWS, stale_rows, drain_cycles);
    $display("bounds: %0d edge probes %0d behind ranked V + inc, %0d of them in rows the move did not visit", EDGE_PROBES,
             probe_vtime - EDGE_TAG, edge_unvisited);
    $display("bounds: late edge probes, %0d written at %0d behind while the probes waited, %0d misread at V + %0d",
             late_written, probe_vtime - EDGE_TAG, late_misread, opened_vtime - probe_vtime);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_test();
    case (test_name)
      "unwritten": run_unwritten();
      "rewritten": run_rewritten();
      "misread": run_misread();
      "bounds": run_bounds();
      default: fail("unknown test");
    endcase
    if (send_queue.size() != 0 || requests_wanted != 0) fail("stimulus left over");
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench checks failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
