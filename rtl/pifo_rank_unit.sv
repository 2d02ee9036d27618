// Rank unit: flow table, operand register, two-stage multiply and the finish stage with its admission test.
module pifo_rank_unit (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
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
  localparam logic [RANK_BITS-1:0] WINDOW = RANK_BITS'(1 << INCREMENT_BITS);
  localparam logic [WINV_BITS-1:0] WINV_START = WINV_BITS'(WINV_RESET);

  // A tag is live while it lies 0 .. 2^16 - 1 ahead of V.
  function automatic logic tag_live(input logic [RANK_BITS-1:0] tag, input logic [RANK_BITS-1:0] now);
    logic [RANK_BITS-1:0] ahead;
    ahead = tag - now;
    return ahead < WINDOW;
  endfunction

  // A tag is far behind while it lies more than 2^16 and at most 3 x 2^16
  // behind V, which is a distance ahead of 2^16 .. 3 x 2^16 - 1.
  function automatic logic tag_far(input logic [RANK_BITS-1:0] tag, input logic [RANK_BITS-1:0] now);
    logic [RANK_BITS-1:0] ahead;
    ahead = tag - now;
    return ahead[RANK_BITS-1] ^ ahead[RANK_BITS-2];
  endfunction

  // Flow layout: bank = flow[3:0], half = flow[4], word = flow[11:5]

  // TABLE SIGNALS
  logic [15:0]          read_enable;
  logic [WORD_BITS-1:0] read_word;
  logic [15:0][63:0]    read_data;
  logic [63:0]          write_data;
  logic [15:0][63:0]    write_mask;

  // TABLE STAGE
  // Two entries, so that the read port is decided from registers alone.
  logic [1:0]           table_valid;
  logic [1:0]           table_fresh;         // read data on the macro outputs this cycle
  logic [1:0]           table_forwarded;     // Flast already taken from the finish stage
  logic [FLOW_BITS-1:0] table_flow [2];
  logic [LEN_BITS-1:0]  table_len [2];
  logic [RANK_BITS-1:0] table_flast_q [2];
  logic [WINV_BITS-1:0] table_winv_q [2];
  logic [15:0][1:0]     head_select;         // bank and half of a fresh head entry

  // OPERAND STAGE
  logic                 operand_valid;
  logic [FLOW_BITS-1:0] operand_flow;
  logic [LEN_BITS-1:0]  operand_len;
  logic [RANK_BITS-1:0] operand_flast;
  logic [WINV_BITS-1:0] operand_winv;

  // MULTIPLY AND FINISH STAGES
  logic                      m1_valid;
  logic [FLOW_BITS-1:0]      m1_flow;
  logic [RANK_BITS-1:0]      m1_flast;
  logic                      m2_valid;
  logic [FLOW_BITS-1:0]      m2_flow;
  logic [RANK_BITS-1:0]      m2_flast;
  logic [INCREMENT_BITS-1:0] m2_increment;
  logic [pifo_pkg::SHIFT_BITS-1:0] shift_q;  // local copy, so the setting's fan-out stays outside

  // WRITE PORT
  // Every macro write input comes from these registers. The compares use
  // copies, so that the loaded macro nets stay off the read decisions.
  logic [15:0]          write_enable;
  logic [WORD_BITS-1:0] write_word;
  logic [RANK_BITS-1:0] write_flast [2];     // one copy for each half
  logic [WINV_BITS-1:0] write_winv [2];
  logic [15:0][1:0]     write_flast_enable;
  logic [15:0][1:0]     write_winv_enable;
  logic                 pending_valid;       // copies of the write for the compares
  logic [15:0]          pending_enable;
  logic [WORD_BITS-1:0] pending_word;

  // CONTROL REGISTERS
  logic [RANK_BITS-1:0] scrub_vtime;         // copy of V for the 32 scrub compares
  logic [WORD_BITS-1:0] sweep_row;
  logic [1:0]           empty_history;
  logic                 weight_pending;
  logic                 weight_is_write;
  logic [FLOW_BITS-1:0] weight_target;
  logic [WINV_BITS-1:0] weight_value;
  logic                 weight_read_q;
  logic [WORD_BITS-1:0] scrub_pointer;
  logic [WORD_BITS-1:0] scrub_read_row;      // row a scrub read takes this cycle
  logic                 scrub_data_q;
  logic [WORD_BITS-1:0] scrub_row_q;         // row on the macro outputs

  // COMBINATIONAL
  logic                      path_empty;
  logic [RANK_BITS-1:0]      increment_wide;
  logic [RANK_BITS-1:0]      tag_distance;
  logic                      finish_live;
  logic                      use_tag;
  logic [RANK_BITS-1:0]      finish_from_tag;
  logic [RANK_BITS-1:0]      finish_from_vtime;
  logic [RANK_BITS-1:0]      finish;
  logic [RANK_BITS-1:0]      window;
  logic                      admit;
  logic                      finish_write;
  logic                      advance;
  logic                      collision;
  logic                      enqueue_turn;
  logic                      enqueue_read;
  logic                      incoming_hit;
  logic                      weight_blocked;
  logic                      weight_read_go;
  logic                      weight_write_go;
  logic [WORD_BITS-1:0]      scrub_pointer_next;
  logic [WORD_BITS-1:0]      scrub_row_kept;
  logic [WORD_BITS-1:0]      scrub_row_moved;
  logic                      scrub_read;
  logic                      scrub_commit;
  logic [15:0][1:0]          scrub_far;
  logic                      sweep_next;
  logic [15:0]               next_enable;
  logic [WORD_BITS-1:0]      sweep_row_next;
  logic [4:0]                other_select;
  logic [31:0]               head_half;
  logic [31:0]               other_half;
  logic [RANK_BITS-1:0]      table_flast [2];
  logic [WINV_BITS-1:0]      table_winv [2];
  logic [1:0]                table_hit;
  logic [RANK_BITS-1:0]      table_flast_kept [2];
  logic                      operand_hit;
  logic [27:0]               product;
  logic [INCREMENT_BITS-1:0] shifted;
  logic [27:0]               low_mask;
  logic                      increment_over;
  logic                      increment_zero;
  logic [INCREMENT_BITS-1:0] increment;
  logic [RANK_BITS-1:0]      result_ahead;

  // VIRTUAL TIME
  // V only moves forward in serial order, so an extract result behind V is ignored.
  assign result_ahead = result_rank - vtime;

  always_ff @(posedge clk) begin
    if (rst) begin
      vtime <= '0;
      scrub_vtime <= '0;
    end else if (result_valid && !result_ahead[RANK_BITS-1]) begin
      vtime <= result_rank;
      scrub_vtime <= result_rank;
    end
  end

  // EMPTY PATH
  // tree_empty rises at the grant of the last extract, two edges before V takes
  // that rank, so the tree counts as empty only after three empty cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      empty_history <= '1;
    end else begin
      empty_history <= {empty_history[0], tree_empty};
    end
  end

  assign path_empty = tree_empty & (&empty_history) & ~insert_valid;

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

  assign sweep_next = rst | (sweep_busy & (sweep_row != '1));
  assign sweep_row_next = rst ? '0 : sweep_row + 1'b1;

  // FINISH STAGE
  // The stale test and the window test run side by side, each one adder deep.
  assign increment_wide = {2'b00, m2_increment};
  assign tag_distance = m2_flast - vtime;
  assign finish_live = tag_distance < WINDOW;
  assign use_tag = finish_live & ~path_empty;
  assign finish_from_tag = m2_flast + increment_wide;
  assign finish_from_vtime = vtime + increment_wide;
  assign finish = use_tag ? finish_from_tag : finish_from_vtime;

  // A live tag is admitted only while F - V = Flast + increment - V stays under 2^16.
  assign window = m2_flast + increment_wide - vtime;
  assign admit = ~use_tag | (window < WINDOW);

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

  // READ PORT
  // The address follows the enqueue port whenever the table stage has room, so
  // that it comes from registers. A read of a word written at the same edge
  // returns unknown data, so the enqueue read waits while the write port holds
  // its bank and word, and the scrub loses that cycle.
  assign enqueue_turn = in_valid & ~table_valid[1] & ~weight_pending & ~sweep_busy;
  assign collision = in_valid & pending_enable[in_flow[3:0]] & (pending_word == in_flow[WORD_BITS+4:5]);
  assign in_ready = ~table_valid[1] & ~collision & ~weight_pending & ~sweep_busy;
  assign enqueue_read = enqueue_turn & ~collision;

  assign weight_blocked = pending_enable[weight_target[3:0]] & (pending_word == weight_target[WORD_BITS+4:5]);
  assign weight_read_go = weight_pending & ~weight_is_write & ~sweep_busy & ~weight_blocked;

  assign scrub_read = ~sweep_busy & ~weight_pending & ~enqueue_turn
                    & ~(pending_valid & (pending_word == scrub_read_row));

  always_comb begin
    if (enqueue_turn) begin
      read_word = in_flow[WORD_BITS+4:5];
    end else if (weight_pending) begin
      read_word = weight_target[WORD_BITS+4:5];
    end else begin
      read_word = scrub_read_row;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_read_enable
    assign read_enable[b] = scrub_read
                          | (enqueue_read & (in_flow[3:0] == 4'(b)))
                          | (weight_read_go & (weight_target[3:0] == 4'(b)));
  end

  // FRESH READ DATA
  // The selects come from registers and settle before the read data. The head
  // entry feeds the operand register and has its own network with a one-hot
  // register, the second entry and a weight read share the other.
  assign other_select = table_fresh[1] ? table_flow[1][4:0] : weight_target[4:0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      for (int h = 0; h < 2; h++) begin
        head_select[b][h] <= enqueue_read & (advance ? ~table_valid[1] : ~table_valid[0])
                           & (in_flow[4:0] == 5'(16 * h + b));
      end
    end
  end

  always_comb begin
    head_half = '0;
    other_half = '0;
    for (int b = 0; b < 16; b++) begin
      for (int h = 0; h < 2; h++) begin
        head_half = head_half | ({32{head_select[b][h]}} & read_data[b][32 * h +: 32]);
        other_half = other_half | ({32{other_select == 5'(16 * h + b)}} & read_data[b][32 * h +: 32]);
      end
    end
  end

  // TABLE STAGE
  // An entry reads its half straight from the macro in its first cycle and
  // from its own registers after that. Every entry whose flow the finish stage
  // writes takes the new Flast.
  assign table_flast[0] = table_forwarded[0] ? table_flast_q[0]
                        : head_half[RANK_BITS-1:0] | (table_flast_q[0] & {RANK_BITS{~table_fresh[0]}});
  assign table_winv[0] = head_half[31:RANK_BITS] | (table_winv_q[0] & {WINV_BITS{~table_fresh[0]}});
  assign table_flast[1] = (table_fresh[1] & ~table_forwarded[1]) ? other_half[RANK_BITS-1:0] : table_flast_q[1];
  assign table_winv[1] = table_fresh[1] ? other_half[31:RANK_BITS] : table_winv_q[1];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign table_hit[i] = finish_write & (table_flow[i] == m2_flow);
    assign table_flast_kept[i] = table_hit[i] ? finish : table_flast[i];
  end

  assign incoming_hit = finish_write & (in_flow == m2_flow);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else begin
      if (advance) begin
        table_valid <= {enqueue_read & table_valid[1], table_valid[1] | enqueue_read};
      end else begin
        table_valid <= {table_valid[1] | (enqueue_read & table_valid[0]), table_valid[0] | enqueue_read};
      end
    end
  end

  always_ff @(posedge clk) begin
    table_fresh <= '0;
    table_forwarded <= '0;

    // Entries kept or moved up
    if (advance) begin
      table_flow[0] <= table_flow[1];
      table_len[0] <= table_len[1];
      table_flast_q[0] <= table_flast_kept[1];
      table_winv_q[0] <= table_winv[1];
    end else begin
      table_flast_q[0] <= table_flast_kept[0];
      table_winv_q[0] <= table_winv[0];
      table_flast_q[1] <= table_flast_kept[1];
      table_winv_q[1] <= table_winv[1];
    end

    // New entry behind the last one kept
    if (enqueue_read) begin
      if (advance ? ~table_valid[1] : ~table_valid[0]) begin
        table_flow[0] <= in_flow;
        table_len[0] <= in_len;
        table_flast_q[0] <= finish;
        table_fresh[0] <= 1'b1;
        table_forwarded[0] <= incoming_hit;
      end else begin
        table_flow[1] <= in_flow;
        table_len[1] <= in_len;
        table_flast_q[1] <= finish;
        table_fresh[1] <= 1'b1;
        table_forwarded[1] <= incoming_hit;
      end
    end
  end

  // OPERAND STAGE
  // The head entry's half is registered before the multiply, so that no
  // arithmetic follows the long wires from the far banks.
  assign operand_hit = finish_write & (operand_flow == m2_flow);

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= table_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_flow <= table_flow[0];
      operand_len <= table_len[0];
      operand_flast <= table_flast_kept[0];
      operand_winv <= table_winv[0];
    end
  end

  // MULTIPLY STAGE 1
  pifo_multiplier u_multiplier (
    .clk          (clk),
    .advance      (advance),
    .multiplicand (operand_len),
    .multiplier   (operand_winv),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m1_flow <= operand_flow;
      m1_flast <= operand_hit ? finish : operand_flast;
    end
  end

  // MULTIPLY STAGE 2
  // A zero increment would let one flow hold V, so the increment is at least 1.
  // Both clamps are found on the product beside the shifter.
  always_ff @(posedge clk) begin
    shift_q <= shift;
  end

  assign shifted = INCREMENT_BITS'(product >> shift_q);
  assign low_mask = ~(28'hFFF_FFFF << shift_q);
  assign increment_over = |(product & ~{low_mask[11:0], 16'hFFFF});
  assign increment_zero = ~|(product & ~low_mask);

  always_comb begin
    if (increment_over) begin
      increment = INCREMENT_BITS'(INCREMENT_MAX);
    end else if (increment_zero) begin
      increment = INCREMENT_BITS'(1);
    end else begin
      increment = shifted;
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
      m2_flast <= (finish_write && m1_flow == m2_flow) ? finish : m1_flast;
      m2_increment <= increment;
    end
  end

  // WEIGHT PORT
  // Enqueue reads pause while an access waits. A read takes the first cycle in
  // which its word is not being written, a write the first free write cycle.
  assign weight_write_go = weight_pending & weight_is_write & ~sweep_busy & ~finish_write & ~scrub_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_pending <= 1'b0;
    end else if (weight_request) begin
      weight_pending <= 1'b1;
    end else if (weight_read_go | weight_write_go) begin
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

  always_ff @(posedge clk) begin
    if (weight_read_q) begin
      weight_read_data <= other_half[31:RANK_BITS];
    end
  end

  // SCRUB
  // A row of all banks is read in a free cycle, compared with V in the next and
  // written from registers in the one after. The write is dropped when that row
  // is written in between or the write port is taken, and the row is read again.
  // Only far tags are rewritten. A tag at most 2^16 behind V already reads as
  // not live, and rewriting it would clock a bank's write port for nothing.
  for (genvar b = 0; b < 16; b++) begin : g_scrub
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign scrub_far[b][h] = tag_far(read_data[b][32 * h +: RANK_BITS], scrub_vtime);
    end
  end

  assign scrub_commit = scrub_data_q & (scrub_row_q == scrub_pointer)
                      & ~(pending_valid & (pending_word == scrub_row_q)) & ~finish_write;

  // The next read takes the row after the one on the outputs, as if it will be
  // written, and falls back when it is not. Both choices are formed before the
  // commit is known.
  assign scrub_pointer_next = scrub_pointer + 1'b1;
  assign scrub_row_kept = (scrub_read && scrub_read_row == scrub_pointer) ? scrub_pointer_next : scrub_pointer;
  assign scrub_row_moved = (scrub_read && scrub_read_row == scrub_pointer_next) ? scrub_pointer + WORD_BITS'(2)
                                                                                 : scrub_pointer_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pointer <= '0;
      scrub_read_row <= '0;
      scrub_data_q <= 1'b0;
    end else begin
      scrub_data_q <= scrub_read;
      scrub_pointer <= scrub_commit ? scrub_pointer_next : scrub_pointer;
      scrub_read_row <= scrub_commit ? scrub_row_moved : scrub_row_kept;
    end
  end

  always_ff @(posedge clk) begin
    scrub_row_q <= scrub_read_row;
  end

  // TABLE WRITES
  // Sweep, write-back, scrub and weight write take the port in that order.
  always_ff @(posedge clk) begin
    write_word <= m2_flow[WORD_BITS+4:5];
    write_flast_enable <= '0;
    write_winv_enable <= '0;
    for (int h = 0; h < 2; h++) begin
      write_flast[h] <= finish;
      write_winv[h] <= weight_value;
    end
    if (sweep_next) begin
      write_word <= sweep_row_next;
      write_flast_enable <= '1;
      write_winv_enable <= '1;
      for (int h = 0; h < 2; h++) begin
        write_flast[h] <= '0;
        write_winv[h] <= WINV_START;
      end
    end else if (finish_write) begin
      write_flast_enable[m2_flow[3:0]][m2_flow[4]] <= 1'b1;
    end else if (scrub_commit) begin
      write_word <= scrub_row_q;
      write_flast_enable <= scrub_far;
      for (int h = 0; h < 2; h++) begin
        write_flast[h] <= scrub_vtime;
      end
    end else if (weight_write_go) begin
      write_word <= weight_target[WORD_BITS+4:5];
      write_winv_enable[weight_target[3:0]][weight_target[4]] <= 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      next_enable[b] = sweep_next
                     | (finish_write & (m2_flow[3:0] == 4'(b)))
                     | (scrub_commit & (|scrub_far[b]))
                     | (weight_write_go & (weight_target[3:0] == 4'(b)));
    end
  end

  // The compare copy counts a scrub commit as a write even with nothing stale,
  // which keeps the wide OR off its path.
  always_ff @(posedge clk) begin
    write_enable <= next_enable;
    pending_enable <= next_enable;
    pending_valid <= sweep_next | finish_write | scrub_commit | weight_write_go;
  end

  always_ff @(posedge clk) begin
    if (sweep_next) begin
      pending_word <= sweep_row_next;
    end else if (finish_write) begin
      pending_word <= m2_flow[WORD_BITS+4:5];
    end else if (scrub_commit) begin
      pending_word <= scrub_row_q;
    end else begin
      pending_word <= weight_target[WORD_BITS+4:5];
    end
  end

  assign write_data = {write_winv[1], write_flast[1], write_winv[0], write_flast[0]};

  for (genvar b = 0; b < 16; b++) begin : g_write
    assign write_mask[b] = {{WINV_BITS{write_winv_enable[b][1]}}, {RANK_BITS{write_flast_enable[b][1]}},
                            {WINV_BITS{write_winv_enable[b][0]}}, {RANK_BITS{write_flast_enable[b][0]}}};
  end

  // FLOW TABLE
  pifo_flow_table u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

endmodule
