// Core side of the register crossing: serves one request at a time and holds SHIFT.
module pifo_core_access (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // CROSSING FROM THE REGISTER BLOCK
  input  logic                                request,          // synchronized request level
  input  logic [1:0]                          request_target,   // payload, stable while request is high
  input  logic                                request_write,
  input  logic [pifo_pkg::WINV_BITS-1:0]      request_data,
  input  logic [pifo_pkg::FLOW_BITS-1:0]      request_flow,
  output logic                                acknowledge,
  output logic [pifo_pkg::RANK_BITS-1:0]      read_data,        // stable while acknowledge is high
  output logic                                core_reset_state,

  // CORE SETTINGS AND STATE
  output logic [pifo_pkg::SHIFT_BITS-1:0]     shift,
  input  logic [pifo_pkg::OCCUPANCY_BITS-1:0] occupancy,
  input  logic [pifo_pkg::RANK_BITS-1:0]      vtime,

  // RANK UNIT WEIGHT PORT
  input  logic                                sweep_busy,
  output logic                                weight_request,
  output logic                                weight_write,
  output logic [pifo_pkg::FLOW_BITS-1:0]      weight_flow,
  output logic [pifo_pkg::WINV_BITS-1:0]      weight_data,
  input  logic                                weight_done,
  input  logic [pifo_pkg::WINV_BITS-1:0]      weight_read_data
);

  import pifo_pkg::*;

  localparam logic [1:0] TARGET_SHIFT = 2'd0;
  localparam logic [1:0] TARGET_WEIGHT = 2'd1;
  localparam logic [1:0] TARGET_OCCUPANCY = 2'd2;
  localparam logic [1:0] TARGET_VTIME = 2'd3;

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    SERVE,
    WEIGHT_WAIT,
    ACKNOWLEDGED
  } state_t;

  state_t               state;
  logic                 take;
  logic                 finish;
  logic [RANK_BITS-1:0] finish_data;
  logic                 request_dropped;
  logic                 copy_clk;
  logic                 data_clk;
  logic [1:0]           target;
  logic                 access_write;
  logic [WINV_BITS-1:0] access_data;
  logic [3:0]           reset_stretch;

  // PAYLOAD COPY
  assign take = (state == IDLE) & request;

  pifo_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    target <= request_target;
    access_write <= request_write;
    access_data <= request_data;
    weight_flow <= request_flow;
  end

  assign weight_write = access_write;
  assign weight_data = access_data;

  // SERVICE
  always_comb begin
    finish = 1'b0;
    finish_data = '0;
    if (state == SERVE & ~sweep_busy) begin
      case (target)
        TARGET_SHIFT: begin
          finish = 1'b1;
          finish_data = RANK_BITS'(shift);
        end
        TARGET_OCCUPANCY: begin
          finish = 1'b1;
          finish_data = RANK_BITS'(occupancy);
        end
        TARGET_VTIME: begin
          finish = 1'b1;
          finish_data = vtime;
        end
        default: begin
          finish = 1'b0;
        end
      endcase
    end else if (state == WEIGHT_WAIT & weight_done) begin
      finish = 1'b1;
      finish_data = RANK_BITS'(weight_read_data);
    end
  end

  assign weight_request = (state == SERVE) & ~sweep_busy & (target == TARGET_WEIGHT);

  // After a core reset the request must first be seen low, so a request
  // raised before the reset is never served. A fabric reset can drop the
  // request while it is served. The access is still finished once, but not
  // acknowledged, so that a newer request is never taken as done.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DRAIN;
      acknowledge <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      case (state)
        DRAIN: begin
          if (~request) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          request_dropped <= 1'b0;
          if (request) begin
            state <= SERVE;
          end
        end
        SERVE, WEIGHT_WAIT: begin
          if (~request) begin
            request_dropped <= 1'b1;
          end
          if (weight_request) begin
            state <= WEIGHT_WAIT;
          end else if (finish) begin
            if (request_dropped | ~request) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGED;
              acknowledge <= 1'b1;
            end
          end
        end
        ACKNOWLEDGED: begin
          if (~request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= DRAIN;
        end
      endcase
    end
  end

  // READ DATA
  // No reset, so a core reset never changes the data under a late acknowledge.
  pifo_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= finish_data;
  end

  // SHIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= SHIFT_BITS'(SHIFT_RESET);
    end else if (state == SERVE & ~sweep_busy & target == TARGET_SHIFT & access_write) begin
      shift <= access_data[SHIFT_BITS-1:0];
    end
  end

  // RESET STATE
  // Held for 16 cycles past the release, so the fabric sees even the
  // shortest core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_stretch <= '1;
      core_reset_state <= 1'b1;
    end else begin
      if (reset_stretch != '0) begin
        reset_stretch <= reset_stretch - 1'b1;
      end
      core_reset_state <= reset_stretch != '0;
    end
  end

endmodule
