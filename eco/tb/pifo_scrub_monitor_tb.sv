`timescale 1ns/1ps

module pifo_scrub_monitor_tb;

  // V ARITHMETIC
  localparam longint BOUND = 64'd1 << 17;
  localparam longint BAND = BOUND - 4095;          // lowest V - R that the records can flag
  localparam int     HOLD_SHIFT = 16;              // V[17:16] steps the hold
  localparam longint STEP_LIMIT = 65535;

  // RUN
  localparam int     DEFAULT_CYCLES = 200000;
  localparam int     RESET_CHANCE = 25000;         // one reset in this many random cycles
  localparam int     REPORT_LIMIT = 8;

  // CLOCK
  localparam realtime PERIOD = 0.909;
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // DESIGN PORTS
  logic        rst = 1'b1;
  logic [17:0] vtime = '0;
  logic [6:0]  scrub_pointer = '0;
  logic [6:0]  scrub_read_row = '0;
  logic [1:0]  table_valid = '0;
  logic [1:0]  table_fresh = '0;
  logic        operand_valid = 1'b0;
  logic        m1_valid = 1'b0;
  logic        m2_valid = 1'b0;
  logic        debt_pending = 1'b0;
`ifdef MONITOR_MARKS_ONLY
  localparam bit DEBT_HOLDS = 1'b0;                // only the marked entries hold word 127
