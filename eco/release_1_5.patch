diff -ruN a/rtl/pifo_rank_unit.sv b/rtl/pifo_rank_unit.sv
--- a/rtl/pifo_rank_unit.sv
+++ b/rtl/pifo_rank_unit.sv
@@ -71,7 +71,9 @@
   logic [LEN_BITS-1:0]  table_len [2];
   logic [RANK_BITS-1:0] table_flast_q [2];
   logic [WINV_BITS-1:0] table_winv_q [2];
-  logic [15:0][1:0]     head_select;         // bank and half of a fresh head entry
+  logic [1:0]           table_owe;           // carries its word partner's Flast
+  logic [RANK_BITS-1:0] table_owed [2];
+  logic [15:0][1:0]     fresh_select;        // bank and half of this cycle's read data
 
   // OPERAND STAGE
   logic                 operand_valid;
@@ -79,14 +81,20 @@
   logic [LEN_BITS-1:0]  operand_len;
   logic [RANK_BITS-1:0] operand_flast;
   logic [WINV_BITS-1:0] operand_winv;
+  logic                 operand_owe;
+  logic [RANK_BITS-1:0] operand_owed;
 
   // MULTIPLY AND FINISH STAGES
   logic                      m1_valid;
   logic [FLOW_BITS-1:0]      m1_flow;
   logic [RANK_BITS-1:0]      m1_flast;
+  logic                      m1_owe;
+  logic [RANK_BITS-1:0]      m1_owed;
   logic                      m2_valid;
   logic [FLOW_BITS-1:0]      m2_flow;
   logic [RANK_BITS-1:0]      m2_flast;
+  logic                      m2_owe;
+  logic [RANK_BITS-1:0]      m2_owed;
   logic [INCREMENT_BITS-1:0] m2_increment;
   logic [pifo_pkg::SHIFT_BITS-1:0] shift_q;  // local copy, so the setting's fan-out stays outside
 
@@ -102,7 +110,9 @@
   logic                 pending_valid;       // copies of the write for the compares
   logic [15:0]          pending_enable;
   logic [WORD_BITS-1:0] pending_word;
-  logic                 pending_write_back;  // the write is a Flast write-back
+  logic                 pending_finish;      // the write comes from the finish stage
+  logic                 pending_own;         // it writes the finished flow's half
+  logic                 pending_debt;        // it writes the other half
   logic                 pending_half;
 
   // CONTROL REGISTERS
@@ -135,14 +145,23 @@
   logic                      finish_write;
   logic                      superseded;
   logic                      write_back;
+  logic                      debt_write;
   logic                      advance;
   logic                      collision;
   logic                      write_match;
-  logic                      own_write;
   logic                      write_cut;
+  logic                      own_half_cut;
+  logic                      other_half_cut;
   logic [15:0]               table_write_enable;
   logic [RANK_BITS-1:0]      entry_flast;
   logic                      entry_forwarded;
+  logic [4:0]                debt_match;         // table 0, table 1, operand, multiply 1 and 2
+  logic                      debt_hit;
+  logic [RANK_BITS-1:0]      debt_value;
+  logic [1:0]                table_owe_kept;
+  logic                      operand_owe_kept;
+  logic                      m1_owe_kept;
+  logic                      m2_owe_kept;
   logic                      enqueue_turn;
   logic                      enqueue_read;
   logic                      incoming_hit;
@@ -158,9 +177,8 @@
   logic                      sweep_next;
   logic [15:0]               next_enable;
   logic [WORD_BITS-1:0]      sweep_row_next;
-  logic [4:0]                other_select;
-  logic [31:0]               head_half;
-  logic [31:0]               other_half;
+  logic [31:0]               fresh_half;
+  logic [1:0]                table_read;
   logic [RANK_BITS-1:0]      table_flast [2];
   logic [WINV_BITS-1:0]      table_winv [2];
   logic [1:0]                table_hit;
@@ -245,6 +263,7 @@
                     | (table_valid[1] & (table_flow[1] == m2_flow))
                     | (enqueue_read & (in_flow == m2_flow));
   assign write_back = finish_write & ~superseded;
+  assign debt_write = finish_write & m2_owe_kept;
 
   // INSERT REQUEST REGISTER
   always_ff @(posedge clk) begin
