`timescale 1ns/1ps

module batik_pifo_reset_skew_tb;

  // RANK ARITHMETIC
  localparam longint RANK_RANGE = 64'd1 << 18;
  localparam longint WINDOW = 64'd1 << 16;
  localparam longint INCREMENT_MAX = 65535;

  // REGISTER MAP
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] SHIFT_ADDRESS = 12'h008;
  localparam logic [11:0] FLOW_SELECT_ADDRESS = 12'h00C;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h010;
  localparam logic [11:0] SCRUB_STATUS_ADDRESS = 12'h01C;

  // RESET VALUES
  localparam int SHIFT_RESET = 8;
  localparam int MAX_WINV = 16383;

  // TIMING
  localparam real    FABRIC_PERIOD = 2.0;
  localparam int     ACCESS_LIMIT = 400;         // fabric cycles a data phase may take
  localparam longint CYCLE_LIMIT = 40000;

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
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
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

  task automatic drive_core();
    enq_valid = send_queue.size() != 0;
    if (enq_valid) begin
      enq_flow = 12'(send_queue[0].flow);
      enq_len = 14'(send_queue[0].length);
    end
    deq_req_valid = requests_wanted > 0;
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
    end else begin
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

  // MOVING V
  // Packets of one flow requested at once. Each one after the first waits on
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
      expected += increment(lengths[index], winv, SHIFT_RESET);
      if (result_flow[last] != flow || result_rank[last] != expected) begin
        fail($sformatf("step %0d of a move gave flow %0d rank %0d, expected flow %0d rank %0d", index, result_flow[last],
                       result_rank[last] % RANK_RANGE, flow, expected % RANK_RANGE));
      end
    end
  endtask

  // RESET SKEW MODEL
  // In the cycle in which the register block starts a request, the request
  // register and the payload clock gate both take the synchronized fabric
  // reset at the next edge in this simulation. In silicon either can resolve
  // one edge late. The model makes the request register late: at the first
  // fabric edge in reset after arming, if a request starts there (request
  // low, request_next high), the request is forced high just after the edge
  // and released just before the next one, where the register loads 0 from
  // the reset. The core then sees a request for one fabric cycle with
  // whatever payload the gate holds.
  localparam real SKEW_SETTLE = 0.1;

  bit      skew_armed = 1'b0;
  int      skew_actions = 0;
  realtime skew_edge = -1.0;

  always @(posedge fabric_clk) begin
    if (skew_armed && dut.u_regs.rst === 1'b1) begin
      skew_armed = 1'b0;
      if (dut.u_regs.request === 1'b0 && dut.u_regs.request_next === 1'b1) begin
        skew_edge = $realtime;
        skew_actions++;
        #(SKEW_SETTLE) force dut.u_regs.request = 1'b1;
        @(negedge fabric_clk);
        #(FABRIC_PERIOD / 2.0 - SKEW_SETTLE) release dut.u_regs.request;
      end
    end
  end

  // WEIGHT READ CUT AT ITS REQUEST START
  // The address phase is taken at edge A and the request starts at A + 1
  // edge, since the acknowledge and CORE_RESET are low. fabric_rst_n falls
  // RESET_LEAD before that edge and is released three edges later.
  localparam real RESET_LEAD = 0.2;

  task automatic weight_read_cut();
    response_t response;
    realtime address_edge;
    skew_armed = 1'b1;
    fork
      transfer(1'b0, WEIGHT_ADDRESS, 3'd2, 32'h0, response);
      begin
        @(negedge fabric_clk);
        @(posedge fabric_clk);
        address_edge = $realtime;
        #(FABRIC_PERIOD - RESET_LEAD);
        fabric_rst_n = 1'b0;
      end
    join
    skew_armed = 1'b0;
    if (!response.aborted) fail($sformatf("WEIGHT read answered %s before the fabric reset", answer(response.error)));
    repeat (3) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    if (skew_actions != 1) begin
      fail("the skew model found no request start at the first fabric edge in reset");
    end else begin
      $display("%s: skew model acted at the fabric edge at %.3f ns, the request start %0d edge after the WEIGHT address phase",
               test_name, skew_edge, int'((skew_edge - address_edge) / FABRIC_PERIOD));
      $display("%s: fabric_rst_n fell %.1f ns before that edge and rose %.1f ns after it", test_name, RESET_LEAD,
               3 * FABRIC_PERIOD + 0.5);
    end
  endtask

  // REPLAYED CLEARING WRITE
  // The last core access before the WEIGHT read clears LATE. An overrun,
  // made through the ports alone, then sets LATE again. V then moves on in
  // twelve steps of 16,383, one every PASS_WAIT cycles, which raises no
  // event, so that the overrun's condition and any hold of its event have
  // ended and a replayed clearing write would stick. LATE must read 1 after
  // the fabric reset.
  localparam int MOVER_FLOW = 4095;
  localparam int PASS_WAIT = 400;               // idle core cycles, three scrub passes at one row a cycle
  localparam int WALK_STEPS = 12;
  localparam int WALK_LENGTH = 256;             // increment 16,383 at winv 16,383 and SHIFT 8

  task automatic run_replay_clear();
    longint overrun_end;
    set_weight(MOVER_FLOW, MAX_WINV);
    clear_late();

    // overrun
    move_vtime(MOVER_FLOW, MAX_WINV, '{2000, 2000, 2000});
    overrun_end = vtime;
    idle(PASS_WAIT);
    for (int step = 0; step < WALK_STEPS; step++) begin
      move_vtime(MOVER_FLOW, MAX_WINV, '{WALK_LENGTH});
      idle(PASS_WAIT);
    end

    weight_read_cut();
    expect_late(1'b1, "after a fabric reset at the start of a WEIGHT read");
    $display("replay_clear: LATE cleared, V moved %0d and then %0d more in %0d steps, WEIGHT read cut by the fabric reset",
             overrun_end, vtime - overrun_end, WALK_STEPS);
  endtask

  // REPLAYED SHIFT WRITE
  // The last core access before a core reset writes SHIFT, which the reset
  // returns to 8. A replay of the write would set it again.
  localparam int REPLAY_SHIFT = 5;

  task automatic run_replay_write();
    write_register(SHIFT_ADDRESS, REPLAY_SHIFT);
    core_reset(10);
    wait_core_ready();

    weight_read_cut();
    expect_register(SHIFT_ADDRESS, SHIFT_RESET, "SHIFT after a fabric reset at the start of a WEIGHT read");
    $display("replay_write: SHIFT written with %0d, core reset, WEIGHT read cut by the fabric reset", REPLAY_SHIFT);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_block();
    case (test_name)
      "replay_clear": run_replay_clear();
      "replay_write": run_replay_write();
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
