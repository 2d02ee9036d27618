`timescale 1ns/1ps

module batik_pifo_overrun_tb;

  // RANK ARITHMETIC
  localparam longint RANK_RANGE = 64'd1 << 18;
  localparam longint WINDOW = 64'd1 << 16;
  localparam longint INCREMENT_MAX = 65535;
  localparam longint RECORD_UNIT = 4096;         // resolution of the pass records of V

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] SHIFT_ADDRESS = 12'h008;
  localparam logic [11:0] FLOW_SELECT_ADDRESS = 12'h00C;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h010;
  localparam logic [11:0] OCCUPANCY_ADDRESS = 12'h014;
  localparam logic [11:0] VIRTUAL_TIME_ADDRESS = 12'h018;
  localparam logic [11:0] SCRUB_STATUS_ADDRESS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5049_4608;

  // FLOWS
  localparam int     KEEPER_FLOW = 3;            // winv 1, so the increment is the length
  localparam int     HELPER_FLOW = 4;            // largest winv, moves V by up to 65,535 an extract
  localparam int     GATE_FLOW = 5;              // g, its second entry fails the window
  localparam int     SPACER_FLOW = 6;
  localparam int     BACKLOG_FLOW = 9;
  localparam int     WAITER_FLOW = 200;          // f
  localparam int     FILLER_FLOWS [2] = '{70, 101};
  localparam int     MAX_WINV = 16383;

  // TIMING
  localparam int     PASS_WAIT = 400;            // idle core cycles, three scrub passes at one row a cycle
  localparam int     ACCESS_LIMIT = 400;         // fabric cycles a data phase may take
  localparam longint CYCLE_LIMIT = 60000;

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
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [16:0] scan_out;

  // HREADY is the block's own in its data phase, and high otherwise as if
  // another slave had answered at once.
  logic data_phase_ours = 1'b0;
  assign ahb_hready = data_phase_ours ? ahb_hreadyout : 1'b1;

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
    .ahb_hready    (ahb_hready),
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

  function automatic longint increment(input int length, input int winv, input int shift);
    longint value;
    value = (longint'(length) * longint'(winv)) >> shift;
    if (value < 1) value = 1;
    if (value > INCREMENT_MAX) value = INCREMENT_MAX;
    return value;
  endfunction

  function automatic longint unit_of(input longint value);
    return value / RECORD_UNIT;
  endfunction

  function automatic string answer(input bit error);
    string text;
    text = error ? "ERROR" : "OKAY";
    return text;
  endfunction

  // CORE PORTS
  // Inputs change at the falling edge and outputs are sampled at the rising
  // one. A core reset drops every entry and request, and V returns to 0.
  typedef struct {
    int flow;
    int length;
  } packet_t;

  packet_t send_queue [$];
  int      requests_wanted = 0;
  int      enqueued = 0;                        // since the last core reset
  int      requested = 0;
  int      result_count = 0;
  int      result_flow [$];
  longint  result_rank [$];                     // unwrapped
  longint  vtime = 0;                           // unwrapped V, from the results
  longint  vtime_at [$];                        // V at each core cycle while recording
  bit      recording = 1'b0;
  bit      core_held = 1'b1;
  longint  core_release = -1;                   // last core cycle before core_rst_n rose
  longint  sweep_end = -1;                      // first cycle of enq_ready high after it

  // Random traffic
  bit      traffic = 1'b0;
  int      enqueue_percent = 100;
  int      request_percent = 100;
  int      traffic_flows [$];
  int      length_min = 64;
  int      length_max = 1518;

  task automatic drive_core();
    if (send_queue.size() == 0 && traffic && $urandom_range(99) < enqueue_percent) begin
      packet_t packet;
      packet.flow = traffic_flows[$urandom_range(traffic_flows.size() - 1)];
      packet.length = $urandom_range(length_max, length_min);
      send_queue.push_back(packet);
    end
    enq_valid = send_queue.size() != 0;
    if (enq_valid) begin
      enq_flow = 12'(send_queue[0].flow);
      enq_len = 14'(send_queue[0].length);
    end
    deq_req_valid = requests_wanted > 0 || (traffic && $urandom_range(99) < request_percent);
  endtask

  task automatic sample_core();
    core_cycle++;
    if (core_cycle > CYCLE_LIMIT) begin
      fail("watchdog");
      $error("watchdog");
      $finish;
    end
    if (core_rst_n !== 1'b1) begin
      send_queue.delete();
      requests_wanted = 0;
      enqueued = 0;
      requested = 0;
      result_count = 0;
      vtime = 0;
      core_held = 1'b1;
    end else begin
      if (core_held) core_release = core_cycle - 1;
      core_held = 1'b0;
      if (enq_ready === 1'b1 && sweep_end < core_release) sweep_end = core_cycle;
      if (enq_valid && enq_ready === 1'b1) begin
        void'(send_queue.pop_front());
        enqueued++;
      end
      if (deq_req_valid && deq_req_ready === 1'b1) begin
        if (requests_wanted > 0) requests_wanted--;
        requested++;
      end
      if (deq_rsp_valid === 1'b1) take_result(int'(deq_rsp_flow), deq_rsp_rank);
    end
    if (recording) vtime_at.push_back(vtime);
  endtask

  always @(negedge core_clk) drive_core();

  always @(posedge core_clk) sample_core();

  // A live rank lies less than 2^16 behind V, and V only moves forward.
  function automatic void take_result(input int flow, input logic [17:0] rank);
    longint ahead;
    if ($isunknown(rank)) fail($sformatf("flow %0d left with an unknown rank", flow));
    ahead = longint'($signed(18'(rank - vtime[17:0])));
    if (ahead <= -WINDOW) fail($sformatf("flow %0d rank %0d left %0d behind V", flow, rank, -ahead));
    result_flow.push_back(flow);
    result_rank.push_back(vtime + ahead);
    result_count++;
    if (ahead > 0) vtime = vtime + ahead;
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
    while (result_count < total) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", total - result_count, limit));
        requests_wanted = 0;
        return;
      end
    end
  endtask

  // One request for every entry left
  task automatic drain_all(input int limit);
    traffic = 1'b0;
    wait_sent();
    idle(20);
    requests_wanted = enqueued - requested;
    wait_results(enqueued, limit);
    idle(20);
    if (requests_wanted != 0 || result_count != enqueued) fail($sformatf("%0d of %0d entries left", result_count, enqueued));
  endtask

  // AHB-LITE MASTER
  // Inputs change at the falling edge of fabric_clk. A read drives HWDATA
  // with ones, which the block must ignore.
  localparam logic [31:0] READ_FILL = 32'hFFFF_FFFF;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;                       // fabric reset in the data phase
    int          waits;
  } response_t;

  task automatic drive_address(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // From the falling edge after the rising edge that took the address phase
  task automatic data_phase(input logic [31:0] data, output response_t response);
    bit error_first;
    ahb_hwdata = data;
    data_phase_ours = 1'b1;
    response.data = '0;
    response.error = 1'b0;
    response.aborted = 1'b0;
    response.waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        response.aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("unknown ahb_hresp");
        response.error = ahb_hresp === 1'b1;
        if (response.error && !error_first) fail("ERROR response without its first cycle");
        response.data = ahb_hrdata;
        break;
      end
      if (ahb_hresp === 1'b1) error_first = 1'b1;
      else if (error_first) fail("ahb_hresp fell inside an ERROR response");
      response.waits++;
      if (response.waits > ACCESS_LIMIT) begin
        fail($sformatf("data phase not ended after %0d fabric cycles", response.waits));
        break;
      end
    end
    @(negedge fabric_clk);
    data_phase_ours = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                          output response_t response);
    @(negedge fabric_clk);
    drive_address(write, address, size);
    @(negedge fabric_clk);
    drive_idle();
    data_phase(write ? data : READ_FILL, response);
  endtask

  // The second address phase is driven in the first data phase and taken at its last edge.
  task automatic transfer_pair(input bit write_first, input logic [11:0] address_first, input logic [31:0] data_first,
                               input bit write_second, input logic [11:0] address_second, input logic [31:0] data_second,
                               output bit error_first, output response_t second);
    int waits;
    @(negedge fabric_clk);
    drive_address(write_first, address_first, 3'd2);
    @(negedge fabric_clk);
    ahb_hwdata = write_first ? data_first : READ_FILL;
    data_phase_ours = 1'b1;
    drive_address(write_second, address_second, 3'd2);
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        error_first = ahb_hresp === 1'b1;
        break;
      end
      waits++;
      if (waits > ACCESS_LIMIT) begin
        fail("first data phase of a pair not ended");
        break;
      end
    end
    @(negedge fabric_clk);
    drive_idle();
    data_phase(write_second ? data_second : READ_FILL, second);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    response_t response;
    transfer(1'b1, address, 3'd2, value, response);
    if (response.error || response.aborted) fail($sformatf("write of 0x%03h not answered OKAY", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    response_t response;
    transfer(1'b0, address, 3'd2, 32'h0, response);
    if (response.error || response.aborted) fail($sformatf("read of 0x%03h not answered OKAY", address));
    if ($isunknown(response.data)) fail($sformatf("read of 0x%03h returned unknown bits", address));
    value = response.data;
  endtask

  task automatic expect_register(input logic [11:0] address, input longint value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== 32'(value)) fail($sformatf("%s reads %0d, expected %0d", name, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string name);
    response_t response;
    transfer(write, address, size, 32'h1, response);
    if (!response.error || response.aborted) fail($sformatf("%s not answered ERROR", name));
  endtask

  task automatic set_weight(input int flow, input int winv);
    write_register(FLOW_SELECT_ADDRESS, 32'(flow));
    write_register(WEIGHT_ADDRESS, 32'(winv));
  endtask

  // SCRUB STATUS
  task automatic read_late(output bit late);
    logic [31:0] data;
    read_register(SCRUB_STATUS_ADDRESS, data);
    if (data[31:1] !== '0) fail($sformatf("SCRUB_STATUS reads 0x%08h, bits [31:1] not 0", data));
    late = data[0];
  endtask

  task automatic expect_late(input bit value, input string step);
    bit late;
    read_late(late);
    if (late !== value) fail($sformatf("LATE reads %0d %s, expected %0d", late, step, value));
  endtask

  task automatic clear_late();
    write_register(SCRUB_STATUS_ADDRESS, 32'h1);
  endtask

  // RESETS
  task automatic wait_status_clear();
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_register(STATUS_ADDRESS, status);
      waited++;
    end while (status !== 32'h0 && waited < 50);
    if (status !== 32'h0) fail("STATUS.CORE_RESET stays high");
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (enq_ready !== 1'b1 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (enq_ready !== 1'b1) fail("enq_ready still low after the table sweep");
    wait_status_clear();
  endtask

  task automatic reset_block();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Asserted and released 0.5 ns after a rising edge
  task automatic fabric_reset_assert();
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b0;
    drive_idle();
    data_phase_ours = 1'b0;
  endtask

  task automatic fabric_reset_release(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
  endtask

  // MOVING V
  // Packets of one flow go back to back. Each one after the first waits on
  // the window until the one before has left, so V takes one step an extract.
  task automatic move_vtime(input int flow, input int winv, input int lengths [$]);
    longint expected;
    int start;
    expected = vtime;
    start = result_count;
    foreach (lengths[index]) send(flow, lengths[index]);
    requests_wanted += lengths.size();
    wait_results(start + lengths.size(), 2000);
    if (result_count < start + lengths.size()) return;
    foreach (lengths[index]) begin
      int last;
      last = result_flow.size() - lengths.size() + index;
      expected += increment(lengths[index], winv, 0);
      if (result_flow[last] != flow || result_rank[last] != expected) begin
        fail($sformatf("step %0d of a move gave flow %0d rank %0d, expected flow %0d rank %0d", index, result_flow[last],
                       result_rank[last] % RANK_RANGE, flow, expected % RANK_RANGE));
      end
    end
  endtask

  // Steps of 65,535 and of multiples of 16,383, and the rest in one keeper step
  task automatic move_to(input longint target);
    longint remaining;
    longint step;
    int coarse [$];
    remaining = target - vtime;
    step = longint'(MAX_WINV);
    while (remaining > INCREMENT_MAX) begin
      coarse.push_back(5);
      remaining -= INCREMENT_MAX;
    end
    if (remaining >= step) begin
      coarse.push_back(int'(remaining / step));
      remaining -= (remaining / step) * step;
    end
    if (coarse.size() != 0) move_vtime(HELPER_FLOW, MAX_WINV, coarse);
    if (remaining > 0) move_vtime(KEEPER_FLOW, 1, '{int'(remaining)});
  endtask

  task automatic expect_vtime(input longint planned, input string step);
    if (vtime != planned) fail($sformatf("V is %0d %s, planned %0d", vtime, step, planned));
    expect_register(VIRTUAL_TIME_ADDRESS, planned % RANK_RANGE, $sformatf("VIRTUAL_TIME %s", step));
  endtask

  // Weights of the flows that move V and stall, at SHIFT 0
  task automatic set_weights();
    write_register(SHIFT_ADDRESS, 0);
    set_weight(HELPER_FLOW, MAX_WINV);
    set_weight(GATE_FLOW, MAX_WINV);
    set_weight(KEEPER_FLOW, 1);
  endtask

  // A move of 196,605 from a V that the records hold. Three passes later
  // the condition has ended and LATE stays set on its own.
  task automatic set_late();
    set_weights();
    move_vtime(HELPER_FLOW, MAX_WINV, '{5, 5, 5});
    idle(PASS_WAIT);
    expect_late(1'b1, "after a move of 196,605 and three passes");
  endtask

  // STALLED ENTRIES
  // The keeper ranks V + 2 and the gate's first entry V + 16,383. The gate's
  // second entry, F = V + 81,918, fails the window in the finish stage, and
  // two fillers and the waiter f stop behind it, f in the table stage. The
  // first extract takes the keeper and moves V by 2, the second the gate's
  // first entry, which lets the rest in.
  localparam int STALLED = 6;

  longint stall_vtime;

  task automatic stall_gate();
    stall_vtime = vtime;
    send(KEEPER_FLOW, 2);
    send(GATE_FLOW, 1);
    send(GATE_FLOW, 5);
    wait_sent();
  endtask

  task automatic stall_followers();
    send(FILLER_FLOWS[0], 1);
    send(FILLER_FLOWS[1], 1);
    send(WAITER_FLOW, 1);
    wait_sent();
    idle(20);
    expect_register(OCCUPANCY_ADDRESS, 2, "OCCUPANCY with the gate's second entry held");
  endtask

  task automatic stall_entries();
    stall_gate();
    stall_followers();
  endtask

  task automatic release_keeper();
    int start;
    start = result_count;
    requests_wanted++;
    wait_results(start + 1, 200);
    idle(20);
    if (result_flow[result_flow.size() - 1] != KEEPER_FLOW) fail("the first extract of the stall was not the keeper");
    expect_vtime(stall_vtime + 2, "after the keeper");
  endtask

  function automatic longint waiter_rank();
    for (int index = result_flow.size() - 1; index >= 0; index--) if (result_flow[index] == WAITER_FLOW) return result_rank[index];
    return -1;
  endfunction

  // TESTS
  task automatic start_test();
    reset_block();
    expect_late(1'b0, "after reset");
    expect_register(VIRTUAL_TIME_ADDRESS, 0, "VIRTUAL_TIME after reset");
  endtask

  // Tag 1 for the waiter and V = 2, at SHIFT 8 where the increment is the length
  task automatic set_waiter_tag();
    write_register(SHIFT_ADDRESS, 8);
    send(WAITER_FLOW, 1);
    send(SPACER_FLOW, 2);
    wait_sent();
    idle(20);
    requests_wanted += 2;
    wait_results(2, 200);
    idle(10);
    expect_vtime(2, "after the waiter's tag");
    write_register(SHIFT_ADDRESS, 0);
  endtask

  // E1
  // V holds at 65,537 for three passes, so the waiter's tag of 1, exactly
  // 2^16 behind, is left. V then moves 131,071 to 196,608 in one pass, the
  // waiter reads tag 1 and waits behind the gate while the scrub could end
  // two passes, and an extract moves V by 2. The tag copy then lies 196,609
  // behind V, which reads as live, so LATE must be set.
  task automatic run_e1();
    bit late_moved;
    set_weights();
    set_waiter_tag();
    move_vtime(HELPER_FLOW, MAX_WINV, '{5});
    expect_vtime(65537, "at the hold");
    idle(PASS_WAIT);
    expect_late(1'b0, "after the hold");
    move_vtime(HELPER_FLOW, MAX_WINV, '{5, 5, 0});
    idle(10);
    expect_vtime(196608, "after the move");
    read_late(late_moved);
    stall_entries();
    idle(PASS_WAIT);
    release_keeper();
    expect_late(1'b1, "after the keeper's extract");
    drain_all(400);
    $display("e1: V held at 65537, moved to 196608 (LATE %0d after the move), waited %0d cycles, then moved by 2",
             late_moved, PASS_WAIT);
    $display("e1: waiter rank %0d after V passed %0d (tag 1 + increment 256 = 257 is a misread)", waiter_rank() % RANK_RANGE,
             stall_vtime + 2);
  endtask

  // E1 AT THE BOUND
  // V holds one past a record step (unit * 4096 + 1), so that a move of
  // 131,070 ends 31 record steps on and nothing fires. The extract of 2
  // then puts V exactly 2^17 past the hold. That fires only while the
  // record of the hold is still in use, so the pass end after the waiter's
  // read must have marked the stalled entries and no later pass may end.
  task automatic run_bound_case();
    longint hold;
    hold = 16 * RECORD_UNIT + 1;
    set_weights();
    set_waiter_tag();
    move_vtime(HELPER_FLOW, MAX_WINV, '{5});
    expect_vtime(hold, "at the hold");
    idle(PASS_WAIT);
    expect_late(1'b0, "after the hold");
    move_vtime(HELPER_FLOW, MAX_WINV, '{5, 5});
    idle(10);
    expect_vtime(hold + 131070, "after the move");
    expect_late(1'b0, "after a move of 31 record steps");
    stall_entries();
    idle(PASS_WAIT);
    expect_late(1'b0, "while the stalled entries wait");
    release_keeper();
    expect_late(1'b1, "after V reached 2^17 past the hold");
    drain_all(400);
    $display("e1_edge: hold %0d (record 16), move to %0d, LATE 0 through %0d waiting cycles, 1 at %0d", hold,
             hold + 131070, PASS_WAIT, hold + 131072);
  endtask

  // The hold sits at record 47 now, the complement of 16. A first stall
  // at the hold freezes the records there. Its release lets the held pass
  // end at once, with V at the gate's first entry (record 51). V then goes
  // to 31 record steps past the hold and the gate stalls again, both well
  // inside the next pass, so that its pass end marks the gate's entry
  // alone. The other three entries arrive after that pass end and must
  // leave the mark in place. The marked entry must compare V with the hold,
  // two pass ends back, and not with record 51.
  task automatic run_staged_case();
    longint hold;
    longint released;
    int start;
    hold = 47 * RECORD_UNIT + 1;
    set_weights();
    move_to(hold);
    idle(10);
    expect_late(1'b1, "after a move of more than 2^17 from 0");
    expect_vtime(hold, "at the hold");
    idle(PASS_WAIT);
    clear_late();
    expect_late(1'b0, "after the hold and a clearing write");

    stall_entries();
    idle(PASS_WAIT);
    release_keeper();
    start = result_count;
    requests_wanted++;
    wait_results(start + 1, 200);
    released = vtime;
    if (released != hold + longint'(MAX_WINV)) fail($sformatf("V is %0d after the gate's first entry", released));
    idle(25);
    start = result_count;
    requests_wanted += STALLED - 2;
    wait_results(start + STALLED - 2, 200);
    move_to((47 + 32) * RECORD_UNIT - 2);
    stall_gate();
    idle(200);
    stall_followers();
    idle(PASS_WAIT);
    expect_late(1'b0, "while the second stall waits");
    release_keeper();
    expect_late(1'b1, "after V reached 2^17 past the hold");
    drain_all(400);
    $display("e1_edge: hold %0d (record 47), pass end at %0d (record %0d), move to %0d, LATE 1 at %0d", hold, released,
             unit_of(released), (47 + 32) * RECORD_UNIT - 2, (47 + 32) * RECORD_UNIT);
  endtask

  task automatic run_e1_edge();
    run_bound_case();
    start_test();
    run_staged_case();
  endtask

  // WORKLOAD
  // Both streams always valid on 256 flows at the default weights, as the
  // block's own workload run drives them
  localparam int WORKLOAD_CYCLES = 20000;
  localparam int WORKLOAD_READS = 10;
  localparam int TWO_PASSES = 600;               // two scrub passes at the full operation rate, with margin

  task automatic run_workload();
    longint most;
    longint start;
    int     operations;
    for (int index = 0; index < 256; index++) traffic_flows.push_back((index * 1103 + 37) % 4096);
    length_min = 64;
    length_max = 1518;
    enqueue_percent = 100;
    request_percent = 0;
    traffic = 1'b1;
    while (enqueued < 1500) @(posedge core_clk);
    request_percent = 100;
    recording = 1'b1;
    start = core_cycle;
    operations = enqueued + requested;
    for (int read = 0; read < WORKLOAD_READS; read++) begin
      idle(WORKLOAD_CYCLES / WORKLOAD_READS);
      expect_late(1'b0, $sformatf("at core cycle %0d of the workload", core_cycle - start));
    end
    operations = enqueued + requested - operations;
    recording = 1'b0;
    drain_all(8000);
    expect_late(1'b0, "after the drain");
    most = 0;
    for (int index = TWO_PASSES; index < vtime_at.size(); index++) begin
      if (vtime_at[index] - vtime_at[index - TWO_PASSES] > most) most = vtime_at[index] - vtime_at[index - TWO_PASSES];
    end
    $display("workload: %0d operations in %0d cycles, V moved %0d, at most %0d in %0d cycles", operations,
             core_cycle - start, vtime_at[vtime_at.size() - 1] - vtime_at[0], most, TWO_PASSES);
  endtask

  // BACKLOG
  // One flow is served at the line rate, a 1,500-byte packet every 33 core
  // cycles (45 bytes a cycle), with two packets queued ahead. V then moves
  // 1,500 x winv / 2^8 a packet. At scale 8 V moves about 100,000 in two
  // passes and LATE must stay 0. At scale 14 it moves about 175,000 and
  // LATE must rise. At the largest winv and SHIFT 0, with the flow held
  // only by the window, it rises at once.
  localparam int PACKET = 1500;
  localparam int PACKET_CYCLES = 33;
  localparam int BACKLOG_PACKETS = 80;

  longint rose_after;
  longint last_clear;

  task automatic serve_backlog(input int winv, input bit must_rise);
    bit done;
    longint start;
    write_register(SHIFT_ADDRESS, 8);
    set_weight(BACKLOG_FLOW, winv);
    send(BACKLOG_FLOW, PACKET);
    send(BACKLOG_FLOW, PACKET);
    wait_sent();
    idle(20);
    start = core_cycle;
    rose_after = -1;
    last_clear = -1;
    done = 1'b0;
    fork
      begin
        for (int packet = 0; packet < BACKLOG_PACKETS; packet++) begin
          send(BACKLOG_FLOW, PACKET);
          requests_wanted++;
          idle(PACKET_CYCLES);
        end
        done = 1'b1;
      end
      begin
        bit late;
        while (!done && rose_after < 0) begin
          read_late(late);
          if (late) rose_after = core_cycle - start;
          else last_clear = core_cycle - start;
        end
      end
    join
    drain_all(400);
    if (must_rise && rose_after < 0) fail($sformatf("LATE stayed 0 at winv %0d", winv));
    if (!must_rise && rose_after >= 0) fail($sformatf("LATE rose at winv %0d, %0d cycles in", winv, rose_after));
  endtask

  task automatic run_backlog();
    int start;
    serve_backlog(8 * 256, 1'b0);
    $display("backlog: scale 8 (winv 2048, SHIFT 8), %0d packets in %0d cycles, V at %0d, LATE 0 throughout",
             BACKLOG_PACKETS, BACKLOG_PACKETS * PACKET_CYCLES, vtime);
    serve_backlog(14 * 256, 1'b1);
    $display("backlog: scale 14 (winv 3584, SHIFT 8), LATE 0 at cycle %0d and 1 at cycle %0d of the backlog, V at %0d",
             last_clear, rose_after, vtime);
    idle(PASS_WAIT);
    clear_late();
    expect_late(1'b0, "cleared after the backlog");

    write_register(SHIFT_ADDRESS, 0);
    set_weight(BACKLOG_FLOW, MAX_WINV);
    start = result_count;
    for (int packet = 0; packet < 40; packet++) send(BACKLOG_FLOW, PACKET);
    requests_wanted += 40;
    rose_after = -1;
    fork
      wait_results(start + 40, 2000);
      begin
        bit late;
        longint begin_cycle;
        begin_cycle = core_cycle;
        do begin
          read_late(late);
          if (late) rose_after = core_cycle - begin_cycle;
        end while (!late && result_count < start + 40);
      end
    join
    if (rose_after < 0) fail("LATE stayed 0 at the largest weight scale");
    $display("backlog: scale 16383 (winv 16383, SHIFT 0), LATE 1 at cycle %0d, V at %0d", rose_after, vtime);
  endtask

  // CLEAR
  // LATE is set by a move of 196,605 from 0 and stays after the condition
  // has ended. Then a persistent condition: V moves 196,605 again and the
  // stalled entries hold the records, so the event is present in the cycle
  // of every clearing write.
  task automatic expect_settings(input longint shift, input string step);
    expect_register(SHIFT_ADDRESS, shift, $sformatf("SHIFT %s", step));
    write_register(FLOW_SELECT_ADDRESS, KEEPER_FLOW);
    expect_register(WEIGHT_ADDRESS, 1, $sformatf("WEIGHT of the keeper %s", step));
    expect_register(VIRTUAL_TIME_ADDRESS, vtime % RANK_RANGE, $sformatf("VIRTUAL_TIME %s", step));
  endtask

  task automatic run_clear();
    bit late;
    set_weights();
    clear_late();
    expect_late(1'b0, "after a clearing write with LATE 0");
    set_late();

    // reads and other writes
    for (int read = 0; read < 3; read++) expect_late(1'b1, "after reads");
    write_register(SCRUB_STATUS_ADDRESS, 32'h0);
    expect_late(1'b1, "after writing 0");
    write_register(SCRUB_STATUS_ADDRESS, 32'hFFFF_FFFE);
    expect_late(1'b1, "after writing 0xFFFFFFFE");
    write_register(SHIFT_ADDRESS, 1);
    write_register(SHIFT_ADDRESS, 0);
    set_weight(SPACER_FLOW, 77);
    expect_late(1'b1, "after SHIFT and WEIGHT writes of odd values");
    write_register(FLOW_SELECT_ADDRESS, 32'h1);
    write_register(OCCUPANCY_ADDRESS, 32'h1);
    write_register(VIRTUAL_TIME_ADDRESS, 32'h1);
    expect_late(1'b1, "after writes of 1 to FLOW_SELECT, OCCUPANCY and VIRTUAL_TIME");
    expect_settings(0, "before the clearing write");

    // clearing writes
    write_register(FLOW_SELECT_ADDRESS, KEEPER_FLOW);
    write_register(SCRUB_STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_late(1'b0, "after writing 0xFFFFFFFF");
    expect_settings(0, "after the clearing write");
    clear_late();
    expect_late(1'b0, "after a clearing write with no condition");

    // event in the clearing cycle
    move_vtime(HELPER_FLOW, MAX_WINV, '{5, 5, 5});
    stall_entries();
    idle(PASS_WAIT);
    expect_late(1'b1, "with the stalled entries holding the records");
    for (int write = 0; write < 3; write++) begin
      clear_late();
      read_late(late);
      if (late !== 1'b1) fail($sformatf("LATE reads %0d after clearing write %0d with the event present", late, write));
    end
    release_keeper();
    drain_all(400);
    idle(PASS_WAIT);
    clear_late();
    expect_late(1'b0, "once the stall has ended and the records caught up");

    // A move of 30 record steps stays under 2^17 - 4095, so nothing fires.
    move_to(vtime + 30 * RECORD_UNIT);
    idle(20);
    expect_late(1'b0, "after a move of 30 record steps");
    $display("clear: read and write-0 leave LATE, write-1 clears it, and an event present at the write keeps it");
  endtask

  // E3
  // After a core reset a core access waits for the sweep. A fabric reset
  // drops it, and a SCRUB_STATUS access follows at the first cycle after
  // release. The core finishes the dropped access without an acknowledge,
  // then serves the new one.
  localparam int E3_LIMIT = 200;                 // fabric cycles, the sweep takes 128 core cycles

  task automatic drop_in_sweep(input bit write, input logic [11:0] address, input logic [31:0] data, input string name);
    response_t response;
    core_reset(10);
    wait_status_clear();
    if (enq_ready !== 1'b0) fail("the sweep ended before the dropped access");
    fork
      transfer(write, address, 3'd2, data, response);
      begin
        repeat (6) @(posedge fabric_clk);
        fabric_reset_assert();
        fabric_reset_release(3);
      end
    join
    if (!response.aborted) fail($sformatf("%s in the sweep ended before the fabric reset", name));
    if (enq_ready !== 1'b0) fail("the sweep ended before the fabric reset was released");
    repeat (2) @(posedge fabric_clk);
  endtask

  task automatic status_after_drop(input bit write, output int waits);
    response_t response;
    @(negedge fabric_clk);
    drive_address(write, SCRUB_STATUS_ADDRESS, 3'd2);
    @(negedge fabric_clk);
    drive_idle();
    data_phase(write ? 32'h1 : READ_FILL, response);
    if (response.error || response.aborted || response.waits > E3_LIMIT) begin
      fail($sformatf("SCRUB_STATUS %s after the drop: %s after %0d wait states", write ? "write" : "read",
                     answer(response.error), response.waits));
    end
    if (!write && response.data !== 32'h0) fail($sformatf("SCRUB_STATUS read after the drop returned 0x%08h, expected 0",
                                                          response.data));
    waits = response.waits;
  endtask

  task automatic run_e3();
    int waits [3];
    drop_in_sweep(1'b0, VIRTUAL_TIME_ADDRESS, 32'h0, "VIRTUAL_TIME read");
    status_after_drop(1'b0, waits[0]);
    expect_register(VIRTUAL_TIME_ADDRESS, 0, "VIRTUAL_TIME after the status read");
    write_register(SHIFT_ADDRESS, 8);
    send(SPACER_FLOW, 100);
    wait_sent();
    idle(20);
    requests_wanted++;
    wait_results(1, 200);
    idle(10);
    expect_vtime(100, "after one packet");

    // The dropped read's data (8) must not reach the status read.
    drop_in_sweep(1'b0, SHIFT_ADDRESS, 32'h0, "SHIFT read");
    status_after_drop(1'b0, waits[1]);
    expect_register(SHIFT_ADDRESS, 8, "SHIFT after the drop");

    drop_in_sweep(1'b1, SCRUB_STATUS_ADDRESS, 32'h1, "SCRUB_STATUS write");
    status_after_drop(1'b1, waits[2]);
    expect_register(SHIFT_ADDRESS, 8, "SHIFT after the status writes");
    expect_late(1'b0, "after the status writes");
    expect_register(VIRTUAL_TIME_ADDRESS, 0, "VIRTUAL_TIME after the last core reset");
    $display("e3: SCRUB_STATUS access after a dropped VIRTUAL_TIME read, SHIFT read and SCRUB_STATUS write ended OKAY after %0d, %0d and %0d wait states (limit %0d)",
             waits[0], waits[1], waits[2], E3_LIMIT);
  endtask

  // RESETS
  // Each reset alone in mid-traffic at the default weights, with LATE set
  // beforehand and its condition ended
  task automatic start_traffic();
    write_register(SHIFT_ADDRESS, 8);
    traffic_flows.delete();
    for (int index = 0; index < 32; index++) traffic_flows.push_back((index * 1103 + 37) % 4096);
    length_min = 64;
    length_max = 1518;
    enqueue_percent = 60;
    request_percent = 60;
    traffic = 1'b1;
  endtask

  task automatic run_resets();
    response_t response;
    int dropped;
    set_late();
    start_traffic();
    idle(1000);

    // fabric reset alone
    fabric_reset_assert();
    fabric_reset_release(12);
    repeat (3) @(posedge fabric_clk);
    expect_late(1'b1, "after a fabric reset in traffic");
    expect_register(FLOW_SELECT_ADDRESS, 0, "FLOW_SELECT after a fabric reset");
    expect_register(SHIFT_ADDRESS, 8, "SHIFT after a fabric reset");
    idle(300);

    // fabric reset at each point of a SCRUB_STATUS read
    dropped = 0;
    for (int offset = 1; offset <= 10; offset++) begin
      fork
        transfer(1'b0, SCRUB_STATUS_ADDRESS, 3'd2, 32'h0, response);
        begin
          repeat (offset) @(posedge fabric_clk);
          fabric_reset_assert();
        end
      join
      if (response.aborted) dropped++;
      fabric_reset_release(3);
      repeat (3) @(posedge fabric_clk);
      expect_late(1'b1, $sformatf("after a fabric reset %0d cycles into a SCRUB_STATUS read", offset));
    end
    if (dropped == 0) fail("no SCRUB_STATUS read was cut by the fabric reset");
    idle(300);

    // core reset alone
    core_reset(10);
    wait_core_ready();
    expect_late(1'b0, "after a core reset in traffic");
    idle(1000);
    expect_late(1'b0, "in traffic after the core reset");
    drain_all(4000);
    $display("resets: fabric reset kept LATE, %0d of 10 SCRUB_STATUS reads cut by a fabric reset, core reset cleared it",
             dropped);
  endtask

  // FIRST ACCESS AFTER RELEASE
  // A fabric reset is released 0.5 ns after an edge. The synchronizer holds
  // the register block at the next two edges, so address phases there are
  // held and answered ERROR. One at the third edge is the first access after
  // release, which a core register answers OKAY once the synchronized
  // acknowledge is low.
  task automatic after_fabric_release(input int edge_index, input bit write, input logic [11:0] address,
                                      output response_t response);
    fabric_reset_assert();
    fabric_reset_release(12);
    repeat (edge_index - 1) @(posedge fabric_clk);
    @(negedge fabric_clk);
    drive_address(write, address, 3'd2);
    @(negedge fabric_clk);
    drive_idle();
    data_phase(write ? 32'h1 : READ_FILL, response);
    if (response.aborted) fail("access after release aborted");
  endtask

  // An access taken at the first fabric edge after core_rst_n rises
  task automatic after_core_release(input bit write, input logic [11:0] address, output response_t response);
    core_reset(10);
    @(negedge fabric_clk);
    drive_address(write, address, 3'd2);
    @(negedge fabric_clk);
    drive_idle();
    data_phase(write ? 32'h1 : READ_FILL, response);
  endtask

  task automatic run_first_access();
    response_t shift;
    response_t status;
    longint finished;
    bit late;
    set_late();
    write_register(SHIFT_ADDRESS, 6);

    // fabric reset, first cycle after release
    after_fabric_release(3, 1'b0, SHIFT_ADDRESS, shift);
    if (shift.error || shift.data !== 32'd6) fail($sformatf("SHIFT read at the first edge after release: %s, 0x%0h",
                                                            answer(shift.error), shift.data));
    after_fabric_release(3, 1'b0, SCRUB_STATUS_ADDRESS, status);
    if (status.error != shift.error) fail($sformatf("SCRUB_STATUS read at the first edge after release answered %s, SHIFT %s",
                                                    answer(status.error), answer(shift.error)));
    if (!status.error && status.data !== 32'h1) fail($sformatf("SCRUB_STATUS read at the first edge after release returned 0x%0h",
                                                               status.data));
    if (status.waits < 2) fail($sformatf("SCRUB_STATUS read at the first edge after release took %0d wait states", status.waits));
    $display("first_access: fabric reset, first edge after release: SHIFT read %s after %0d wait states, SCRUB_STATUS read %s after %0d, data 0x%0h",
             answer(shift.error), shift.waits, answer(status.error), status.waits, status.data);
    after_fabric_release(3, 1'b1, SCRUB_STATUS_ADDRESS, status);
    if (status.error) fail("SCRUB_STATUS write at the first edge after release answered ERROR");
    expect_late(1'b0, "after a clearing write at the first edge after release");
    set_late();
    write_register(SHIFT_ADDRESS, 6);

    // address phases held by the synchronizer
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      for (int write = 0; write < 2; write++) begin
        after_fabric_release(edge_index, write[0], SCRUB_STATUS_ADDRESS, status);
        if (!status.error) fail($sformatf("SCRUB_STATUS %s at edge %0d after release not answered ERROR",
                                          write[0] ? "write" : "read", edge_index));
        repeat (3) @(posedge fabric_clk);
        expect_late(1'b1, $sformatf("after a refused access at edge %0d", edge_index));
      end
    end
    expect_register(SHIFT_ADDRESS, 6, "SHIFT after the fabric resets");

    // core reset, first fabric edge after release
    after_core_release(1'b0, SHIFT_ADDRESS, shift);
    wait_core_ready();
    after_core_release(1'b0, SCRUB_STATUS_ADDRESS, status);
    if (!shift.error) fail($sformatf("SHIFT read at the first edge after a core reset answered OKAY (0x%0h)", shift.data));
    if (status.error != shift.error) fail("SCRUB_STATUS read at the first edge after a core reset answered unlike SHIFT");
    $display("first_access: core reset, first fabric edge after release: SHIFT read %s, SCRUB_STATUS read %s",
             answer(shift.error), answer(status.error));

    // once STATUS reads 0, the access waits for the sweep
    wait_status_clear();
    read_late(late);
    finished = core_cycle;
    if (late) fail("LATE reads 1 after a core reset");
    if (sweep_end < core_release || finished < sweep_end) fail($sformatf("SCRUB_STATUS read ended %0d core cycles after release, the sweep %0d",
                                                                    finished - core_release, sweep_end - core_release));
    $display("first_access: SCRUB_STATUS read after STATUS fell ended %0d core cycles after release, the sweep %0d",
             finished - core_release, sweep_end - core_release);
  endtask

  // MAP
  task automatic run_map();
    response_t second;
    bit error_first;
    logic [11:0] unmapped [$];
    expect_register(SCRUB_STATUS_ADDRESS, 0, "SCRUB_STATUS after reset");
    write_register(SCRUB_STATUS_ADDRESS, 32'h0);
    write_register(SCRUB_STATUS_ADDRESS, 32'h1);
    set_late();
    expect_register(SCRUB_STATUS_ADDRESS, 1, "SCRUB_STATUS with LATE set");

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b0, SCRUB_STATUS_ADDRESS, 3'(size), $sformatf("read of size %0d", size));
      expect_error(1'b1, SCRUB_STATUS_ADDRESS, 3'(size), $sformatf("write of 1 with size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      for (int size = 0; size < 3; size++) begin
        logic [11:0] address;
        address = SCRUB_STATUS_ADDRESS + 12'(offset);
        expect_error(1'b0, address, 3'(size), $sformatf("read of 0x%03h size %0d", address, size));
        expect_error(1'b1, address, 3'(size), $sformatf("write of 0x%03h size %0d", address, size));
      end
    end
    expect_late(1'b1, "after refused writes of 1");

    // unmapped words, one for each address bit above the index of 0x01C
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h05C, 12'h09C, 12'h11C, 12'h21C, 12'h41C, 12'h81C, 12'hFFC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], 3'd2, $sformatf("read of 0x%03h", unmapped[index]));
      expect_error(1'b1, unmapped[index], 3'd2, $sformatf("write of 1 to 0x%03h", unmapped[index]));
    end
    expect_late(1'b1, "after writes to unmapped words");
    expect_register(SHIFT_ADDRESS, 0, "SHIFT after the refused writes");

    // address phases overlapping a data phase
    transfer_pair(1'b0, 12'h020, 32'h0, 1'b0, SCRUB_STATUS_ADDRESS, 32'h0, error_first, second);
    if (!error_first || second.error || second.data !== 32'h1) fail($sformatf("SCRUB_STATUS read behind an ERROR: %s, %s, 0x%0h",
                                                                           answer(error_first), answer(second.error), second.data));
    transfer_pair(1'b0, ID_ADDRESS, 32'h0, 1'b0, SCRUB_STATUS_ADDRESS, 32'h0, error_first, second);
    if (error_first || second.error || second.data !== 32'h1) fail($sformatf("SCRUB_STATUS read behind an ID read: %s, %s, 0x%0h",
                                                                          answer(error_first), answer(second.error), second.data));
    transfer_pair(1'b0, SCRUB_STATUS_ADDRESS, 32'h0, 1'b0, ID_ADDRESS, 32'h0, error_first, second);
    if (error_first || second.error || second.data !== ID_VALUE) fail("ID read behind a SCRUB_STATUS read");
    transfer_pair(1'b1, SCRUB_STATUS_ADDRESS, 32'h1, 1'b0, SCRUB_STATUS_ADDRESS, 32'h0, error_first, second);
    if (error_first || second.error || second.data !== 32'h0) fail($sformatf("SCRUB_STATUS read behind its clearing write: %s, %s, 0x%0h",
                                                                          answer(error_first), answer(second.error), second.data));
    expect_register(SHIFT_ADDRESS, 0, "SHIFT after the clearing write");
    expect_register(VIRTUAL_TIME_ADDRESS, vtime % RANK_RANGE, "VIRTUAL_TIME after the clearing write");
    $display("map: 0x01C served as a word, every other size, offset and the unmapped words answered ERROR");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_test();
    case (test_name)
      "e1": run_e1();
      "e1_edge": run_e1_edge();
      "workload": run_workload();
      "backlog": run_backlog();
      "clear": run_clear();
      "e3": run_e3();
      "resets": run_resets();
      "first_access": run_first_access();
      "map": run_map();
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
