// AHB-Lite register block on the fabric clock, with the fabric side of the core crossing.
module pifo_regs (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                fabric_rst_n,      // raw, for the outputs and the hold record
  input  logic                                scan_en,

  // AHB-LITE SLAVE
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                          ahb_htrans,        // SEQ and NONSEQ are served alike
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  input  logic [31:0]                         ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                ahb_hready,
  output logic                                ahb_hreadyout,
  output logic [31:0]                         ahb_hrdata,
  output logic                                ahb_hresp,

  // CROSSING TO THE CORE
  output logic                                request,
  output logic [1:0]                          request_target,    // no reset, loaded when a request starts
  output logic                                request_write,
  output logic [pifo_pkg::WINV_BITS-1:0]      request_data,
  output logic [pifo_pkg::FLOW_BITS-1:0]      request_flow,
  input  logic                                acknowledge,       // synchronized
  input  logic [pifo_pkg::RANK_BITS-1:0]      read_data,         // stable while acknowledge is high
  input  logic                                core_reset         // synchronized
);

  import pifo_pkg::*;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_STATUS = 10'd1;
  localparam logic [9:0] INDEX_SHIFT = 10'd2;
  localparam logic [9:0] INDEX_FLOW_SELECT = 10'd3;
  localparam logic [9:0] INDEX_WEIGHT = 10'd4;
  localparam logic [9:0] INDEX_OCCUPANCY = 10'd5;
  localparam logic [9:0] INDEX_VTIME = 10'd6;

  localparam logic [23:0] ID_CODE = 24'h504946;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_START,
    WAIT_ACKNOWLEDGE,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  phase_t               phase;
  phase_t               phase_next;
  logic                 hreadyout_q;
  logic                 hreadyout_next;
  logic                 hresp_q;
  logic                 hresp_next;
  logic [31:0]          hrdata_q;
  logic [31:0]          hrdata_next;
  logic                 hrdata_load;
  logic                 hrdata_clk;
  logic                 early_access;
  logic                 address_phase;
  logic [9:0]           index;
  logic                 word_access;
  logic                 mapped;
  logic                 core_target;
  logic [1:0]           target_code;
  logic                 access_write;
  logic [1:0]           access_target;
  logic                 select_write;
  logic                 select_write_next;
  logic [FLOW_BITS-1:0] flow_select;
  logic                 select_clk;
  logic                 request_next;
  logic                 request_start;
  logic                 payload_clk;

  // ADDRESS PHASE DECODE
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index = ahb_haddr[11:2];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign mapped = index <= INDEX_VTIME;

  always_comb begin
    core_target = 1'b0;
    target_code = 2'd0;
    case (index)
      INDEX_SHIFT: begin
        core_target = 1'b1;
        target_code = 2'd0;
      end
      INDEX_WEIGHT: begin
        core_target = 1'b1;
        target_code = 2'd1;
      end
      INDEX_OCCUPANCY: begin
        core_target = ~ahb_hwrite;
        target_code = 2'd2;
      end
      INDEX_VTIME: begin
        core_target = ~ahb_hwrite;
        target_code = 2'd3;
      end
      default: begin
        core_target = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      access_write <= ahb_hwrite;
      access_target <= target_code;
    end
  end

  // HOLD RECORD
  // An address phase taken while the synchronized reset still holds is kept
  // here, cleared only by the raw reset, and answered with ERROR after release.
  always_ff @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      early_access <= 1'b0;
    end else if (rst) begin
      early_access <= early_access | address_phase;
    end else begin
      early_access <= 1'b0;
    end
  end

  // DATA PHASE
  always_comb begin
    phase_next = phase;
    hreadyout_next = hreadyout_q;
    hresp_next = hresp_q;
    hrdata_next = hrdata_q;
    hrdata_load = 1'b0;
    select_write_next = 1'b0;
    request_next = request;
    request_start = 1'b0;
    case (phase)
      IDLE, ERROR_SECOND: begin
        phase_next = IDLE;
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
        if (early_access) begin
          phase_next = ERROR_FIRST;
          hreadyout_next = 1'b0;
          hresp_next = 1'b1;
        end else if (address_phase) begin
          if (~word_access | ~mapped) begin
            phase_next = ERROR_FIRST;
            hreadyout_next = 1'b0;
            hresp_next = 1'b1;
          end else if (core_target) begin
            phase_next = WAIT_START;
            hreadyout_next = 1'b0;
          end else if (ahb_hwrite) begin
            select_write_next = index == INDEX_FLOW_SELECT;
          end else begin
            hrdata_load = 1'b1;
            case (index)
              INDEX_ID: hrdata_next = {ID_CODE, 8'(WAYS)};
              INDEX_STATUS: hrdata_next = {31'd0, core_reset};
              default: hrdata_next = {20'd0, select_write ? ahb_hwdata[FLOW_BITS-1:0] : flow_select};
            endcase
          end
        end
      end
      WAIT_START: begin
        if (~acknowledge) begin
          if (core_reset) begin
            phase_next = ERROR_FIRST;
            hresp_next = 1'b1;
          end else begin
            phase_next = WAIT_ACKNOWLEDGE;
            request_next = 1'b1;
            request_start = 1'b1;
          end
        end
      end
      WAIT_ACKNOWLEDGE: begin
        if (core_reset) begin
          phase_next = ERROR_FIRST;
          hresp_next = 1'b1;
          request_next = 1'b0;
        end else if (acknowledge) begin
          phase_next = IDLE;
          hreadyout_next = 1'b1;
          request_next = 1'b0;
          hrdata_load = ~access_write;
          hrdata_next = {14'd0, read_data};
        end
      end
      ERROR_FIRST: begin
        phase_next = ERROR_SECOND;
        hreadyout_next = 1'b1;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      hreadyout_q <= ~(early_access | address_phase);
      hresp_q <= 1'b0;
      request <= 1'b0;
      select_write <= 1'b0;
    end else begin
      phase <= phase_next;
      hreadyout_q <= hreadyout_next;
      hresp_q <= hresp_next;
      request <= request_next;
      select_write <= select_write_next;
    end
  end

  pifo_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (hrdata_load | rst),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (rst) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= hrdata_next;
    end
  end

  // FLOW SELECT
  pifo_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_write | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      flow_select <= '0;
    end else begin
      flow_select <= ahb_hwdata[FLOW_BITS-1:0];
    end
  end

  // REQUEST PAYLOAD
  // No reset, and loaded only as a request starts, so the core can copy it
  // at any time while the request it saw is up, even across a fabric reset.
  pifo_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (request_start & ~rst),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    request_target <= access_target;
    request_write <= access_write;
    request_data <= ahb_hwdata[WINV_BITS-1:0];
    request_flow <= flow_select;
  end

  // OUTPUTS
  // HREADYOUT is high while the raw reset holds, as AHB-Lite asks of a slave in reset.
  assign ahb_hreadyout = hreadyout_q | ~fabric_rst_n;
  assign ahb_hresp = hresp_q & fabric_rst_n;
  assign ahb_hrdata = hrdata_q;

endmodule
