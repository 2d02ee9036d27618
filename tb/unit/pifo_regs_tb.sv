// Unit testbench of the register block and the core side of its crossing, on both clocks.
module pifo_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pifo_pkg::*;

  localparam int FABRIC_PERIOD = 2000;
  localparam int CORE_PERIOD = 909;
  localparam int ACCESS_TIMEOUT = 2000;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SHIFT = 12'h008;
  localparam logic [11:0] ADDRESS_FLOW_SELECT = 12'h00C;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h010;
  localparam logic [11:0] ADDRESS_OCCUPANCY = 12'h014;
  localparam logic [11:0] ADDRESS_VTIME = 12'h018;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CLOCKS
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  int core_offset;

  initial begin
    forever begin
      #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    core_offset = $urandom_range(CORE_PERIOD - 1);
    #(core_offset);
    forever begin
      #455 core_clk = 1'b1;
      #454 core_clk = 1'b0;
    end
  end

  // RESETS
  logic fabric_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst;
  logic core_rst;

  pifo_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (1'b0),
    .rst       (fabric_rst)
  );

  pifo_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  // DEVICES UNDER TEST
  logic                      ahb_hsel;
  logic [11:0]               ahb_haddr;
  logic [1:0]                ahb_htrans;
  logic                      ahb_hwrite;
  logic [2:0]                ahb_hsize;
  logic [31:0]               ahb_hwdata;
  logic                      ahb_hready;
  logic                      ahb_hreadyout;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hresp;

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

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SHIFT_BITS-1:0]     shift;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OCCUPANCY_BITS-1:0] occupancy = '0;
  logic [RANK_BITS-1:0]      vtime = '0;
  logic                      sweep_busy;
  logic                      weight_request;
  logic                      weight_write;
  logic [FLOW_BITS-1:0]      weight_flow;
  logic [WINV_BITS-1:0]      weight_data;
  logic                      weight_done;
  logic [WINV_BITS-1:0]      weight_read_data;

  pifo_regs u_regs (
    .clk            (fabric_clk),
    .rst            (fabric_rst),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (1'b0),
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
    .scan_en          (1'b0),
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

  // TRANSFERS
  typedef struct {
    int          id;
    logic        to_us;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          expect_response;
  } transfer_t;

  typedef struct {
    int          id;
    logic [1:0]  target;
    logic        write;
    logic [13:0] data;
    logic [11:0] flow;
  } core_access_t;

  transfer_t    transfer_queue[$];
  transfer_t    transfers[int];
  int           responses[int];
  logic [31:0]  response_data[int];
  core_access_t issued[$];
  bit           seen[int];
  logic [31:0]  read_expected[int];
  int           next_id = 1;

  // MODELS
  logic [11:0]  flow_select_model = '0;
  logic [3:0]   shift_model = 4'd8;
  logic [13:0]  weight_table[int];
  int           status_expect[int];
  int           okay_count = 0;
  int           error_count = 0;
  int           abort_count = 0;
  int           hold_errors = 0;
  int           orphan_takes = 0;

  function automatic logic is_core_address(input logic [11:0] address, input logic write);
    return address == ADDRESS_SHIFT || address == ADDRESS_WEIGHT ||
           (~write && (address == ADDRESS_OCCUPANCY || address == ADDRESS_VTIME));
  endfunction

  function automatic logic [1:0] target_of(input logic [11:0] address);
    case (address)
      ADDRESS_SHIFT: return 2'd0;
      ADDRESS_WEIGHT: return 2'd1;
      ADDRESS_OCCUPANCY: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // Response check, run as the data phase ends.
  task automatic check_response(input transfer_t t, input int response, input logic [31:0] data);
    logic bad;
    logic [31:0] expected;
    bad = t.size != 3'd2 || t.address[1:0] != 2'd0 || t.address > ADDRESS_VTIME;
    if (response == RESP_OKAY) begin
      okay_count++;
    end else begin
      error_count++;
    end
    if (bad) begin
      if (response != RESP_ERROR) begin
        fail($sformatf("transfer %0d to %h size %0d not answered ERROR", t.id, t.address, t.size));
      end
      return;
    end
    if (t.expect_response == EXPECT_OKAY && response != RESP_OKAY) begin
      fail($sformatf("transfer %0d to %h answered ERROR", t.id, t.address));
      return;
    end
    if (t.expect_response == EXPECT_ERROR && response != RESP_ERROR) begin
      fail($sformatf("transfer %0d to %h answered OKAY, ERROR expected", t.id, t.address));
      return;
    end
    if (response != RESP_OKAY) begin
      // an access answered ERROR can no longer reach the core
      for (int i = 0; i < issued.size(); i++) begin
        if (issued[i].id == t.id) begin
          issued.delete(i);
          break;
        end
      end
      return;
    end
    if (is_core_address(t.address, t.write)) begin
      if (!seen.exists(t.id)) begin
        fail($sformatf("transfer %0d to %h answered OKAY but never reached the core", t.id, t.address));
        return;
      end
      if (~t.write && data != read_expected[t.id]) begin
        fail($sformatf("transfer %0d read %h from %h, expected %h", t.id, data, t.address, read_expected[t.id]));
      end
      return;
    end
    if (t.write) begin
      if (t.address == ADDRESS_FLOW_SELECT) begin
        flow_select_model = t.wdata[11:0];
      end
      return;
    end
    case (t.address)
      ADDRESS_ID: expected = {24'h504946, 8'(WAYS)};
      ADDRESS_FLOW_SELECT: expected = {20'd0, flow_select_model};
      default: expected = {31'd0, status_expect[t.id] == 1};
    endcase
    if (t.address == ADDRESS_STATUS && status_expect[t.id] == EXPECT_EITHER) begin
      expected[0] = data[0];
    end
    if (data != expected) begin
      fail($sformatf("transfer %0d read %h from %h, expected %h", t.id, data, t.address, expected));
    end
  endtask

  // Core accesses are listed as their address phase is taken, so the core
  // side can be matched against them.
  task automatic note_address_phase(input transfer_t t);
    core_access_t access;
    if (t.size != 3'd2 || t.address[1:0] != 2'd0) begin
      return;
    end
    if (is_core_address(t.address, t.write)) begin
      access.id = t.id;
      access.target = target_of(t.address);
      access.write = t.write;
      access.data = t.wdata[13:0];
      access.flow = flow_select_model;
      issued.push_back(access);
    end
    if (t.address == ADDRESS_STATUS) begin
      status_expect[t.id] = status_now();
    end
  endtask

  // AHB-LITE MASTER AND A SECOND SLAVE
  // The second slave inserts random wait states, so HREADY seen by the
  // block also drops in cycles that belong to another slave.
  logic        address_valid = 1'b0;
  transfer_t   address_phase;
  logic        data_valid = 1'b0;
  transfer_t   data_phase;
  logic        other_ready = 1'b1;
  logic        direct_valid = 1'b0;
  transfer_t   direct_transfer;
  int          direct_taken = 0;
  logic        bus_valid;
  transfer_t   bus_transfer;
  logic        previous_hresp = 1'b0;
  logic        previous_hreadyout = 1'b1;
  int          data_cycles = 0;
  int          reset_edges = 0;   // HREADYOUT settles at the first edge in reset

  always_comb begin
    bus_valid = address_valid;
    bus_transfer = address_phase;
    if (direct_valid && direct_transfer.id != direct_taken) begin
      bus_valid = 1'b1;
      bus_transfer = direct_transfer;
    end
  end

  assign ahb_hsel = bus_valid & bus_transfer.to_us;
  assign ahb_htrans = bus_valid ? 2'b10 : 2'b00;
  assign ahb_haddr = bus_transfer.address;
  assign ahb_hwrite = bus_transfer.write;
  assign ahb_hsize = bus_transfer.size;
  assign ahb_hready = ~data_valid ? 1'b1 : data_phase.to_us ? ahb_hreadyout : other_ready;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    transfer_t next;
    if (!fabric_rst_n) begin
      if (data_valid) begin
        responses[data_phase.id] = RESP_ABORTED;
        abort_count++;
      end
      if (address_valid) begin
        responses[address_phase.id] = RESP_ABORTED;
      end
      while (transfer_queue.size() != 0) begin
        next = transfer_queue.pop_front();
        responses[next.id] = RESP_ABORTED;
      end
      data_valid <= 1'b0;
      address_valid <= 1'b0;
      flow_select_model = '0;
    end else begin
      other_ready <= $urandom_range(2) != 0;
      reset_edges = fabric_rst ? reset_edges + 1 : 0;
      if (data_valid && data_phase.to_us) begin
        data_cycles++;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, request})) begin
        fail("unknown value on a register block output");
      end
      if (ahb_hready) begin
        if (data_valid) begin
          if (data_phase.to_us) begin
            if (ahb_hresp && (data_cycles < 2 || !previous_hresp || previous_hreadyout)) begin
              fail($sformatf("transfer %0d: ERROR without its first cycle", data_phase.id));
            end
            check_response(data_phase, ahb_hresp ? RESP_ERROR : RESP_OKAY, ahb_hrdata);
            response_data[data_phase.id] = ahb_hrdata;
          end
          responses[data_phase.id] = ahb_hresp && data_phase.to_us ? RESP_ERROR : RESP_OKAY;
        end else if (!ahb_hreadyout && reset_edges != 1) begin
          fail("HREADYOUT low outside a data phase of the block");
        end
        data_valid <= bus_valid;
        data_phase <= bus_transfer;
        data_cycles = 0;
        if (bus_valid) begin
          ahb_hwdata <= bus_transfer.write ? bus_transfer.wdata : $urandom;
          if (bus_transfer.to_us) begin
            note_address_phase(bus_transfer);
          end
        end
        if (direct_valid && direct_transfer.id != direct_taken) begin
          direct_taken <= direct_transfer.id;
          address_valid <= address_valid;
        end else if (transfer_queue.size() != 0) begin
          address_valid <= 1'b1;
          address_phase <= transfer_queue.pop_front();
        end else begin
          address_valid <= 1'b0;
        end
      end
      if (data_valid && data_phase.to_us) begin
        previous_hresp <= ahb_hresp;
        previous_hreadyout <= ahb_hreadyout;
      end
    end
  end

  // CORE SIDE
  // A rank unit stand-in with a random service delay, a table sweep after
  // core reset and its own copy of the weights.
  int          sweep_count = 0;
  int          weight_delay = 0;
  logic        weight_pending = 1'b0;
  logic        pending_write;
  logic [11:0] pending_flow;
  logic [13:0] pending_data;
  int          current_id = 0;
  int          maximum_weight_delay = 30;

  assign sweep_busy = sweep_count != 0;

  always @(posedge core_clk) begin
    core_access_t access;
    int position;
    logic match;
    weight_done <= 1'b0;
    if (core_rst) begin
      sweep_count <= 128;
      weight_pending = 1'b0;
      weight_table.delete();
      shift_model = 4'd8;
    end else begin
      if (sweep_count != 0) begin
        sweep_count <= sweep_count - 1;
      end

      // the core copies a request
      if (u_core_access.take) begin
        position = -1;
        for (int i = 0; i < issued.size() && position < 0; i++) begin
          access = issued[i];
          match = access.target == request_target && access.write == request_write;
          if (request_write && request_target == 2'd0) begin
            match &= access.data[3:0] == request_data[3:0];
          end
          if (request_target == 2'd1) begin
            match &= access.flow == request_flow;
            if (request_write) begin
              match &= access.data == request_data;
            end
          end
          if (match) begin
            position = i;
          end
        end
        if (position < 0) begin
          fail($sformatf("core took a request nobody made: target %0d write %0d flow %h data %h",
                         request_target, request_write, request_flow, request_data));
          current_id = 0;
        end else begin
          access = issued[position];
          repeat (position + 1) begin
            void'(issued.pop_front());
          end
          current_id = access.id;
          seen[access.id] = 1'b1;
          if (responses.exists(access.id)) begin
            orphan_takes++;
          end
          case (access.target)
            2'd0: begin
              read_expected[access.id] = {28'd0, shift_model};
              if (access.write) begin
                shift_model = access.data[3:0];
              end
            end
            2'd2: read_expected[access.id] = {19'd0, occupancy};
            2'd3: read_expected[access.id] = {14'd0, vtime};
            default: read_expected[access.id] = '0;
          endcase
        end
      end

      // weight port
      if (weight_request) begin
        if (weight_pending || sweep_busy) begin
          fail("weight request while busy");
        end
        weight_pending = 1'b1;
        weight_delay = $urandom_range(maximum_weight_delay);
        pending_write = weight_write;
        pending_flow = weight_flow;
        pending_data = weight_data;
      end else if (weight_pending) begin
        if (weight_delay == 0) begin
          weight_pending = 1'b0;
          weight_done <= 1'b1;
          if (pending_write) begin
            weight_table[int'(pending_flow)] = pending_data;
          end else begin
            weight_read_data <= weight_table.exists(int'(pending_flow)) ?
                                weight_table[int'(pending_flow)] : 14'(WINV_RESET);
            read_expected[current_id] = {18'd0, weight_table.exists(int'(pending_flow)) ?
                                         weight_table[int'(pending_flow)] : 14'(WINV_RESET)};
          end
        end else begin
          weight_delay--;
        end
      end
    end
  end

  // CORE RESET STATE AS SEEN BY THE FABRIC
  realtime core_reset_change = 0;

  task automatic set_core_reset(input logic value);
    core_rst_n = value;
    core_reset_change = $realtime;
  endtask

  // Both resets settle within about 60 ns on the fabric side.
  function automatic int status_now();
    if ($realtime - core_reset_change < 60000) begin
      return EXPECT_EITHER;
    end
    return core_rst_n ? 0 : 1;
  endfunction

  // SEQUENCE HELPERS
  function automatic transfer_t make(input logic write, input logic [11:0] address,
                                     input logic [31:0] wdata, input int expect_response);
    transfer_t t;
    t.id = next_id;
    next_id++;
    t.to_us = 1'b1;
    t.write = write;
    t.address = address;
    t.size = 3'd2;
    t.wdata = wdata;
    t.expect_response = expect_response;
    return t;
  endfunction

  task automatic wait_response(input int id);
    int cycles;
    cycles = 0;
    while (!responses.exists(id)) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("transfer %0d never answered", id));
        $fatal(1, "pifo_regs_tb: bus hung");
      end
    end
  endtask

  task automatic access(input transfer_t t);
    transfer_queue.push_back(t);
    wait_response(t.id);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata,
                                input int expect_response);
    access(make(1'b1, address, wdata, expect_response));
  endtask

  task automatic read_register(input logic [11:0] address, input int expect_response);
    access(make(1'b0, address, '0, expect_response));
  endtask

  task automatic idle_fabric(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_core_ready();
    int polls;
    polls = 0;
    forever begin
      transfer_t t;
      t = make(1'b0, ADDRESS_STATUS, '0, EXPECT_OKAY);
      access(t);
      if (response_data[t.id][0] == 1'b0 && !sweep_busy) begin
        break;
      end
      polls++;
      if (polls > 500) begin
        fail("core never left reset");
        $fatal(1, "pifo_regs_tb: core stuck in reset");
      end
    end
  endtask

  // One transfer on the bus while the master is idle, from the current time.
  task automatic launch_now(input transfer_t t);
    direct_transfer = t;
    direct_valid = 1'b1;
    wait_response(t.id);
    direct_valid = 1'b0;
  endtask

  task automatic random_traffic(input int count, input int expect_core);
    transfer_t t;
    transfer_t batch[$];
    int choice;
    repeat (count) begin
      choice = $urandom_range(15);
      t = make(1'($urandom_range(1)), ADDRESS_ID, $urandom, EXPECT_OKAY);
      case (choice)
        0, 1: t.address = ADDRESS_FLOW_SELECT;
        2, 3, 4: t.address = ADDRESS_WEIGHT;
        5: t.address = ADDRESS_SHIFT;
        6: t.address = ADDRESS_OCCUPANCY;
        7: t.address = ADDRESS_VTIME;
        8: t.address = ADDRESS_STATUS;
        9: t.address = ADDRESS_ID;
        10: t.address = 12'($urandom_range(7, 1023) * 4);
        11: begin
          t.address = 12'($urandom_range(6) * 4);
          t.size = 3'($urandom_range(3) == 2 ? 0 : $urandom_range(3));
        end
        12: t.address = 12'($urandom_range(6) * 4 + $urandom_range(1, 3));
        default: t.to_us = 1'b0;
      endcase
      if (is_core_address(t.address, t.write) && t.size == 3'd2 && t.address[1:0] == 2'd0) begin
        t.expect_response = expect_core;
      end
      if (t.address == ADDRESS_FLOW_SELECT && t.write) begin
        t.wdata[11:0] = 12'($urandom_range(31));
      end
      batch.push_back(t);
      transfer_queue.push_back(t);
      if ($urandom_range(3) == 0) begin
        while (batch.size() != 0) begin
          wait_response(batch.pop_front().id);
        end
        idle_fabric($urandom_range(3));
      end
    end
    while (batch.size() != 0) begin
      wait_response(batch.pop_front().id);
    end
  endtask

  task automatic release_both_resets();
    #($urandom_range(3000));
    fabric_rst_n = 1'b1;
    #($urandom_range(3000));
    set_core_reset(1'b1);
    wait (!fabric_rst);
  endtask

  // SEQUENCE
  int iteration;
  transfer_t probe;
  logic [11:0] flow;

  // WATCHDOG
  initial begin
    #5ms;
    $display("pifo_regs_tb FAIL: sequence did not finish, %0d errors", errors);
    $fatal(1, "pifo_regs_tb timed out");
  end

  initial begin
    idle_fabric(4);
    release_both_resets();
    wait_core_ready();

    // every register, read and written
    read_register(ADDRESS_ID, EXPECT_OKAY);
    read_register(ADDRESS_STATUS, EXPECT_OKAY);
    read_register(ADDRESS_FLOW_SELECT, EXPECT_OKAY);
    read_register(ADDRESS_SHIFT, EXPECT_OKAY);
    write_register(ADDRESS_SHIFT, 32'hFFFF_FFF5, EXPECT_OKAY);
    read_register(ADDRESS_SHIFT, EXPECT_OKAY);
    write_register(ADDRESS_FLOW_SELECT, 32'hFFFF_F123, EXPECT_OKAY);
    read_register(ADDRESS_FLOW_SELECT, EXPECT_OKAY);
    read_register(ADDRESS_WEIGHT, EXPECT_OKAY);
    write_register(ADDRESS_WEIGHT, 32'hFFFF_2345, EXPECT_OKAY);
    read_register(ADDRESS_WEIGHT, EXPECT_OKAY);
    occupancy = 13'd4680;
    read_register(ADDRESS_OCCUPANCY, EXPECT_OKAY);
    vtime = 18'h2_AB5C;
    read_register(ADDRESS_VTIME, EXPECT_OKAY);
    write_register(ADDRESS_ID, 32'h0, EXPECT_OKAY);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, EXPECT_OKAY);
    write_register(ADDRESS_OCCUPANCY, 32'h0, EXPECT_OKAY);
    write_register(ADDRESS_VTIME, 32'h0, EXPECT_OKAY);
    read_register(ADDRESS_ID, EXPECT_OKAY);
    read_register(ADDRESS_OCCUPANCY, EXPECT_OKAY);
    read_register(ADDRESS_VTIME, EXPECT_OKAY);

    // flow select written and read back to back
    transfer_queue.push_back(make(1'b1, ADDRESS_FLOW_SELECT, 32'h0000_0ABC, EXPECT_OKAY));
    probe = make(1'b0, ADDRESS_FLOW_SELECT, '0, EXPECT_OKAY);
    access(probe);

    // sizes, alignment and unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        probe = make(size[0], ADDRESS_WEIGHT, '0, EXPECT_ERROR);
        probe.size = 3'(size);
        access(probe);
        probe = make(~size[0], ADDRESS_ID, '0, EXPECT_ERROR);
        probe.size = 3'(size);
        access(probe);
      end
    end
    write_register(12'h01C, '0, EXPECT_ERROR);
    read_register(12'h01C, EXPECT_ERROR);
    read_register(12'hFFC, EXPECT_ERROR);
    write_register(12'h100, '0, EXPECT_ERROR);
    read_register(12'h012, EXPECT_ERROR);
    write_register(12'h009, '0, EXPECT_ERROR);

    // mixed traffic with the other slave
    random_traffic(400, EXPECT_OKAY);
    $display("register checks done: %0d OKAY, %0d ERROR", okay_count, error_count);

    // core held in reset
    set_core_reset(1'b0);
    idle_fabric(40);
    read_register(ADDRESS_STATUS, EXPECT_OKAY);
    read_register(ADDRESS_SHIFT, EXPECT_ERROR);
    write_register(ADDRESS_WEIGHT, 32'h1, EXPECT_ERROR);
    read_register(ADDRESS_OCCUPANCY, EXPECT_ERROR);
    read_register(ADDRESS_VTIME, EXPECT_ERROR);
    write_register(ADDRESS_FLOW_SELECT, 32'h7, EXPECT_OKAY);
    read_register(ADDRESS_FLOW_SELECT, EXPECT_OKAY);
    random_traffic(60, EXPECT_ERROR);

    // access in the first cycle after the core reset ends
    @(posedge fabric_clk);
    #($urandom_range(1900));
    set_core_reset(1'b1);
    probe = make(1'b0, ADDRESS_SHIFT, '0, EXPECT_EITHER);
    access(probe);
    $display("access right after the core reset: %s", responses[probe.id] == RESP_OKAY ? "OKAY" : "ERROR");
    wait_core_ready();
    read_register(ADDRESS_SHIFT, EXPECT_OKAY);
    read_register(ADDRESS_WEIGHT, EXPECT_OKAY);

    // core reset falling while an access waits
    for (iteration = 0; iteration < 60; iteration++) begin
      write_register(ADDRESS_FLOW_SELECT, 32'($urandom_range(4095)), EXPECT_OKAY);
      probe = make(1'($urandom_range(1)), 1'($urandom_range(1)) ? ADDRESS_WEIGHT : ADDRESS_SHIFT, $urandom, EXPECT_EITHER);
      transfer_queue.push_back(probe);
      #($urandom_range(60000));
      set_core_reset(1'b0);
      #($urandom_range(200, 20000));
      set_core_reset(1'b1);
      wait_response(probe.id);
      if (iteration % 2 == 0) begin
        @(posedge fabric_clk);
        read_register(ADDRESS_WEIGHT, EXPECT_EITHER);
      end
      wait_core_ready();
      read_register(ADDRESS_SHIFT, EXPECT_OKAY);
    end
    $display("core reset checks done: %0d OKAY, %0d ERROR", okay_count, error_count);

    // fabric reset in the middle of a core access
    for (iteration = 0; iteration < 80; iteration++) begin
      maximum_weight_delay = 1'($urandom_range(1)) ? 4 : 40;
      flow = 12'($urandom_range(1, 4095));
      write_register(ADDRESS_FLOW_SELECT, {20'd0, flow}, EXPECT_OKAY);
      probe = make($urandom_range(3) != 0, $urandom_range(3) != 0 ? ADDRESS_WEIGHT : ADDRESS_SHIFT,
                   $urandom, EXPECT_OKAY);
      transfer_queue.push_back(probe);
      #($urandom_range(1000, 50000));
      fabric_rst_n = 1'b0;
      #($urandom_range(50, 8000));
      fabric_rst_n = 1'b1;
      // taken at the first edge after the synchronizer releases
      @(negedge fabric_rst);
      if (iteration % 2 == 0) begin
        launch_now(make(1'b1, ADDRESS_WEIGHT, $urandom, EXPECT_OKAY));
      end else begin
        launch_now(make(1'b0, ADDRESS_FLOW_SELECT, '0, EXPECT_OKAY));
      end
      read_register(ADDRESS_WEIGHT, EXPECT_OKAY);
      write_register(ADDRESS_FLOW_SELECT, {20'd0, flow}, EXPECT_OKAY);
      read_register(ADDRESS_WEIGHT, EXPECT_OKAY);
    end
    maximum_weight_delay = 30;
    $display("fabric reset checks done: %0d aborted, %0d orphan requests served by the core",
             abort_count, orphan_takes);

    // address phase taken while the block is held by its reset synchronizer
    for (iteration = 0; iteration < 24; iteration++) begin
      idle_fabric(2);
      fabric_rst_n = 1'b0;
      #($urandom_range(100, 5000));
      fabric_rst_n = 1'b1;
      if (iteration % 3 == 1) begin
        @(posedge fabric_clk);
        #100;
      end
      case (iteration % 4)
        0: probe = make(1'b0, ADDRESS_ID, '0, EXPECT_ERROR);
        1: probe = make(1'b1, ADDRESS_WEIGHT, $urandom, EXPECT_ERROR);
        2: probe = make(1'b1, ADDRESS_FLOW_SELECT, 32'h55, EXPECT_ERROR);
        default: probe = make(1'b0, ADDRESS_SHIFT, '0, EXPECT_ERROR);
      endcase
      if (~fabric_rst) begin
        fail("reset synchronizer released before the hold test");
      end
      launch_now(probe);
      hold_errors++;
      read_register(ADDRESS_FLOW_SELECT, EXPECT_OKAY);
      read_register(ADDRESS_WEIGHT, EXPECT_OKAY);
    end
    $display("reset-release checks done: %0d address phases in the hold answered ERROR", hold_errors);

    random_traffic(200, EXPECT_OKAY);
    idle_fabric(20);
    if (issued.size() > 0 && responses.exists(issued[0].id) && responses[issued[0].id] == RESP_OKAY) begin
      fail("an access answered OKAY is still waiting for the core");
    end
    $display("totals: %0d OKAY, %0d ERROR, %0d aborted", okay_count, error_count, abort_count);
    if (errors != 0) begin
      $display("pifo_regs_tb FAIL: %0d errors", errors);
      $fatal(1, "pifo_regs_tb failed");
    end
    $display("pifo_regs_tb PASS");
    $finish;
  end

endmodule