`else
  localparam bit DEBT_HOLDS = 1'b1;
`endif
  wire         hold_last_word;
  wire         overrun;

  pifo_scrub_monitor dut (
    .clk            (clk),
    .rst            (rst),
    .vtime          (vtime),
    .scrub_pointer  (scrub_pointer),
    .scrub_read_row (scrub_read_row),
    .table_valid    (table_valid),
    .table_fresh    (table_fresh),
    .operand_valid  (operand_valid),
    .m1_valid       (m1_valid),
    .m2_valid       (m2_valid),
`ifndef MONITOR_MARKS_ONLY
    .debt_pending   (debt_pending),
`endif
    .hold_last_word (hold_last_word),
    .overrun        (overrun)
  );

  // STIMULUS STATE
  bit          reset_now;
  longint      vtime_total;                        // V without wrapping
  bit [6:0]    pointer;
  bit [6:0]    read_row;
  bit          debt_now;
  bit          finish_now;                         // the finish stage writes if m2 is valid
  bit          enqueue_now;
  bit [1:0]    slot_table;
  bit [1:0]    slot_fresh;
  bit          slot_operand;
  bit          slot_m1;
  bit          slot_m2;

  // REFERENCE MODEL
  longint      record_total [3];                   // V at the last three pass ends
  int          marked_count;
  bit          pointer_was_last;
  bit          departure_seen;                     // an entry left at the last edge
  bit          sure_seen;
  longint      sure_vtime;                         // V in the last cycle with V - R >= 2^17
  bit          band_seen;
  longint      band_vtime;                         // V in the last cycle with V - R >= BAND
  bit          started;
  bit          word_previous;
  bit          expect_high;

  // COUNTS
  int          seed = 1;
  int          random_cycles = DEFAULT_CYCLES;
  longint unsigned random_state;
  int          cycle_count;
  int          event_count;
  int          pass_end_count;
  int          reset_count;
  int          bound_checks;
  int          hold_checks;
  int          quiet_checks;
  int          word_checks;
  int          word_high;
  int          debt_alone;
  int          directed_checks;
  int          errors;
  bit          overrun_previous;

  // HELPERS
  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("error at cycle %0d: %s", cycle_count, message);
  endfunction

  function automatic longint unsigned draw();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(input int limit);
    return int'((draw() >> 32) % 64'(limit));
  endfunction

  function automatic int entry_count();
    return int'(slot_table[0]) + int'(slot_table[1]) + int'(slot_operand) + int'(slot_m1) + int'(slot_m2);
  endfunction

  function automatic longint hold_steps(input longint from);
    return (vtime_total >> HOLD_SHIFT) - (from >> HOLD_SHIFT);
  endfunction

  // CHECKS
  function automatic void check_outputs();
    longint reference;
    longint lead;
    bit     sure;
    bit     band;
    bit     word_expected;

    reference = marked_count != 0 ? record_total[2] : record_total[1];
    lead = vtime_total - reference;
    sure = lead >= BOUND;
    band = lead >= BAND;
    if (sure) begin
      sure_seen = 1'b1;
      sure_vtime = vtime_total;
    end
    if (band) begin
      band_seen = 1'b1;
      band_vtime = vtime_total;
    end

    if (overrun === 1'b1 && overrun_previous == 1'b0) event_count++;
    overrun_previous = overrun === 1'b1;

    // A cycle with V - R >= 2^17 is past the bound in any case, so the hold
    // from it must still be up while V[17:16] is less than two steps on.
    if (sure) begin
      bound_checks++;
      if (overrun !== 1'b1) fail($sformatf("overrun low with V - R = %0d", lead));
    end else if (sure_seen && hold_steps(sure_vtime) <= 1) begin
      hold_checks++;
      if (overrun !== 1'b1) fail($sformatf("overrun low %0d of V after the bound, V - R = %0d", vtime_total - sure_vtime, lead));
    end

    // The last cycle past the bound can lie anywhere in the band, so the
    // event must be low only once V[17:16] is two steps past the last band cycle.
    if (!band && (!band_seen || hold_steps(band_vtime) >= 2)) begin
      quiet_checks++;
      if (overrun !== 1'b0) fail($sformatf("overrun high with V - R = %0d", lead));
    end

    if (expect_high) begin
      directed_checks++;
      if (overrun !== 1'b1) fail("overrun low in a directed stretch");
    end

    word_expected = (marked_count != 0 || (debt_now && DEBT_HOLDS)) && read_row == 7'd127;
    word_checks++;
    if (word_expected) word_high++;
    if (debt_now && marked_count == 0 && read_row == 7'd127) debt_alone++;
    if (hold_last_word !== word_expected) begin
      fail($sformatf("hold_last_word %b with marked %0d, debt %b, row %0d", hold_last_word, marked_count, debt_now, read_row));
    end
    word_previous = word_expected;
  endfunction

  // MODEL AND PIPELINE EDGE
  function automatic void advance_model();
    bit advance;
    bit enqueue;

    // V and the scrub pointer restart at 0 with the monitor, as in the rank
    // unit, so the cleared records stand for V = 0.
    if (reset_now) begin
      if (started) reset_count++;
      started = 1'b1;
      record_total = '{0, 0, 0};
      marked_count = 0;
      pointer_was_last = 1'b0;
      departure_seen = 1'b0;
      sure_seen = 1'b0;
      band_seen = 1'b0;
      word_previous = 1'b0;
      overrun_previous = 1'b0;
      vtime_total = 0;
      pointer = '0;
      read_row = '0;
      slot_table = '0;
      slot_fresh = '0;
      slot_operand = 1'b0;
      slot_m1 = 1'b0;
      slot_m2 = 1'b0;
      return;
    end

    if (pointer_was_last && pointer == 7'd0) begin
      pass_end_count++;
      record_total[2] = record_total[1];
      record_total[1] = record_total[0];
      record_total[0] = vtime_total;
      marked_count = entry_count();
    end else if (departure_seen && marked_count != 0) begin
      marked_count--;
    end
    pointer_was_last = pointer == 7'd127;

    advance = !slot_m2 || finish_now;
    departure_seen = slot_m2 && advance;
    enqueue = enqueue_now && !slot_table[1];
    slot_fresh = '0;
    if (enqueue) begin
      if (advance ? !slot_table[1] : !slot_table[0]) slot_fresh[0] = 1'b1;
      else slot_fresh[1] = 1'b1;
    end
    if (advance) begin
      slot_m2 = slot_m1;
      slot_m1 = slot_operand;
      slot_operand = slot_table[0];
      slot_table = {enqueue & slot_table[1], slot_table[1] | enqueue};
    end else begin
      slot_table = {slot_table[1] | (enqueue & slot_table[0]), slot_table[0] | enqueue};
    end
  endfunction

  // ONE CYCLE
  // Inputs change just after the rising edge and the outputs are compared at
  // the falling edge.
  task automatic run_cycle();
    rst = reset_now;
    vtime = vtime_total[17:0];
    scrub_pointer = pointer;
    scrub_read_row = read_row;
    table_valid = slot_table;
    table_fresh = slot_fresh;
    operand_valid = slot_operand;
    m1_valid = slot_m1;
    m2_valid = slot_m2;
    debt_pending = debt_now;

    @(negedge clk);
    if (started) begin
      cycle_count++;
      check_outputs();
    end
    advance_model();

    @(posedge clk);
    #0.1;
  endtask

  task automatic reset_block();
    reset_now = 1'b1;
    debt_now = 1'b0;
    finish_now = 1'b1;
    enqueue_now = 1'b0;
    run_cycle();
    reset_now = 1'b0;
  endtask

  // DIRECTED STEPS
  task automatic walk(input int cycles, input longint step);
    repeat (cycles) begin
      vtime_total += step;
      pointer = pointer + 7'd1;
      read_row = pointer;
      debt_now = 1'b0;
      finish_now = 1'b1;
      enqueue_now = 1'b0;
      run_cycle();
    end
  endtask

  task automatic walk_to_pass_end();
    int start;
    start = pass_end_count;
    while (pass_end_count == start) walk(1, 0);
  endtask

  // WRAP INSIDE ONE PASS
  // V moves 2^18 + 2^17 between two pass ends, so the distance of record[1]
  // wraps below 32 before the pass ends and only its flag keeps the event.
  task automatic wrap_in_one_pass();
    int hold_before;
    int quiet_before;

    walk(1, 5000);
    walk_to_pass_end();
    walk_to_pass_end();
    walk(2, 49152);
    expect_high = 1'b1;
    walk(6, 49152);
    walk_to_pass_end();

    hold_before = hold_checks;
    repeat (4) walk_to_pass_end();
    expect_high = 1'b0;
    if (hold_checks - hold_before < 2 * 128) fail("wrap: V standing still was not covered by the hold");

    quiet_before = quiet_checks;
    walk(1000, 300);
    if (quiet_checks - quiet_before < 300) fail("wrap: the hold did not end while V moved on");
  endtask

  // FLAG MOVES WITH ITS RECORD
  // V passes record[0] by more than 2^18, then one pass end makes that record
  // the reference with its distance below 32. V is placed so that the hold
  // from before the pass end runs out about 2^16 later, while the distance
  // still reads below 32 and only the moved flag keeps the event.
  task automatic flag_moves_with_record();
    int bound_before;

    walk(1, 62000);
    walk_to_pass_end();
    walk_to_pass_end();
    walk(8, 33000);
    walk_to_pass_end();

    bound_before = bound_checks;
    expect_high = 1'b1;
    walk(80, 1000);
    expect_high = 1'b0;
    if (bound_checks - bound_before != 80) fail("flag: record[1] was not the reference past the bound");
  endtask

  // RANDOM STIMULUS
  task automatic random_run();
    int     vtime_mode = 0;
    int     vtime_left = 0;
    int     pipe_mode = 0;
    int     pipe_left = 0;
    int     debt_mode = 0;
    int     debt_left = 0;
    int     pace = 100;
    int     pace_left = 0;
    bit     respect_hold = 1'b1;
    int     offset;
    longint step;

    for (int n = 0; n < random_cycles; n++) begin
      // regimes
      if (vtime_left == 0) begin
        vtime_mode = below(100);
        if (vtime_mode < 12) vtime_left = 2 + below(40);
        else vtime_left = 20 + below(2000);
      end
      if (pipe_left == 0) begin
        pipe_mode = below(4);
        pipe_left = 10 + below(800);
      end
      if (debt_left == 0) begin
        debt_mode = below(4);
        debt_left = 10 + below(500);
      end
      if (pace_left == 0) begin
        case (below(8))
          0: pace = 10;
          1, 2: pace = 60;
          default: pace = 100;
        endcase
        respect_hold = below(8) != 0;
        pace_left = 50 + below(1000);
      end
      vtime_left--;
      pipe_left--;
      debt_left--;
      pace_left--;

      reset_now = below(RESET_CHANCE) == 0;

      // V
      if (vtime_mode < 12) step = 64'd16384 + longint'(below(49152));
      else if (vtime_mode < 27) step = 0;
      else if (vtime_mode < 42) step = longint'(below(64));
      else if (vtime_mode < 62) step = longint'(below(512));
      else if (vtime_mode < 80) step = longint'(below(1536));
      else if (vtime_mode < 88) step = longint'(below(4096));
      else if (below(40) == 0) step = longint'(below(int'(STEP_LIMIT) + 1));
      else step = 0;
      vtime_total += step;

      // pointer and read row
      if (below(100) < pace) begin
        if (pointer != 7'd127 || !respect_hold || (read_row == 7'd127 && !word_previous)) pointer = pointer + 7'd1;
      end
      offset = below(16);
      if (offset < 7) read_row = pointer;
      else if (offset < 11) read_row = pointer + 7'd1;
      else if (offset < 13) read_row = pointer + 7'd2;
      else if (offset < 15) read_row = pointer - 7'd1;
      else read_row = 7'(below(128));

      // pipeline
      case (pipe_mode)
        0: begin
          finish_now = below(10) != 0;
          enqueue_now = below(10) < 4;
        end
        1: begin
          finish_now = 1'b0;
          enqueue_now = below(10) < 6;
        end
        2: begin
          finish_now = below(10) == 0;
          enqueue_now = below(10) < 2;
        end
        default: begin
          finish_now = below(10) < 8;
          enqueue_now = 1'b0;
        end
      endcase

      // debt
      case (debt_mode)
        0: debt_now = 1'b0;
        1: debt_now = below(20) == 0;
        2: debt_now = below(2) == 0;
        default: debt_now = below(20) != 0;
      endcase

      run_cycle();
    end
    reset_now = 1'b0;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;

    reset_block();
    wrap_in_one_pass();
    reset_block();
    flag_moves_with_record();
    reset_block();
    random_run();

    $display("pifo_scrub_monitor_tb: seed %0d, %0d cycles, %0d events, %0d pass ends, %0d resets, checks: bound %0d, hold %0d, quiet %0d, last word %0d (%0d high, %0d on debt alone), directed %0d",
             seed, cycle_count, event_count, pass_end_count, reset_count, bound_checks, hold_checks, quiet_checks, word_checks,
             word_high, debt_alone, directed_checks);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench checks failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