@@ -267,18 +286,42 @@
   // READ PORT
   // The address follows the enqueue port whenever the table stage has room, so
   // that it comes from registers. A read of a word written at the same edge
-  // returns unknown data, so the enqueue read waits while the write port holds
-  // its bank and word, and the scrub loses that cycle. An enqueue that meets
-  // its own flow's write-back does not wait. It takes that Flast from the
-  // insert register, and the write is dropped, since the enqueue writes its own.
+  // returns unknown data. An enqueue read that meets a write from the finish
+  // stage goes ahead and that write is closed. The enqueue takes its own half
+  // from the write registers if the write holds it, and carries the other half
+  // to write it with its own write-back. Behind a scrub or weight write of its
+  // word the enqueue read waits, and the scrub loses that cycle.
   assign enqueue_turn = in_valid & ~table_valid[1] & ~weight_pending & ~sweep_busy;
   assign write_match = pending_enable[in_flow[3:0]] & (pending_word == in_flow[WORD_BITS+4:5]);
-  assign own_write = pending_write_back & (pending_half == in_flow[4]);
-  assign collision = in_valid & write_match & ~own_write;
-  assign write_cut = enqueue_turn & write_match & own_write;
+  assign collision = in_valid & write_match & ~pending_finish;
+  assign write_cut = enqueue_turn & write_match & pending_finish;
+  assign own_half_cut = write_cut & ((pending_half == in_flow[4]) ? pending_own : pending_debt);
+  assign other_half_cut = write_cut & ((pending_half == in_flow[4]) ? pending_debt : pending_own);
   assign in_ready = ~table_valid[1] & ~collision & ~weight_pending & ~sweep_busy;
   assign enqueue_read = enqueue_turn & ~collision;
 
