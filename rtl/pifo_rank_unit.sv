// Rank unit: flow table, two-stage multiply and the finish-time stage with its admission check.
module pifo_rank_unit (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic [pifo_pkg::FLOW_BITS-1:0]    in_flow,
  input  logic [pifo_pkg::LEN_BITS-1:0]     in_len,
  output logic                              insert_valid,
  input  logic                              insert_grant,
  output logic [pifo_pkg::RANK_BITS-1:0]    insert_rank,
  output logic [pifo_pkg::FLOW_BITS-1:0]    insert_flow,
  input  logic                              result_valid,
  input  logic [pifo_pkg::RANK_BITS-1:0]    result_rank,
  output logic [pifo_pkg::RANK_BITS-1:0]    vtime,
  input  logic                              tree_empty,
  input  logic [pifo_pkg::SHIFT_BITS-1:0]   shift,
  input  logic                              weight_request,
  input  logic                              weight_write,
  input  logic [pifo_pkg::FLOW_BITS-1:0]    weight_flow,
  input  logic [pifo_pkg::WINV_BITS-1:0]    weight_data,
  output logic                              weight_done,
  output logic [pifo_pkg::WINV_BITS-1:0]    weight_read_data,
  output logic                              sweep_busy
);

  import pifo_pkg::FLOW_BITS;
  import pifo_pkg::LEN_BITS;
  import pifo_pkg::RANK_BITS;
  import pifo_pkg::WINV_BITS;
  import pifo_pkg::WINV_RESET;
  import pifo_pkg::INCREMENT_MAX;

  localparam int WORD_BITS = 7;
  localparam int INCREMENT_BITS = 16;
  localparam logic [WINV_BITS-1:0] WINV_START = WINV_BITS'(WINV_RESET);

  // A tag is live while it lies 0 .. 2^16 - 1 ahead of V.
  function automatic logic tag_live(input logic [RANK_BITS-1:0] tag, input logic [RANK_BITS-1:0] now);
    logic [RANK_BITS-1:0] ahead;
    ahead = tag - now;
    return ahead[RANK_BITS-1] == 1'b0 && ahead[RANK_BITS-2] == 1'b0;
  endfunction

  // Flow layout: bank = flow[3:0], half = flow[4], word = flow[11:5]

  // TABLE SIGNALS
  logic [15:0]          read_enable;
  logic [WORD_BITS-1:0] read_word;
  logic [15:0][63:0]    read_data;
  logic [15:0]          write_enable;
  logic [WORD_BITS-1:0] write_word;
  logic [63:0]          write_data;
  logic [15:0][63:0]    write_mask;

  // PIPELINE REGISTERS
  logic                      t_valid;            // table stage
  logic [FLOW_BITS-1:0]      t_flow;
  logic [LEN_BITS-1:0]       t_len;
  logic                      t_flast_use_held;
  logic [RANK_BITS-1:0]      t_flast_held;
  logic                      t_winv_use_held;
  logic [WINV_BITS-1:0]      t_winv_held;
  logic                      m1_valid;           // multiply stage 1
  logic [FLOW_BITS-1:0]      m1_flow;
  logic [RANK_BITS-1:0]      m1_flast;
  logic                      m2_valid;           // multiply stage 2, worked on by the finish stage
  logic [FLOW_BITS-1:0]      m2_flow;
  logic [RANK_BITS-1:0]      m2_flast;
  logic [INCREMENT_BITS-1:0] m2_increment;
  logic                      w_valid;            // table write-back
  logic [FLOW_BITS-1:0]      w_flow;
  logic [RANK_BITS-1:0]      w_flast;

  // CONTROL REGISTERS
  logic [WORD_BITS-1:0] sweep_row;
  logic                 weight_pending;
  logic                 weight_is_write;
  logic [FLOW_BITS-1:0] weight_target;
  logic [WINV_BITS-1:0] weight_value;
  logic                 weight_read_q;
  logic [WORD_BITS-1:0] scrub_pointer;
  logic                 scrub_data_q;
  logic [WORD_BITS-1:0] scrub_row_q;
  logic                 scrub_collided_q;

  // COMBINATIONAL
  logic [RANK_BITS-1:0]      tag_distance;
  logic                      finish_live;
  logic                      empty_override;
  logic                      use_tag;
  logic [RANK_BITS-1:0]      finish_from_tag;
  logic [RANK_BITS-1:0]      finish_from_vtime;
  logic [RANK_BITS-1:0]      finish;
  logic [INCREMENT_BITS:0]   window_sum;
  logic                      admit;
  logic                      finish_write;
  logic                      advance;
  logic                      collision;
  logic                      enqueue_read;
  logic                      scrub_read;
  logic                      scrub_write;
  logic [WORD_BITS-1:0]      scrub_row_read;
  logic                      weight_go;
  logic                      weight_read_go;
  logic                      weight_write_go;
  logic [63:0]               t_bank_word;
  logic [31:0]               t_half;
  logic [RANK_BITS-1:0]      t_flast;
  logic [WINV_BITS-1:0]      t_winv;
  logic [27:0]               product;
  logic [27:0]               shifted;
  logic [INCREMENT_BITS-1:0] increment;
  logic [RANK_BITS-1:0]      flast_bus;
  logic [WINV_BITS-1:0]      winv_bus;
  logic [15:0][1:0]          scrub_stale;
  logic [63:0]               weight_bank_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]               weight_half;        // only the winv bits are read out
  // verilator lint_on UNUSEDSIGNAL
  logic [RANK_BITS-1:0]      result_ahead;

  // VIRTUAL TIME
  // V only moves forward in serial order, so an extract result behind V is ignored.
  assign result_ahead = result_rank - vtime;

  always_ff @(posedge clk) begin
    if (rst) begin
      vtime <= '0;
    end else if (result_valid && !result_ahead[RANK_BITS-1]) begin
      vtime <= result_rank;
    end
  end

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // FINISH STAGE
  // The tag and V adds run beside the tag distance, so the loop is one adder and two muxes.
  assign tag_distance = m2_flast - vtime;
  assign finish_live = tag_distance[RANK_BITS-1:INCREMENT_BITS] == '0;
  assign empty_override = tree_empty & ~insert_valid;
  assign use_tag = finish_live & ~empty_override;
  assign finish_from_tag = m2_flast + {2'b00, m2_increment};
  assign finish_from_vtime = vtime + {2'b00, m2_increment};
  assign finish = use_tag ? finish_from_tag : finish_from_vtime;

  // A live tag is admitted only while F - V, that is distance + increment, stays under 2^16.
  assign window_sum = {1'b0, tag_distance[INCREMENT_BITS-1:0]} + {1'b0, m2_increment};
  assign admit = ~(use_tag & window_sum[INCREMENT_BITS]);

  assign finish_write = m2_valid & admit & (~insert_valid | insert_grant);
  assign advance = ~m2_valid | finish_write;

  // INSERT REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else if (finish_write) begin
      insert_valid <= 1'b1;
    end else if (insert_grant) begin
      insert_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_write) begin
      insert_rank <= finish;
      insert_flow <= m2_flow;
    end
  end

  // WRITE-BACK STAGE
  // The tag reaches the table one cycle after the finish stage, from registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= finish_write;
    end
  end

  always_ff @(posedge clk) begin
    w_flow <= m2_flow;
    w_flast <= finish;
  end

  // READ PORT
  // A read of a word that is written at the same edge returns unknown data, so
  // the enqueue read waits a cycle when it meets the write-back or a scrub write.
  assign collision = in_valid
                   & ((w_valid & (in_flow[11:5] == w_flow[11:5]) & (in_flow[3:0] == w_flow[3:0]))
                   | (scrub_data_q & (in_flow[11:5] == scrub_row_q)));
  assign in_ready = advance & ~collision & ~weight_pending & ~sweep_busy;
  assign enqueue_read = in_valid & in_ready;

  assign weight_go = weight_pending & ~sweep_busy & ~scrub_data_q & ~w_valid;
  assign weight_read_go = weight_go & ~weight_is_write;
  assign weight_write_go = weight_go & weight_is_write;

  assign scrub_read = ~sweep_busy & ~weight_pending & ~enqueue_read;
  assign scrub_row_read = (scrub_data_q && scrub_row_q == scrub_pointer) ? scrub_pointer + 1'b1 : scrub_pointer;

  always_comb begin
    if (enqueue_read) begin
      read_word = in_flow[11:5];
    end else if (weight_pending) begin
      read_word = weight_target[11:5];
    end else begin
      read_word = scrub_row_read;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_read_enable
    assign read_enable[b] = scrub_read
                          | (enqueue_read & (in_flow[3:0] == 4'(b)))
                          | (weight_read_go & (weight_target[3:0] == 4'(b)));
  end

  // TABLE STAGE
  assign t_bank_word = read_data[t_flow[3:0]];
  assign t_half = t_flow[4] ? t_bank_word[63:32] : t_bank_word[31:0];
  assign t_flast = t_flast_use_held ? t_flast_held : t_half[RANK_BITS-1:0];
  assign t_winv = t_winv_use_held ? t_winv_held : t_half[31:RANK_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else if (advance) begin
      t_valid <= enqueue_read;
    end
  end

  // The table read misses the tag that the finish stage writes in the same cycle,
  // so that tag is caught here. A held stage keeps its data because the macro
  // output does not hold.
  always_ff @(posedge clk) begin
    if (advance) begin
      t_flow <= in_flow;
      t_len <= in_len;
      t_flast_use_held <= m2_valid & (in_flow == m2_flow);
      t_flast_held <= finish;
      t_winv_use_held <= 1'b0;
    end else begin
      t_flast_use_held <= 1'b1;
      t_flast_held <= t_flast;
      t_winv_use_held <= 1'b1;
      t_winv_held <= t_winv;
    end
  end

  // MULTIPLY STAGE 1
  pifo_multiplier u_multiplier (
    .clk          (clk),
    .advance      (advance),
    .multiplicand (t_len),
    .multiplier   (t_winv),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m1_flow <= t_flow;
      m1_flast <= (m2_valid && t_flow == m2_flow) ? finish : t_flast;
    end
  end

  // MULTIPLY STAGE 2
  // A zero increment would let one flow hold V, so the increment is at least 1.
  assign shifted = product >> shift;

  always_comb begin
    if (shifted[27:INCREMENT_BITS] != '0) begin
      increment = INCREMENT_BITS'(INCREMENT_MAX);
    end else if (shifted[INCREMENT_BITS-1:0] == '0) begin
      increment = INCREMENT_BITS'(1);
    end else begin
      increment = shifted[INCREMENT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else if (advance) begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m2_flow <= m1_flow;
      m2_flast <= (m2_valid && m1_flow == m2_flow) ? finish : m1_flast;
      m2_increment <= increment;
    end
  end

  // WEIGHT PORT
  // The access waits for a cycle with no write-back and no scrub write, and
  // enqueue reads pause meanwhile so that the write-back stage drains.
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_pending <= 1'b0;
    end else if (weight_request) begin
      weight_pending <= 1'b1;
    end else if (weight_go) begin
      weight_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_request) begin
      weight_is_write <= weight_write;
      weight_target <= weight_flow;
      weight_value <= weight_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_read_q <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      weight_read_q <= weight_read_go;
      weight_done <= weight_write_go | weight_read_q;
    end
  end

  assign weight_bank_word = read_data[weight_target[3:0]];

  assign weight_half = weight_target[4] ? weight_bank_word[63:32] : weight_bank_word[31:0];

  always_ff @(posedge clk) begin
    if (weight_read_q) begin
      weight_read_data <= weight_half[31:RANK_BITS];
    end
  end

  // SCRUB
  // One row of all banks is read in a free cycle and written back in the next,
  // with V in every half whose tag is not live. The write is dropped when the
  // read met a write-back of that row or the write port is busy, and the row is
  // tried again.
  for (genvar b = 0; b < 16; b++) begin : g_scrub
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign scrub_stale[b][h] = ~tag_live(read_data[b][32 * h +: RANK_BITS], vtime);
    end
  end

  assign scrub_write = scrub_data_q & (scrub_row_q == scrub_pointer) & ~w_valid & ~scrub_collided_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pointer <= '0;
      scrub_data_q <= 1'b0;
    end else begin
      scrub_data_q <= scrub_read;
      if (scrub_write) begin
        scrub_pointer <= scrub_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scrub_row_q <= scrub_row_read;
    scrub_collided_q <= w_valid & (w_flow[11:5] == scrub_row_read);
  end

  // TABLE WRITES
  // Write-back, weight write, scrub write and sweep never share a cycle, so one
  // word address and one data word serve all banks.
  always_comb begin
    if (sweep_busy) begin
      write_word = sweep_row;
    end else if (w_valid) begin
      write_word = w_flow[11:5];
    end else if (scrub_data_q) begin
      write_word = scrub_row_q;
    end else begin
      write_word = weight_target[11:5];
    end
  end

  assign flast_bus = sweep_busy ? '0 : (w_valid ? w_flast : vtime);
  assign winv_bus = sweep_busy ? WINV_START : weight_value;
  assign write_data = {winv_bus, flast_bus, winv_bus, flast_bus};

  for (genvar b = 0; b < 16; b++) begin : g_write
    logic [1:0] flast_enable;
    logic [1:0] winv_enable;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign flast_enable[h] = sweep_busy
                             | (w_valid & (w_flow[4:0] == 5'(16 * h + b)))
                             | (scrub_write & scrub_stale[b][h]);
      assign winv_enable[h] = sweep_busy
                            | (weight_write_go & (weight_target[4:0] == 5'(16 * h + b)));
    end

    assign write_mask[b] = {{WINV_BITS{winv_enable[1]}}, {RANK_BITS{flast_enable[1]}},
                            {WINV_BITS{winv_enable[0]}}, {RANK_BITS{flast_enable[0]}}};
    assign write_enable[b] = |{flast_enable, winv_enable};
  end

  // FLOW TABLE
  pifo_flow_table u_table (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

endmodule
