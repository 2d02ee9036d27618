`timescale 1ns/1ps

module batik_pifo_faults_tb;

  // RANK ARITHMETIC
  localparam longint RANK_RANGE = 64'd1 << 18;
  localparam longint WINDOW = 64'd1 << 16;
  localparam longint INCREMENT_MAX = 65535;

  // REGISTER MAP
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] SHIFT_ADDRESS = 12'h008;
  localparam logic [11:0] FLOW_SELECT_ADDRESS = 12'h00C;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h010;
  localparam logic [11:0] VIRTUAL_TIME_ADDRESS = 12'h018;
  localparam logic [11:0] SCRUB_STATUS_ADDRESS = 12'h01C;

  // RESET VALUES
  localparam int SHIFT_RESET = 8;
  localparam int WINV_RESET = 256;
  localparam int MAX_WINV = 16383;

  // TIMING
  localparam real    FABRIC_PERIOD = 2.0;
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

  // The fabric clock stops low while fabric_hold is set and rises at the
  // moment it is cleared. The reset sweeps use this to put the fabric edges
  // at a fixed phase of the core clock.
  bit fabric_hold = 1'b0;

  initial begin
    #0.23;
    forever begin
      if (fabric_hold) wait (!fabric_hold);
      else #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0) fabric_clk = 1'b0;
    end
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

  // F = Flast + inc for a live tag, V + inc otherwise, all modulo 2^18
  function automatic longint finish_time(input longint last, input longint vtime_now, input longint inc);
    logic [17:0] distance;
    distance = 18'(last - vtime_now);
    if (longint'(distance) < WINDOW) return (last + inc) % RANK_RANGE;
    return (vtime_now + inc) % RANK_RANGE;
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
    bit extract;                                // one dequeue request at its acceptance
  } packet_t;

  packet_t send_queue [$];
  int      requests_wanted = 0;
  int      enqueued = 0;                        // since the last core reset
  int      requested = 0;
  int      result_count = 0;
  int      result_flow [$];
  longint  result_rank [$];                     // unwrapped
  longint  vtime = 0;                           // unwrapped V, from the results
  longint  first_accept = -1;                   // core cycles of the first and last enqueue
  longint  last_accept = -1;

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
        if (send_queue[0].extract) requests_wanted++;
        void'(send_queue.pop_front());
        enqueued++;
        if (first_accept < 0) first_accept = core_cycle;
        last_accept = core_cycle;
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

  task automatic send(input int flow, input int length, input bit extract = 1'b0);
    packet_t packet;
    packet.flow = flow;
    packet.length = length;
    packet.extract = extract;
    send_queue.push_back(packet);
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (send_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d enqueues not accepted after %0d cycles", send_queue.size(), limit));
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
    wait_sent(limit);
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

  // The second address phase is driven in the first data phase and taken at
  // its last edge, whose time is kept in first_answer_time.
  realtime first_answer_time;
  event    first_answered;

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
    first_answer_time = $realtime;
    -> first_answered;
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

  // SHORT CORE RESETS
  // Each point of a sweep restarts the fabric clock so that the address
  // phase of interest follows a core edge by a fixed lag, with FABRIC_LEAD
  // edges of a running clock before it. The reset then falls at a time given
  // against that edge or a later one and is held for a number of core edges.
  localparam int  PLACE_CORE_EDGES = 14;
  localparam int  FABRIC_LEAD = 5;
  localparam int  SWEEP_POINTS = 120;
  localparam real SWEEP_STEP = 0.05;

  realtime core_edge_period;

  task automatic measure_core_period();
    realtime first;
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    core_edge_period = $realtime - first;
  endtask

  // Returns at the restart with the placed edge ahead
  task automatic place_fabric_edge(input real lag, output realtime placed);
    fabric_hold = 1'b1;
    @(negedge fabric_clk);
    @(posedge core_clk);
    placed = $realtime + PLACE_CORE_EDGES * core_edge_period + lag;
    #(placed - FABRIC_LEAD * FABRIC_PERIOD - $realtime);
    fabric_hold = 1'b0;
  endtask

  // Waits until half a fabric period after the edge `edges` ahead of `placed`,
  // where a transfer started then drives its address phase for `placed`.
  task automatic wait_before(input realtime placed, input int edges);
    realtime start;
    start = placed - (edges + 0.75) * FABRIC_PERIOD;
    if (start < $realtime) fail("address phase placed in the past");
    else #(start - $realtime);
  endtask

  // Low for `edges` core edges, high again at the falling core edge after them
  task automatic pulse_core_reset(input realtime fall, input int edges);
    if (fall < $realtime) begin
      fail("core reset placed in the past");
      return;
    end
    #(fall - $realtime);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // CORE WRITE AROUND A SHORT CORE RESET
  // A core write answered ERROR must leave no effect, and one answered OKAY
  // before the reset is wiped by it, so SHIFT reads 8 after every point. The
  // fall is swept from 4.95 ns before the address phase to 1.0 ns after it.
  // Near 2 ns before, the register block starts the request before it sees
  // CORE_RESET, after the core has seen the request low once.
  localparam real REFUSED_LAG = 0.042;          // address phase 42 ps after a core edge
  localparam real REFUSED_FIRST_LEAD = 4.95;

  task automatic run_core_reset_refused();
    int error_count;
    int okay_count;
    int failing;
    string marks;
    error_count = 0;
    okay_count = 0;
    failing = 0;
    marks = "";
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      realtime placed;
      real lead;
      response_t response;
      logic [31:0] shift;
      lead = REFUSED_FIRST_LEAD - point * SWEEP_STEP;
      place_fabric_edge(REFUSED_LAG, placed);
      fork
        begin
          wait_before(placed, 0);
          transfer(1'b1, SHIFT_ADDRESS, 3'd2, 32'd3, response);
        end
        pulse_core_reset(placed - lead, 2);
      join
      wait_core_ready();
      read_register(SHIFT_ADDRESS, shift);
      if (response.aborted) fail($sformatf("SHIFT write with the reset %.2f ns ahead aborted", lead));
      else if (response.error) error_count++;
      else okay_count++;
      if (shift !== 32'(SHIFT_RESET)) begin
        failing++;
        fail($sformatf("SHIFT reads %0d after a write answered %s, core reset falling %.2f ns before its address phase",
                       shift, answer(response.error), lead));
      end
      marks = {marks, shift !== 32'(SHIFT_RESET) ? "x" : (response.error ? "e" : "o")};
    end
    $display("core_reset_refused: %0d points from %.2f to %.2f ns ahead of the address phase, %0d ERROR, %0d OKAY, %0d failing",
             SWEEP_POINTS, REFUSED_FIRST_LEAD, REFUSED_FIRST_LEAD - (SWEEP_POINTS - 1) * SWEEP_STEP, error_count, okay_count,
             failing);
    $display("core_reset_refused: %s", marks);
  endtask

  // BACK-TO-BACK WRITES AROUND A SHORT CORE RESET
  // SHIFT is written with 5 and then 3, the second address phase taken at
  // the first one's OKAY. The reset falls 0.05 to 4.0 ns after that edge, for
  // two and for three core edges, while the second write waits. With the
  // first address phase 0.442 ns after a core edge, the first write's
  // acknowledge falls 0.3 ns after its OKAY. A fall from about 1.25 to 2.1 ns
  // after the OKAY reaches the core after the next fabric edge, so the
  // register block sees the acknowledge low one edge ahead of CORE_RESET.
  localparam real PAIR_LAG = 0.442;
  localparam int  BACK_POINTS = 80;

  task automatic run_core_reset_back_to_back();
    int error_count;
    int okay_count;
    int failing;
    string marks;
    error_count = 0;
    okay_count = 0;
    failing = 0;
    marks = "";
    for (int edges = 2; edges <= 3; edges++) begin
      for (int point = 1; point <= BACK_POINTS; point++) begin
        realtime placed;
        real delay;
        bit error_first;
        response_t second;
        logic [31:0] shift;
        delay = point * SWEEP_STEP;
        place_fabric_edge(PAIR_LAG, placed);
        fork
          begin
            wait_before(placed, 0);
            transfer_pair(1'b1, SHIFT_ADDRESS, 32'd5, 1'b1, SHIFT_ADDRESS, 32'd3, error_first, second);
          end
          begin
            @(first_answered);
            pulse_core_reset(first_answer_time + delay, edges);
          end
        join
        wait_core_ready();
        read_register(SHIFT_ADDRESS, shift);
        if (error_first) fail($sformatf("first SHIFT write answered ERROR, reset %.2f ns after it", delay));
        if (second.aborted) fail("second SHIFT write aborted");
        else if (second.error) error_count++;
        else okay_count++;
        if (shift !== 32'(SHIFT_RESET)) begin
          failing++;
          fail($sformatf("SHIFT reads %0d after a second write answered %s, core reset %.2f ns after the first OKAY for %0d core edges",
                         shift, answer(second.error), delay, edges));
        end
        marks = {marks, shift !== 32'(SHIFT_RESET) ? "x" : (second.error ? "e" : "o")};
      end
      $display("core_reset_back_to_back: reset low for %0d core edges, %s", edges, marks.substr(marks.len() - BACK_POINTS,
                                                                                              marks.len() - 1));
    end
    $display("core_reset_back_to_back: %0d points from %.2f to %.2f ns after the first OKAY, %0d ERROR, %0d OKAY, %0d failing",
             2 * BACK_POINTS, SWEEP_STEP, BACK_POINTS * SWEEP_STEP, error_count, okay_count, failing);
  endtask

  // WEIGHT WRITE AROUND A SHORT CORE RESET
  // FLOW_SELECT = 2300 and a WEIGHT write of 411 back to back, the reset
  // swept around the WEIGHT address phase as for SHIFT. The sweep writes
  // winv 256 into every flow, so flow 2300 must read 256 at every point.
  localparam int WEIGHT_FLOW = 2300;
  localparam int WEIGHT_VALUE = 411;

  task automatic run_core_reset_weight();
    int error_count;
    int okay_count;
    int failing;
    string marks;
    error_count = 0;
    okay_count = 0;
    failing = 0;
    marks = "";
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      realtime placed;
      real lead;
      bit error_first;
      response_t response;
      logic [31:0] weight;
      lead = REFUSED_FIRST_LEAD - point * SWEEP_STEP;
      place_fabric_edge(REFUSED_LAG, placed);
      fork
        begin
          wait_before(placed, 1);
          transfer_pair(1'b1, FLOW_SELECT_ADDRESS, 32'(WEIGHT_FLOW), 1'b1, WEIGHT_ADDRESS, 32'(WEIGHT_VALUE), error_first,
                        response);
        end
        pulse_core_reset(placed - lead, 2);
      join
      if (error_first) fail("FLOW_SELECT write answered ERROR");
      if (first_answer_time - placed > 0.0005 || placed - first_answer_time > 0.0005) begin
        fail($sformatf("WEIGHT address phase at %.3f ns, placed at %.3f ns", first_answer_time, placed));
      end
      wait_core_ready();
      read_register(WEIGHT_ADDRESS, weight);
      if (response.aborted) fail("WEIGHT write aborted");
      else if (response.error) error_count++;
      else okay_count++;
      if (weight !== 32'(WINV_RESET)) begin
        failing++;
        fail($sformatf("WEIGHT of flow %0d reads %0d after a write answered %s, core reset falling %.2f ns before its address phase",
                       WEIGHT_FLOW, weight, answer(response.error), lead));
      end
      marks = {marks, weight !== 32'(WINV_RESET) ? "x" : (response.error ? "e" : "o")};
    end
    expect_register(FLOW_SELECT_ADDRESS, longint'(WEIGHT_FLOW), "FLOW_SELECT after the sweep");
    $display("core_reset_weight: %0d points from %.2f to %.2f ns ahead of the WEIGHT address phase, %0d ERROR, %0d OKAY, %0d failing",
             SWEEP_POINTS, REFUSED_FIRST_LEAD, REFUSED_FIRST_LEAD - (SWEEP_POINTS - 1) * SWEEP_STEP, error_count, okay_count,
             failing);
    $display("core_reset_weight: %s", marks);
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

  // LATE AFTER A CLEARING WRITE
  // 96 idle flows, one in each of words 0 to 95, leave tags at 1 (all sent
  // before the first extract, so V is 0 at each finish stage). Flow 4095
  // at winv 16383 then moves V by 252,153 in about 40 cycles, too fast for
  // the scrub to reach most of those rows, so their tags end 9,991 ahead of
  // V and read as live. LATE must be set. V then stands still, and a
  // clearing write must not stick, since a misread tag is still waiting to
  // be used. Each idle flow then sends one packet. Those ranked from the old
  // tag are misreads, and LATE must still read 1 after all have left.
  localparam int IDLE_FLOWS = 96;
  localparam int MOVER_FLOW = 4095;
  localparam int QUIET_CYCLES = 2000;

  task automatic run_late_after_clear();
    int flows [$];
    int lengths [$];
    int misread;
    longint moved_from;
    longint moved;
    write_register(FLOW_SELECT_ADDRESS, MOVER_FLOW);
    write_register(WEIGHT_ADDRESS, MAX_WINV);

    // idle flows' tags
    for (int word = 0; word < IDLE_FLOWS; word++) flows.push_back(word * 32 + word % 16);
    foreach (flows[index]) send(flows[index], 0);
    wait_sent(2000);
    idle(20);
    requests_wanted += IDLE_FLOWS;
    wait_results(IDLE_FLOWS, 2000);
    foreach (result_rank[index]) if (result_rank[index] != 1) fail($sformatf("idle flow %0d ranked %0d, expected 1",
                                                                             result_flow[index], result_rank[index]));
    idle(QUIET_CYCLES);
    clear_late();
    expect_late(1'b0, "before the move");

    // overrun
    moved_from = vtime;
    move_vtime(MOVER_FLOW, MAX_WINV, '{2000, 2000, 2000, 868});
    idle(10);
    moved = vtime - moved_from;
    expect_register(VIRTUAL_TIME_ADDRESS, vtime % RANK_RANGE, "VIRTUAL_TIME after the move");
    expect_late(1'b1, $sformatf("after V moved %0d", moved));
    idle(QUIET_CYCLES);
    clear_late();
    expect_late(1'b1, "right after a clearing write with V standing still since the overrun");

    // idle flows return
    misread = 0;
    foreach (flows[index]) lengths.push_back(1 + (index * 37) % 100);
    foreach (flows[index]) send(flows[index], lengths[index]);
    requests_wanted += IDLE_FLOWS;
    drain_all(2000);
    for (int index = result_flow.size() - IDLE_FLOWS; index < result_flow.size(); index++) begin
      int flow_index;
      flow_index = -1;
      foreach (flows[candidate]) if (flows[candidate] == result_flow[index]) flow_index = candidate;
      if (flow_index < 0) fail($sformatf("flow %0d left, not an idle flow", result_flow[index]));
      else if (result_rank[index] % RANK_RANGE == 1 + increment(lengths[flow_index], WINV_RESET, SHIFT_RESET)) misread++;
    end
    if (misread == 0) fail("no idle flow was ranked from its old tag, so no misread was made");
    expect_late(1'b1, "after the idle flows left");
    $display("late_after_clear: V moved %0d from %0d, %0d of %0d idle flows ranked from their old tag, %0d ahead of V + inc",
             moved, moved_from, misread, IDLE_FLOWS, RANK_RANGE - moved);
  endtask

  // INSERT-ONLY STREAMS
  // enq_valid stays high with deq_req_valid low, so the root takes one
  // insert a cycle and the port must accept one packet every cycle from the
  // first acceptance to the last. Lengths of 0 to 40 keep every rank inside
  // the window at winv 256 and SHIFT 8. With no extract before the drain V
  // stays 0 and every tag is live, so F = Flast + inc.
  localparam int STREAM_LENGTH_MAX = 40;
  localparam int LATE_SPACING = 10;             // cycles between the packets sent after a stream

  longint flast [int];
  longint expected_rank [int][$];

  task automatic send_ranked(input int flow, input int length, input bit extract = 1'b0);
    longint last;
    last = flast.exists(flow) ? flast[flow] : 0;
    flast[flow] = finish_time(last, 0, increment(length, WINV_RESET, SHIFT_RESET));
    expected_rank[flow].push_back(flast[flow]);
    send(flow, length, extract);
  endtask

  // Every flow's ranks in enqueue order, and all of them in rank order
  task automatic check_ranks(input string part);
    longint previous;
    int wrong;
    previous = 0;
    wrong = 0;
    foreach (result_flow[index]) begin
      int flow;
      longint rank;
      flow = result_flow[index];
      rank = result_rank[index] % RANK_RANGE;
      if (!expected_rank.exists(flow) || expected_rank[flow].size() == 0) begin
        fail($sformatf("%s: flow %0d left once more than it was sent", part, flow));
        wrong++;
      end else if (rank != expected_rank[flow][0]) begin
        if (wrong < 5) fail($sformatf("%s: flow %0d ranked %0d, expected %0d", part, flow, rank, expected_rank[flow][0]));
        void'(expected_rank[flow].pop_front());
        wrong++;
      end else begin
        void'(expected_rank[flow].pop_front());
      end
      if (rank < previous) fail($sformatf("%s: rank %0d left after %0d", part, rank, previous));
      previous = rank;
    end
    foreach (expected_rank[flow]) if (expected_rank[flow].size() != 0) fail($sformatf("%s: %0d packets of flow %0d missing", part,
                                                                                      expected_rank[flow].size(), flow));
    if (wrong != 0) fail($sformatf("%s: %0d ranks differ from the reference", part, wrong));
  endtask

  // Returns the cycles from the first acceptance to the last, both counted
  task automatic play(input string part, input packet_t packets [$], output longint cycles);
    int used [int];
    if (enqueued != 0 || result_flow.size() != 0) fail($sformatf("%s: the block is not empty", part));
    flast.delete();
    expected_rank.delete();
    foreach (packets[index]) begin
      used[packets[index].flow] = 1;
      send_ranked(packets[index].flow, packets[index].length, packets[index].extract);
    end
    first_accept = -1;
    last_accept = -1;
    wait_sent(4 * packets.size());
    cycles = last_accept - first_accept + 1;

    // one more packet of each flow, read from the table
    idle(20);
    foreach (used[flow]) begin
      send_ranked(flow, $urandom_range(STREAM_LENGTH_MAX, 0));
      wait_sent(100);
      idle(LATE_SPACING);
    end
    drain_all(4 * packets.size());
    check_ranks(part);

    // fresh tags and V for the next part
    core_reset(10);
    wait_core_ready();
    result_flow.delete();
    result_rank.delete();
  endtask

  task automatic stream(input string part, input int pattern [$], input int packets, input bit random_order,
                        output longint cycles);
    packet_t list [$];
    for (int index = 0; index < packets; index++) begin
      packet_t packet;
      packet.flow = random_order ? pattern[$urandom_range(pattern.size() - 1)] : pattern[index % pattern.size()];
      packet.length = $urandom_range(STREAM_LENGTH_MAX, 0);
      packet.extract = 1'b0;
      list.push_back(packet);
    end
    play(part, list, cycles);
  endtask

  task automatic timed_stream(input string part, input int pattern [$], input int packets, input bit random_order);
    longint cycles;
    stream(part, pattern, packets, random_order, cycles);
    if (cycles != longint'(packets)) begin
      fail($sformatf("%s: %0d packets took %0d cycles from the first acceptance to the last", part, packets, cycles));
    end
    $display("%s: %s, %0d packets in %0d cycles", test_name, part, packets, cycles);
  endtask

  task automatic run_stream_one_flow();
    timed_stream("flow 100", '{100}, 1000, 1'b0);
  endtask

  // Flows f and f ^ 16 share a table word. The second pattern holds a read
  // behind the write-back of its word partner, a known limit, so its count
  // is only reported.
  task automatic run_stream_word_pair();
    longint cycles;
    timed_stream("flows 200 and 216", '{200, 200 ^ 16}, 400, 1'b0);
    stream("partner pattern", '{300, 40, 70, 100, 130, 300 ^ 16}, 1000, 1'b0, cycles);
    $display("stream_word_pair: flows 300, 40, 70, 100, 130, %0d in turn, 1000 packets in %0d cycles (not checked)", 300 ^ 16,
             cycles);
  endtask

  // Five flows in five words in turn, then eight flows of one bank in
  // different words, each packet's flow drawn at random
  task automatic run_stream_rotation();
    int bank;
    int words [$];
    int flows [$];
    string names;
    timed_stream("flows 1, 40, 70, 100, 130 in turn", '{1, 40, 70, 100, 130}, 1000, 1'b0);
    bank = $urandom_range(15);
    while (words.size() < 8) begin
      int word;
      bit taken;
      word = $urandom_range(127);
      taken = 1'b0;
      foreach (words[index]) if (words[index] == word) taken = 1'b1;
      if (!taken) words.push_back(word);
    end
    foreach (words[index]) flows.push_back(words[index] * 32 + $urandom_range(1) * 16 + bank);
    names = "";
    foreach (flows[index]) names = {names, index == 0 ? "" : ", ", $sformatf("%0d", flows[index])};
    timed_stream($sformatf("flows %s of bank %0d at random", names, bank), flows, 1000, 1'b1);
  endtask

  // NEAR FLOWS
  // A flow f is followed one to four packets later by f ^ (1 << b), so the
  // later packet is in multiply stage 1, the operand register, the table
  // stage or the read port while f finishes. If the two are taken for one
  // flow, f's Flast is not written back and f's packet after the stream is
  // ranked from the old one. Neither flow has another packet near the pair,
  // and the fillers keep to banks and words of their own.
  localparam int FLOWS = 4096;
  localparam int FLOW_BIT_COUNT = 12;
  localparam int FILLER_COUNT = 5;
  localparam int PAIR_BLOCK = 6;
  localparam int HELD_BLOCK = 8;
  localparam int HELD_EXTRACT_SLOT = 3;         // its request holds slot 0 in the finish stage
  localparam int CUT_BLOCK = 16;
  localparam int PARTNER_BLOCK = 12;
  localparam int PARTNER_CASES = 8;
  localparam int HELD_SHORTEST = 2;             // inc >= 2 keeps these ranks above the extracted ones

  packet_t near_list [$];
  int      fillers [FILLER_COUNT];
  int      filler_turn;
  bit      word_taken [int];                    // bank and word, as flow & 'hFEF

  function automatic int table_word(input int flow);
    return flow & 'hFEF;
  endfunction

  function automatic void near_start();
    near_list.delete();
    word_taken.delete();
    filler_turn = 0;
    for (int index = 0; index < FILLER_COUNT; index++) begin
      fillers[index] = ((100 + 5 * index) << 5) | ((index % 2) << 4) | (2 + 3 * index);
      word_taken[table_word(fillers[index])] = 1'b1;
    end
  endfunction

  // Test flow and its neighbour in free words
  function automatic int near_flow(input int seed, input int bit_index, input bit value);
    int flow;
    int neighbour;
    flow = (seed * 2731 + 1499) % FLOWS;
    for (int tries = 0; tries < FLOWS; tries++) begin
      flow = value ? flow | (1 << bit_index) : flow & ~(1 << bit_index);
      neighbour = flow ^ (1 << bit_index);
      if (!word_taken.exists(table_word(flow)) && !word_taken.exists(table_word(neighbour))) break;
      flow = (flow + 611) % FLOWS;
    end
    if (word_taken.exists(table_word(flow)) || word_taken.exists(table_word(neighbour))) fail("no free word left");
    word_taken[table_word(flow)] = 1'b1;
    word_taken[table_word(neighbour)] = 1'b1;
    return flow;
  endfunction

  // Flow of a bank and half in a free word
  function automatic int bank_flow(input int seed, input int bank, input int half);
    int word;
    int flow;
    word = (seed * 37 + 11) % 128;
    for (int tries = 0; tries < 128; tries++) begin
      flow = (word << 5) | (half << 4) | bank;
      if (!word_taken.exists(table_word(flow))) break;
      word = (word + 1) % 128;
    end
    if (word_taken.exists(table_word(flow))) fail("no free word left");
    word_taken[table_word(flow)] = 1'b1;
    return flow;
  endfunction

  function automatic void near_add(input int flow, input int length, input bit extract = 1'b0);
    packet_t packet;
    packet.flow = flow;
    packet.length = length;
    packet.extract = extract;
    near_list.push_back(packet);
  endfunction

  // Slots holding -1 take the next filler
  function automatic void near_block(input int slots [$], input int shortest, input int extract_slot = -1);
    foreach (slots[slot]) begin
      int flow;
      if (slots[slot] >= 0) begin
        flow = slots[slot];
      end else begin
        flow = fillers[filler_turn];
        filler_turn = (filler_turn + 1) % FILLER_COUNT;
      end
      near_add(flow, $urandom_range(STREAM_LENGTH_MAX, shortest), slot == extract_slot);
    end
  endfunction

  function automatic void empty_slots(ref int slots [$], input int size);
    slots.delete();
    repeat (size) slots.push_back(-1);
  endfunction

  task automatic timed_near(input string part, input int lost);
    longint cycles;
    play(part, near_list, cycles);
    if (cycles != longint'(near_list.size()) + longint'(lost)) begin
      fail($sformatf("%s: %0d packets took %0d cycles from the first acceptance to the last, expected %0d", part,
                     near_list.size(), cycles, near_list.size() + lost));
    end
    $display("%s: %s, %0d packets in %0d cycles", test_name, part, near_list.size(), cycles);
  endtask

  // Every bit, distance and order, one enqueue a cycle
  task automatic near_pairs();
    int slots [$];
    int seed;
    near_start();
    seed = 0;
    for (int bit_index = 0; bit_index < FLOW_BIT_COUNT; bit_index++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        for (int value = 0; value < 2; value++) begin
          int flow;
          flow = near_flow(seed++, bit_index, value[0]);
          empty_slots(slots, PAIR_BLOCK);
          slots[0] = flow;
          slots[distance] = flow ^ (1 << bit_index);
          near_block(slots, 0);
        end
      end
    end
    timed_near("flows one bit apart at distances 1 to 4", 0);
  endtask

  // The table stage holds a second entry only after the finish stage has
  // waited, so a dequeue request goes out as the packet three after f is
  // accepted. The extract wins the next arbitration, f waits one cycle with
  // its neighbour read into the second entry, and the stream loses that
  // cycle. The extracts take the rank-1 packets sent first, and every other
  // flow is sent once before them, so all tags stay live once V is 1.
  task automatic held_entries();
    int flows [$];
    int bits [$];
    int slots [$];
    int seed;
    near_start();
    seed = 0;

    // rank-1 packets
    for (int index = 0; index < 2 * FLOW_BIT_COUNT; index++) near_add(near_flow(seed++, 4, 1'b0), 0);

    // first tags
    for (int bit_index = 0; bit_index < FLOW_BIT_COUNT; bit_index++) begin
      for (int value = 0; value < 2; value++) begin
        flows.push_back(near_flow(seed++, bit_index, value[0]));
        bits.push_back(bit_index);
        near_add(flows[$], $urandom_range(STREAM_LENGTH_MAX, HELD_SHORTEST));
        near_add(flows[$] ^ (1 << bit_index), $urandom_range(STREAM_LENGTH_MAX, HELD_SHORTEST));
      end
    end
    empty_slots(slots, HELD_BLOCK);
    near_block(slots, HELD_SHORTEST);

    // pairs with a waiting finish stage
    foreach (flows[index]) begin
      empty_slots(slots, HELD_BLOCK);
      slots[0] = flows[index];
      slots[4] = flows[index] ^ (1 << bits[index]);
      near_block(slots, HELD_SHORTEST, HELD_EXTRACT_SLOT);
    end
    timed_near("distance 4 held in the table stage", flows.size());
  endtask

  // f, four other packets and f again, whose read meets f's write-back, then
  // f once more five or seven packets on
  task automatic own_write_back();
    int slots [$];
    near_start();

    // every bank and half
    for (int index = 0; index < 32; index++) begin
      int flow;
      flow = bank_flow(index, index % 16, index / 16);
      empty_slots(slots, CUT_BLOCK);
      slots[0] = flow;
      slots[5] = flow;
      slots[(index % 2 != 0) ? 10 : 12] = flow;
      near_block(slots, 0);
    end
    timed_near("a flow five packets after itself", 0);
  endtask

  // f ^ 16 five packets after f waits one cycle behind f's write-back
  task automatic word_partners();
    int slots [$];
    near_start();
    for (int index = 0; index < PARTNER_CASES; index++) begin
      int flow;
      flow = bank_flow(index, (5 * index) % 16, index % 2);
      empty_slots(slots, PARTNER_BLOCK);
      slots[0] = flow;
      slots[5] = flow ^ 16;
      near_block(slots, 0);
    end
    timed_near("word partners five packets apart", PARTNER_CASES);
  endtask

  task automatic run_near_flows();
    near_pairs();
    held_entries();
    own_write_back();
    word_partners();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_block();
    measure_core_period();
    case (test_name)
      "core_reset_refused": run_core_reset_refused();
      "core_reset_back_to_back": run_core_reset_back_to_back();
      "core_reset_weight": run_core_reset_weight();
      "late_after_clear": run_late_after_clear();
      "stream_one_flow": run_stream_one_flow();
      "stream_word_pair": run_stream_word_pair();
      "stream_rotation": run_stream_rotation();
      "near_flows": run_near_flows();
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