+  // CARRIED FLAST
+  // At most one entry carries a given flow's Flast. An enqueue of that flow
+  // takes it and the carrier drops it, since the enqueue writes its own.
+  function automatic logic partner_of(input logic [FLOW_BITS-1:0] flow, input logic [FLOW_BITS-1:0] other);
+    return (flow ^ FLOW_BITS'(16)) == other;
+  endfunction
+
+  assign debt_match[0] = table_owe[0] & partner_of(table_flow[0], in_flow);
+  assign debt_match[1] = table_owe[1] & partner_of(table_flow[1], in_flow);
+  assign debt_match[2] = operand_owe & partner_of(operand_flow, in_flow);
+  assign debt_match[3] = m1_owe & partner_of(m1_flow, in_flow);
+  assign debt_match[4] = m2_owe & partner_of(m2_flow, in_flow);
+  assign debt_hit = |debt_match;
+  assign debt_value = ({RANK_BITS{debt_match[0]}} & table_owed[0]) | ({RANK_BITS{debt_match[1]}} & table_owed[1])
+                    | ({RANK_BITS{debt_match[2]}} & operand_owed) | ({RANK_BITS{debt_match[3]}} & m1_owed)
+                    | ({RANK_BITS{debt_match[4]}} & m2_owed);
+
+  assign table_owe_kept = table_owe & ~({2{enqueue_read}} & debt_match[1:0]);
+  assign operand_owe_kept = operand_owe & ~(enqueue_read & debt_match[2]);
+  assign m1_owe_kept = m1_owe & ~(enqueue_read & debt_match[3]);
+  assign m2_owe_kept = m2_owe & ~(enqueue_read & debt_match[4]);
+
   assign weight_blocked = pending_enable[weight_target[3:0]] & (pending_word == weight_target[WORD_BITS+4:5]);
   assign weight_read_go = weight_pending & ~weight_is_write & ~sweep_busy & ~weight_blocked;
 
@@ -302,27 +345,23 @@
   end
 
   // FRESH READ DATA
-  // The selects come from registers and settle before the read data. The head
-  // entry feeds the operand register and has its own network with a one-hot
-  // register, the second entry and a weight read share the other.
-  assign other_select = table_fresh[1] ? table_flow[1][4:0] : weight_target[4:0];
-
+  // One enqueue or weight read a cycle, so one network serves both table
+  // entries and the weight port. Its one-hot select is a register and settles
+  // before the read data.
   always_ff @(posedge clk) begin
     for (int b = 0; b < 16; b++) begin
       for (int h = 0; h < 2; h++) begin
-        head_select[b][h] <= enqueue_read & (advance ? ~table_valid[1] : ~table_valid[0])
-                           & (in_flow[4:0] == 5'(16 * h + b));
+        fresh_select[b][h] <= (enqueue_read & (in_flow[4:0] == 5'(16 * h + b)))
+                            | (weight_read_go & (weight_target[4:0] == 5'(16 * h + b)));
       end
     end
   end
 
   always_comb begin
-    head_half = '0;
-    other_half = '0;
+    fresh_half = '0;
     for (int b = 0; b < 16; b++) begin
       for (int h = 0; h < 2; h++) begin
-        head_half = head_half | ({32{head_select[b][h]}} & read_data[b][32 * h +: 32]);
-        other_half = other_half | ({32{other_select == 5'(16 * h + b)}} & read_data[b][32 * h +: 32]);
+        fresh_half = fresh_half | ({32{fresh_select[b][h]}} & read_data[b][32 * h +: 32]);
       end
     end
   end
@@ -331,11 +370,12 @@
   // An entry reads its half straight from the macro in its first cycle and
   // from its own registers after that. Every entry whose flow the finish stage
   // writes takes the new Flast.
-  assign table_flast[0] = table_forwarded[0] ? table_flast_q[0]
-                        : head_half[RANK_BITS-1:0] | (table_flast_q[0] & {RANK_BITS{~table_fresh[0]}});
-  assign table_winv[0] = head_half[31:RANK_BITS] | (table_winv_q[0] & {WINV_BITS{~table_fresh[0]}});
-  assign table_flast[1] = (table_fresh[1] & ~table_forwarded[1]) ? other_half[RANK_BITS-1:0] : table_flast_q[1];
-  assign table_winv[1] = table_fresh[1] ? other_half[31:RANK_BITS] : table_winv_q[1];
+  assign table_read = table_fresh & ~table_forwarded;
+
+  for (genvar i = 0; i < 2; i++) begin : g_fresh
+    assign table_flast[i] = table_read[i] ? fresh_half[RANK_BITS-1:0] : table_flast_q[i];
+    assign table_winv[i] = table_fresh[i] ? fresh_half[31:RANK_BITS] : table_winv_q[i];
+  end
 
   for (genvar i = 0; i < 2; i++) begin : g_entry
     assign table_hit[i] = finish_write & (table_flow[i] == m2_flow);
@@ -344,11 +384,11 @@
 
   assign incoming_hit = finish_write & (in_flow == m2_flow);
 
-  // A write-back that an enqueue read cuts has no later packet of its flow
-  // in flight, so no Flast of that flow is finished in the same cycle and
-  // the select can leave the late incoming_hit out.
-  assign entry_flast = write_cut ? insert_rank : finish;
-  assign entry_forwarded = incoming_hit | write_cut;
+  // A Flast in the write registers or carried by an entry has no later
+  // packet of its flow in flight, so no Flast of that flow is finished in
+  // the same cycle and the select can leave the late incoming_hit out.
+  assign entry_flast = own_half_cut ? write_flast[in_flow[4]] : debt_hit ? debt_value : finish;
+  assign entry_forwarded = incoming_hit | own_half_cut | debt_hit;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -363,6 +403,25 @@
   end
 
   always_ff @(posedge clk) begin
+    if (rst) begin
+      table_owe <= '0;
+    end else begin
+      if (advance) begin
+        table_owe <= {1'b0, table_owe_kept[1]};
+      end else begin
+        table_owe <= table_owe_kept;
+      end
+      if (enqueue_read) begin
+        if (advance ? ~table_valid[1] : ~table_valid[0]) begin
+          table_owe[0] <= other_half_cut;
+        end else begin
+          table_owe[1] <= other_half_cut;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
     table_fresh <= '0;
     table_forwarded <= '0;
 
@@ -372,6 +431,7 @@
       table_len[0] <= table_len[1];
       table_flast_q[0] <= table_flast_kept[1];
       table_winv_q[0] <= table_winv[1];
+      table_owed[0] <= table_owed[1];
     end else begin
       table_flast_q[0] <= table_flast_kept[0];
       table_winv_q[0] <= table_winv[0];
@@ -387,12 +447,14 @@
         table_flast_q[0] <= entry_flast;
         table_fresh[0] <= 1'b1;
         table_forwarded[0] <= entry_forwarded;
+        table_owed[0] <= write_flast[~in_flow[4]];
       end else begin
         table_flow[1] <= in_flow;
         table_len[1] <= in_len;
         table_flast_q[1] <= entry_flast;
         table_fresh[1] <= 1'b1;
         table_forwarded[1] <= entry_forwarded;
+        table_owed[1] <= write_flast[~in_flow[4]];
       end
     end
   end
@@ -405,8 +467,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       operand_valid <= 1'b0;
+      operand_owe <= 1'b0;
     end else if (advance) begin
       operand_valid <= table_valid[0];
+      operand_owe <= table_owe_kept[0];
+    end else begin
+      operand_owe <= operand_owe_kept;
     end
   end
 
@@ -416,6 +482,7 @@
       operand_len <= table_len[0];
       operand_flast <= table_flast_kept[0];
       operand_winv <= table_winv[0];
+      operand_owed <= table_owed[0];
     end
   end
 
@@ -431,8 +498,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       m1_valid <= 1'b0;
+      m1_owe <= 1'b0;
     end else if (advance) begin
       m1_valid <= operand_valid;
+      m1_owe <= operand_owe_kept;
+    end else begin
+      m1_owe <= m1_owe_kept;
     end
   end
 
@@ -440,6 +511,7 @@
     if (advance) begin
       m1_flow <= operand_flow;
       m1_flast <= operand_hit ? finish : operand_flast;
+      m1_owed <= operand_owed;
     end
   end
 
@@ -468,8 +540,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       m2_valid <= 1'b0;
+      m2_owe <= 1'b0;
     end else if (advance) begin
       m2_valid <= m1_valid;
+      m2_owe <= m1_owe_kept;
+    end else begin
+      m2_owe <= m2_owe_kept;
     end
   end
 
@@ -478,6 +554,7 @@
       m2_flow <= m1_flow;
       m2_flast <= (finish_write && m1_flow == m2_flow) ? finish : m1_flast;
       m2_increment <= increment;
+      m2_owed <= m1_owed;
     end
   end
 
@@ -516,7 +593,7 @@
 
   always_ff @(posedge clk) begin
     if (weight_read_q) begin
-      weight_read_data <= other_half[31:RANK_BITS];
+      weight_read_data <= fresh_half[31:RANK_BITS];
     end
   end
 
@@ -578,6 +655,7 @@
     .operand_valid  (operand_valid),
     .m1_valid       (m1_valid),
     .m2_valid       (m2_valid),
+    .debt_pending   (|{table_owe, operand_owe, m1_owe, m2_owe}),
     .hold_last_word (hold_last_word),
     .overrun        (scrub_overrun)
   );
@@ -589,7 +667,7 @@
     write_flast_enable <= '0;
     write_winv_enable <= '0;
     for (int h = 0; h < 2; h++) begin
-      write_flast[h] <= finish;
+      write_flast[h] <= (m2_flow[4] == 1'(h)) ? finish : m2_owed;
       write_winv[h] <= weight_value;
     end
     if (sweep_next) begin
@@ -602,6 +680,7 @@
       end
     end else if (finish_write) begin
       write_flast_enable[m2_flow[3:0]][m2_flow[4]] <= write_back;
+      write_flast_enable[m2_flow[3:0]][~m2_flow[4]] <= debt_write;
     end else if (scrub_commit) begin
       write_word <= scrub_row_q;
       write_flast_enable <= scrub_far;
@@ -617,7 +696,7 @@
   always_comb begin
     for (int b = 0; b < 16; b++) begin
       next_enable[b] = sweep_next
-                     | (write_back & (m2_flow[3:0] == 4'(b)))
+                     | ((write_back | debt_write) & (m2_flow[3:0] == 4'(b)))
                      | (scrub_commit & (|scrub_far[b]))
                      | (weight_write_go & (weight_target[3:0] == 4'(b)));
     end
@@ -629,7 +708,9 @@
     write_enable <= next_enable;
     pending_enable <= next_enable;
     pending_valid <= sweep_next | finish_write | scrub_commit | weight_write_go;
-    pending_write_back <= ~sweep_next & write_back;
+    pending_finish <= ~sweep_next & finish_write;
+    pending_own <= write_back;
+    pending_debt <= debt_write;
     pending_half <= m2_flow[4];
   end
 
diff -ruN a/rtl/pifo_regs.sv b/rtl/pifo_regs.sv
--- a/rtl/pifo_regs.sv
+++ b/rtl/pifo_regs.sv
@@ -46,7 +46,7 @@
 
   // REVISION fields. Major and minor change only with an all-layer release.
   localparam logic [7:0] RELEASE_MAJOR = 8'd1;
-  localparam logic [3:0] RELEASE_MINOR = 4'd4;
+  localparam logic [3:0] RELEASE_MINOR = 4'd5;
   localparam logic [3:0] METAL_REVISION = 4'd0;
 
   typedef enum logic [2:0] {
diff -ruN a/rtl/pifo_scrub_monitor.sv b/rtl/pifo_scrub_monitor.sv
--- a/rtl/pifo_scrub_monitor.sv
+++ b/rtl/pifo_scrub_monitor.sv
@@ -12,6 +12,7 @@
   input  logic                              operand_valid,
   input  logic                              m1_valid,
   input  logic                              m2_valid,
+  input  logic                              debt_pending,    // an entry carries its word partner's Flast
   output logic                              hold_last_word,
   output logic                              overrun
 );
@@ -31,8 +32,9 @@
   logic                   marks_remain;
   logic [RECORD_BITS-1:0] vtime_record;
   logic [RECORD_BITS-1:0] record [3];          // pass starts: current, previous, the one before
-  logic [RECORD_BITS-1:0] reference;
-  logic [RECORD_BITS-1:0] distance;
+  logic [RECORD_BITS-1:0] distance [3];
+  logic [2:0]             passed;             // V has reached the bound of that record
+  logic [2:0]             past;
   logic                   bound_passed;
   logic                   hold_active;
   logic [1:0]             hold_record;        // V[17:16] in the last cycle past the bound
@@ -72,7 +74,7 @@
   end
 
   assign marks_remain = marked != '0;
-  assign hold_last_word = marks_remain & (scrub_read_row == 7'd127);
+  assign hold_last_word = (marks_remain | debt_pending) & (scrub_read_row == 7'd127);
 
   // V RECORDS
   assign vtime_record = vtime[RANK_BITS-1 -: RECORD_BITS];
@@ -90,9 +92,26 @@
   end
 
   // OVERRUN
-  assign reference = marks_remain ? record[2] : record[1];
-  assign distance = vtime_record - reference;
-  assign bound_passed = distance[RECORD_BITS-1];
+  // The 6-bit distance wraps once V has moved 2^18 past a record, so each
+  // record keeps a flag from the first cycle past its bound until it is
+  // dropped. V moves less than 2^16 a cycle, so the distance reads 32 or
+  // more in at least one cycle before it wraps.
+  for (genvar i = 0; i < 3; i++) begin : g_distance
+    assign distance[i] = vtime_record - record[i];
+    assign past[i] = passed[i] | distance[i][RECORD_BITS-1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      passed <= '0;
+    end else if (pass_end) begin
+      passed <= {past[1], past[0], 1'b0};
+    end else begin
+      passed <= past;
+    end
+  end
+
+  assign bound_passed = marks_remain ? past[2] : past[1];
 
   // HOLD
   // A tag that V passed by more than 3 x 2^16 reads as live until V has
diff -ruN a/tb/batik_pifo_tb.sv b/tb/batik_pifo_tb.sv
--- a/tb/batik_pifo_tb.sv
+++ b/tb/batik_pifo_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDRESS_SCRUB_STATUS = 12'h01C;
   localparam logic [11:0] ADDRESS_REVISION = 12'h020;
   localparam logic [31:0] ID_VALUE = 32'h5049_4608;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0140;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0150;
 
   // CLOCKS AND RESETS
   real  core_period = 0.909;
