`timescale 1ns/1ps

module batik_pifo_revision_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] SHIFT_ADDRESS = 12'h008;
  localparam logic [11:0] FLOW_SELECT_ADDRESS = 12'h00C;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h010;
  localparam logic [11:0] SCRUB_STATUS_ADDRESS = 12'h01C;
  localparam logic [11:0] REVISION_ADDRESS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5049_4608;

  // TIMING
  localparam int     ACCESS_LIMIT = 400;         // fabric cycles a data phase may take
  localparam int     SWEEP_LIMIT = 400;          // core cycles from release to enq_ready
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
  logic [31:0] revision_value = 32'h0000_0130;  // major 1, minor 3, metal 0, or +revision=HEX
  int     errors = 0;
  longint core_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, message, core_cycle);
  endfunction

  function automatic string answer(input bit error);
    string text;
    text = error ? "ERROR" : "OKAY";
    return text;
  endfunction

  // CORE PORTS
  // Random traffic on the default weights. Results are counted, not checked,
  // since the traffic only keeps the core busy while the fabric side reads.
  bit traffic = 1'b0;
  int requests_wanted = 0;
  int enqueued = 0;                             // since the last core reset
  int requested = 0;
  int result_count = 0;

  always @(negedge core_clk) begin
    enq_valid = traffic && $urandom_range(99) < 60;
    enq_flow = 12'($urandom_range(4095));
    enq_len = 14'($urandom_range(1518, 64));
    deq_req_valid = requests_wanted > 0 || (traffic && $urandom_range(99) < 60);
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > CYCLE_LIMIT) begin
      fail("watchdog");
      $error("watchdog");
      $finish;
    end
    if (core_rst_n !== 1'b1) begin
      requests_wanted = 0;
      enqueued = 0;
      requested = 0;
      result_count = 0;
    end else begin
      if (enq_valid && enq_ready === 1'b1) enqueued++;
      if (deq_req_valid && deq_req_ready === 1'b1) begin
        if (requests_wanted > 0) requests_wanted--;
        requested++;
      end
      if (deq_rsp_valid === 1'b1) result_count++;
    end
  end

  task automatic drain_all();
    int waited;
    traffic = 1'b0;
    repeat (20) @(posedge core_clk);
    requests_wanted = enqueued - requested;
    waited = 0;
    while (result_count < enqueued && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    requests_wanted = 0;
    if (result_count != enqueued) fail($sformatf("%0d of %0d entries left after the drain", result_count, enqueued));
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
      if (ahb_hreadyout !== 1'b0) fail("unknown ahb_hreadyout");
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
  // its last edge. The first response is returned as well.
  task automatic transfer_pair(input bit write_first, input logic [11:0] address_first, input logic [31:0] data_first,
                               input bit write_second, input logic [11:0] address_second, input logic [31:0] data_second,
                               output response_t first, output response_t second);
    bit error_first;
    @(negedge fabric_clk);
    drive_address(write_first, address_first, 3'd2);
    @(negedge fabric_clk);
    ahb_hwdata = write_first ? data_first : READ_FILL;
    data_phase_ours = 1'b1;
    drive_address(write_second, address_second, 3'd2);
    first.data = '0;
    first.error = 1'b0;
    first.aborted = 1'b0;
    first.waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        first.error = ahb_hresp === 1'b1;
        if (first.error && !error_first) fail("ERROR response without its first cycle");
        first.data = ahb_hrdata;
        break;
      end
      if (ahb_hresp === 1'b1) error_first = 1'b1;
      first.waits++;
      if (first.waits > ACCESS_LIMIT) begin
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

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string name);
    response_t response;
    transfer(write, address, size, 32'hFFFF_FFFF, response);
    if (!response.error || response.aborted) fail($sformatf("%s not answered ERROR", name));
  endtask

  // REVISION ACCESSES
  // Every REVISION access must end OKAY with no wait state, and a read must
  // return exactly the revision.
  task automatic check_revision(input response_t response, input bit write, input string step);
    if (response.aborted) fail($sformatf("REVISION %s %s aborted", write ? "write" : "read", step));
    if (response.error) fail($sformatf("REVISION %s %s answered ERROR", write ? "write" : "read", step));
    if (response.waits != 0) fail($sformatf("REVISION %s %s took %0d wait states", write ? "write" : "read", step,
                                            response.waits));
    if (!write && response.data !== revision_value) fail($sformatf("REVISION read %s returned 0x%08h", step,
                                                                   response.data));
  endtask

  task automatic read_revision(input string step);
    response_t response;
    transfer(1'b0, REVISION_ADDRESS, 3'd2, 32'h0, response);
    check_revision(response, 1'b0, step);
  endtask

  task automatic write_revision(input logic [31:0] value, input string step);
    response_t response;
    transfer(1'b1, REVISION_ADDRESS, 3'd2, value, response);
    check_revision(response, 1'b1, step);
  endtask

  // RESETS
  task automatic read_status(output logic [31:0] status);
    read_register(STATUS_ADDRESS, status);
  endtask

  task automatic wait_status(input logic [31:0] value);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_status(status);
      waited++;
    end while (status !== value && waited < 50);
    if (status !== value) fail($sformatf("STATUS.CORE_RESET stays at %0d", status[0]));
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (enq_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (enq_ready !== 1'b1) fail("enq_ready still low after the table sweep");
    wait_status(32'd0);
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

  // A fabric reset is released 0.5 ns after an edge. The synchronizer holds
  // the register block at the next two edges, so address phases there are
  // held and answered ERROR. One at the third edge is the first access after
  // release.
  task automatic after_fabric_release(input int edge_index, input bit write, input logic [11:0] address,
                                      output response_t response);
    fabric_reset_assert();
    fabric_reset_release(12);
    repeat (edge_index - 1) @(posedge fabric_clk);
    @(negedge fabric_clk);
    drive_address(write, address, 3'd2);
    @(negedge fabric_clk);
    drive_idle();
    data_phase(write ? 32'hFFFF_FFFF : READ_FILL, response);
    if (response.aborted) fail("access after release aborted");
  endtask

  // An access taken at the first fabric edge after core_rst_n rises
  task automatic after_core_release(input bit write, input logic [11:0] address, output response_t response);
    core_reset(10);
    @(negedge fabric_clk);
    drive_address(write, address, 3'd2);
    @(negedge fabric_clk);
    drive_idle();
    data_phase(write ? 32'hFFFF_FFFF : READ_FILL, response);
  endtask

  // TESTS
  task automatic start_test();
    reset_block();
    expect_register(ID_ADDRESS, ID_VALUE, "ID after reset");
  endtask

  // REVISION AFTER OTHER READS
  // The read data register holds the last read before REVISION: ID sets
  // high bits, FLOW_SELECT 0xFFF and WEIGHT 0x3FFF set every low bit, and
  // an ERROR and a core read come from other paths.
  task automatic run_revision();
    response_t first;
    response_t second;
    logic [31:0] value;
    read_revision("after reset");
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    read_revision("right after an ID read");

    // back to back behind each kind of access
    transfer_pair(1'b0, ID_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    if (first.error || first.data !== ID_VALUE) fail($sformatf("ID read ahead of REVISION: %s, 0x%08h", answer(first.error),
                                                               first.data));
    check_revision(second, 1'b0, "in the data phase of an ID read");
    write_register(FLOW_SELECT_ADDRESS, 32'hFFF);
    expect_register(FLOW_SELECT_ADDRESS, 32'hFFF, "FLOW_SELECT");
    read_revision("right after a FLOW_SELECT read of 0xFFF");
    transfer_pair(1'b0, FLOW_SELECT_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    check_revision(second, 1'b0, "in the data phase of a FLOW_SELECT read");
    transfer_pair(1'b1, FLOW_SELECT_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    check_revision(second, 1'b0, "in the data phase of a FLOW_SELECT write");
    write_register(FLOW_SELECT_ADDRESS, 32'hFFF);
    write_register(WEIGHT_ADDRESS, 32'h3FFF);
    expect_register(WEIGHT_ADDRESS, 32'h3FFF, "WEIGHT of flow 4095");
    read_revision("right after a WEIGHT read of 0x3FFF");
    transfer_pair(1'b0, WEIGHT_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    if (first.error || first.data !== 32'h3FFF) fail("WEIGHT read ahead of REVISION");
    check_revision(second, 1'b0, "in the data phase of a WEIGHT read");
    transfer_pair(1'b0, 12'h024, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    if (!first.error) fail("read of 0x024 ahead of REVISION answered OKAY");
    check_revision(second, 1'b0, "in the second cycle of an ERROR response");

    // and the reads behind it
    transfer_pair(1'b0, REVISION_ADDRESS, 32'h0, 1'b0, ID_ADDRESS, 32'h0, first, second);
    check_revision(first, 1'b0, "ahead of an ID read");
    if (second.error || second.waits != 0 || second.data !== ID_VALUE) fail($sformatf("ID read behind REVISION: %s, 0x%08h",
                                                                                      answer(second.error), second.data));
    transfer_pair(1'b0, REVISION_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    check_revision(first, 1'b0, "ahead of another");
    check_revision(second, 1'b0, "behind another");
    transfer_pair(1'b0, REVISION_ADDRESS, 32'h0, 1'b0, WEIGHT_ADDRESS, 32'h0, first, second);
    check_revision(first, 1'b0, "ahead of a WEIGHT read");
    if (second.error || second.data !== 32'h3FFF) fail($sformatf("WEIGHT read behind REVISION: %s, 0x%08h",
                                                                 answer(second.error), second.data));
    read_register(STATUS_ADDRESS, value);
    read_revision("right after a STATUS read");
    $display("revision: REVISION reads 0x%08h after ID, FLOW_SELECT, WEIGHT, STATUS and ERROR responses, with no wait state",
             revision_value);
  endtask

  // WRITES
  // A write is ignored and makes no core access, so SHIFT, FLOW_SELECT and
  // WEIGHT keep their values.
  task automatic run_write();
    response_t first;
    response_t second;
    write_register(SHIFT_ADDRESS, 32'd5);
    write_register(FLOW_SELECT_ADDRESS, 32'h2A5);
    write_register(WEIGHT_ADDRESS, 32'd1234);
    write_revision(32'hFFFF_FFFF, "of all ones");
    read_revision("after a write of all ones");
    write_revision(32'h0000_0000, "of zero");
    read_revision("after a write of zero");
    write_revision(32'h0000_0131, "of the next metal revision");
    read_revision("after a write of 0x131");

    // back to back
    transfer_pair(1'b1, REVISION_ADDRESS, 32'h5555_5555, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    check_revision(first, 1'b1, "ahead of its read");
    check_revision(second, 1'b0, "in the data phase of a write");
    transfer_pair(1'b1, REVISION_ADDRESS, 32'hAAAA_AAAA, 1'b0, FLOW_SELECT_ADDRESS, 32'h0, first, second);
    check_revision(first, 1'b1, "ahead of a FLOW_SELECT read");
    if (second.error || second.waits != 0 || second.data !== 32'h2A5) fail($sformatf("FLOW_SELECT read behind a REVISION write: %s, 0x%08h",
                                                                                     answer(second.error), second.data));
    transfer_pair(1'b1, REVISION_ADDRESS, 32'h0000_0FFF, 1'b1, REVISION_ADDRESS, 32'h0000_0FFF, first, second);
    check_revision(first, 1'b1, "ahead of another write");
    check_revision(second, 1'b1, "behind another write");

    expect_register(SHIFT_ADDRESS, 32'd5, "SHIFT after REVISION writes");
    expect_register(FLOW_SELECT_ADDRESS, 32'h2A5, "FLOW_SELECT after REVISION writes");
    expect_register(WEIGHT_ADDRESS, 32'd1234, "WEIGHT after REVISION writes");
    read_revision("after the writes");
    $display("write: REVISION writes answered OKAY with no wait state and left REVISION, SHIFT, FLOW_SELECT and WEIGHT as they were");
  endtask

  // CORE STATES
  // REVISION is a fabric register: it answers at once in core reset, in the
  // 16-cycle stretch after release, during the table sweep and in traffic.
  task automatic run_core_reset();
    response_t response;
    response_t first;
    response_t second;
    logic [31:0] status;
    int reads;

    // core reset held
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_status(32'd1);
    transfer(1'b0, SHIFT_ADDRESS, 3'd2, 32'h0, response);
    if (!response.error) fail("SHIFT read in core reset answered OKAY");
    read_revision("in core reset, after a refused core access");
    transfer_pair(1'b0, STATUS_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    if (first.error || first.data !== 32'd1) fail("STATUS read in core reset");
    check_revision(second, 1'b0, "in core reset, behind a STATUS read");
    transfer_pair(1'b0, SHIFT_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
    if (!first.error) fail("SHIFT read in core reset ahead of REVISION answered OKAY");
    check_revision(second, 1'b0, "in core reset, behind a refused core access");
    write_revision(32'hFFFF_FFFF, "in core reset");
    read_revision("in core reset, after a write");
    read_status(status);
    if (status !== 32'd1) fail("STATUS.CORE_RESET fell while core_rst_n was low");

    // stretch after release, while STATUS.CORE_RESET still reads 1
    reads = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int index = 0; index < 20; index++) begin
      transfer_pair(1'b0, STATUS_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
      check_revision(second, 1'b0, "behind a STATUS read after release");
      if (first.error || first.data !== 32'd1) break;
      reads++;
    end
    if (reads == 0) fail("no REVISION read fitted while STATUS.CORE_RESET read 1 after release");

    // table sweep
    if (enq_ready !== 1'b0) fail("enq_ready high before the sweep could end");
    read_revision("during the table sweep");
    transfer(1'b1, REVISION_ADDRESS, 3'd2, 32'h0, response);
    check_revision(response, 1'b1, "during the table sweep");
    if (enq_ready !== 1'b0) fail("the sweep ended before the REVISION accesses");
    wait_core_ready();

    // traffic, with a core access waiting ahead of REVISION
    traffic = 1'b1;
    repeat (200) @(posedge core_clk);
    for (int index = 0; index < 8; index++) begin
      read_revision("in traffic");
      transfer_pair(1'b0, SCRUB_STATUS_ADDRESS, 32'h0, 1'b0, REVISION_ADDRESS, 32'h0, first, second);
      if (first.error || first.data[31:1] !== '0) fail("SCRUB_STATUS read in traffic ahead of REVISION");
      check_revision(second, 1'b0, "in traffic, behind a SCRUB_STATUS read");
    end
    drain_all();
    $display("core_reset: REVISION answered at once in core reset, in the %0d reads of the stretch after release, during the sweep and in traffic",
             reads);
  endtask

  // FIRST CYCLE AFTER A RESET
  task automatic run_first_access();
    response_t response;
    response_t shift;

    // fabric reset
    after_fabric_release(3, 1'b0, REVISION_ADDRESS, response);
    check_revision(response, 1'b0, "at the first edge after a fabric reset");
    after_fabric_release(3, 1'b1, REVISION_ADDRESS, response);
    check_revision(response, 1'b1, "at the first edge after a fabric reset");
    read_revision("after a write at the first edge after a fabric reset");
    after_fabric_release(3, 1'b0, SHIFT_ADDRESS, shift);
    if (shift.error || shift.waits < 2) fail($sformatf("SHIFT read at the first edge after a fabric reset: %s after %0d wait states",
                                                       answer(shift.error), shift.waits));

    $display("first_access: fabric reset, first edge after release: REVISION OKAY with no wait state, SHIFT %s after %0d wait states",
             answer(shift.error), shift.waits);

    // core reset
    after_core_release(1'b0, SHIFT_ADDRESS, shift);
    if (!shift.error) fail("SHIFT read at the first edge after a core reset answered OKAY");
    after_core_release(1'b0, REVISION_ADDRESS, response);
    check_revision(response, 1'b0, "at the first edge after a core reset");
    after_core_release(1'b1, REVISION_ADDRESS, response);
    check_revision(response, 1'b1, "at the first edge after a core reset");
    wait_core_ready();
    read_revision("after the core resets");
    $display("first_access: core reset, first fabric edge after release: REVISION OKAY with no wait state, SHIFT %s",
             answer(shift.error));
  endtask

  // HOLD WINDOW
  // An address phase at either edge of the hold window is stalled until
  // release and answered ERROR, read or write.
  task automatic run_hold_window();
    response_t response;
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      for (int write = 0; write < 2; write++) begin
        after_fabric_release(edge_index, write[0], REVISION_ADDRESS, response);
        if (!response.error) fail($sformatf("REVISION %s at edge %0d of the hold window answered OKAY", write[0] ? "write" : "read",
                                            edge_index));
        if (response.waits < 2) fail($sformatf("REVISION %s at edge %0d of the hold window took %0d cycles before its end",
                                               write[0] ? "write" : "read", edge_index, response.waits));
        read_revision($sformatf("after a refused access at edge %0d", edge_index));
      end
    end
    expect_register(FLOW_SELECT_ADDRESS, 32'd0, "FLOW_SELECT after the fabric resets");
    $display("hold_window: REVISION reads and writes at both edges of the hold window answered ERROR");
  endtask

  // DECODE
  // REVISION is a word at 0x020 exactly: every other size, an unaligned
  // address, each address bit above it and 0x024 answer ERROR, and
  // SCRUB_STATUS below it is still served.
  task automatic run_unmapped();
    response_t first;
    response_t second;
    logic [11:0] unmapped [$];
    expect_register(SCRUB_STATUS_ADDRESS, 32'd0, "SCRUB_STATUS");
    write_register(SCRUB_STATUS_ADDRESS, 32'd1);
    unmapped = '{12'h024, 12'h028, 12'h030, 12'h060, 12'h0A0, 12'h120, 12'h220, 12'h420, 12'h820, 12'h03C, 12'hFE0, 12'hFFC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], 3'd2, $sformatf("read of 0x%03h", unmapped[index]));
      expect_error(1'b1, unmapped[index], 3'd2, $sformatf("write to 0x%03h", unmapped[index]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b0, REVISION_ADDRESS, 3'(size), $sformatf("REVISION read of size %0d", size));
      expect_error(1'b1, REVISION_ADDRESS, 3'(size), $sformatf("REVISION write of size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      for (int size = 0; size < 3; size++) begin
        expect_error(1'b0, REVISION_ADDRESS + 12'(offset), 3'(size), $sformatf("read of 0x%03h size %0d",
                                                                              REVISION_ADDRESS + 12'(offset), size));
      end
    end
    transfer_pair(1'b0, REVISION_ADDRESS, 32'h0, 1'b0, 12'h024, 32'h0, first, second);
    check_revision(first, 1'b0, "ahead of a read of 0x024");
    if (!second.error) fail("read of 0x024 behind REVISION answered OKAY");
    expect_register(SCRUB_STATUS_ADDRESS, 32'd0, "SCRUB_STATUS after the refused accesses");
    read_revision("after the refused accesses");
    $display("unmapped: %0d words above REVISION, its other sizes and offsets answered ERROR, SCRUB_STATUS still OKAY",
             unmapped.size());
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%h", revision_value));
    start_test();
    case (test_name)
      "revision": run_revision();
      "write": run_write();
      "core_reset": run_core_reset();
      "first_access": run_first_access();
      "hold_window": run_hold_window();
      "unmapped": run_unmapped();
      default: fail("unknown test");
    endcase
    if (traffic || requests_wanted != 0) fail("stimulus left over");
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench checks failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
