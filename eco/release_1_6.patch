diff -ruN a/rtl/pifo_rank_unit.sv b/rtl/pifo_rank_unit.sv
--- a/rtl/pifo_rank_unit.sv
+++ b/rtl/pifo_rank_unit.sv
@@ -110,10 +110,7 @@
   logic                 pending_valid;       // copies of the write for the compares
   logic [15:0]          pending_enable;
   logic [WORD_BITS-1:0] pending_word;
-  logic                 pending_finish;      // the write comes from the finish stage
-  logic                 pending_own;         // it writes the finished flow's half
-  logic                 pending_debt;        // it writes the other half
-  logic                 pending_half;
+  logic                 pending_yields;      // a write-back or scrub write, which an enqueue read closes
 
   // CONTROL REGISTERS
   logic [RANK_BITS-1:0] scrub_vtime;         // copy of V for the 32 scrub compares
@@ -150,12 +147,20 @@
   logic                      collision;
   logic                      write_match;
   logic                      write_cut;
+  logic [1:0]                write_holds;        // halves of the enqueue's bank that the write holds
   logic                      own_half_cut;
   logic                      other_half_cut;
+  logic [FLOW_BITS-2:0]      in_place;           // bank and word of the enqueue
+  logic [3:0]                same_place;         // table 0, operand, multiply 1 and 2
+  logic [3:0]                same_flow;
+  logic                      partner_in_flight;
+  logic                      partner_carried;
+  logic                      own_finishing;
+  logic                      owed_live;
   logic [15:0]               table_write_enable;
   logic [RANK_BITS-1:0]      entry_flast;
   logic                      entry_forwarded;
-  logic [4:0]                debt_match;         // table 0, table 1, operand, multiply 1 and 2
+  logic [3:0]                debt_match;         // table 0, operand, multiply 1 and 2
   logic                      debt_hit;
   logic [RANK_BITS-1:0]      debt_value;
   logic [1:0]                table_owe_kept;
@@ -265,6 +270,11 @@
   assign write_back = finish_write & ~superseded;
   assign debt_write = finish_write & m2_owe_kept;
 
+  // A carried Flast that no longer reads as live is written as V, which
+  // ranks the flow's next packet the same and keeps the tag inside the
+  // scrub's bound however long it was carried.
+  assign owed_live = tag_live(m2_owed, vtime);
+
   // INSERT REQUEST REGISTER
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -286,41 +296,50 @@
   // READ PORT
   // The address follows the enqueue port whenever the table stage has room, so
   // that it comes from registers. A read of a word written at the same edge
-  // returns unknown data. An enqueue read that meets a write from the finish
-  // stage goes ahead and that write is closed. The enqueue takes its own half
-  // from the write registers if the write holds it, and carries the other half
-  // to write it with its own write-back. Behind a scrub or weight write of its
-  // word the enqueue read waits, and the scrub loses that cycle.
+  // returns unknown data. An enqueue read that meets a write-back or a scrub
+  // write of its bank and word goes ahead, and that bank's write is closed.
+  // The enqueue takes its own half from the write registers if the write
+  // holds it, and carries the other half to write it with its own write-back.
+  // Behind a weight write of its word the enqueue read waits.
   assign enqueue_turn = in_valid & ~table_valid[1] & ~weight_pending & ~sweep_busy;
   assign write_match = pending_enable[in_flow[3:0]] & (pending_word == in_flow[WORD_BITS+4:5]);
-  assign collision = in_valid & write_match & ~pending_finish;
-  assign write_cut = enqueue_turn & write_match & pending_finish;
-  assign own_half_cut = write_cut & ((pending_half == in_flow[4]) ? pending_own : pending_debt);
-  assign other_half_cut = write_cut & ((pending_half == in_flow[4]) ? pending_debt : pending_own);
+  assign collision = in_valid & write_match & ~pending_yields;
+  assign write_cut = enqueue_turn & write_match & pending_yields;
   assign in_ready = ~table_valid[1] & ~collision & ~weight_pending & ~sweep_busy;
   assign enqueue_read = enqueue_turn & ~collision;
 
   // CARRIED FLAST
   // At most one entry carries a given flow's Flast. An enqueue of that flow
   // takes it and the carrier drops it, since the enqueue writes its own.
-  function automatic logic partner_of(input logic [FLOW_BITS-1:0] flow, input logic [FLOW_BITS-1:0] other);
-    return (flow ^ FLOW_BITS'(16)) == other;
-  endfunction
-
-  assign debt_match[0] = table_owe[0] & partner_of(table_flow[0], in_flow);
-  assign debt_match[1] = table_owe[1] & partner_of(table_flow[1], in_flow);
-  assign debt_match[2] = operand_owe & partner_of(operand_flow, in_flow);
-  assign debt_match[3] = m1_owe & partner_of(m1_flow, in_flow);
-  assign debt_match[4] = m2_owe & partner_of(m2_flow, in_flow);
+  // The table stage's second entry is empty whenever an enqueue reads.
+  assign in_place = {in_flow[FLOW_BITS-1:5], in_flow[3:0]};
+
+  assign same_place[0] = table_valid[0] & ({table_flow[0][FLOW_BITS-1:5], table_flow[0][3:0]} == in_place);
+  assign same_place[1] = operand_valid & ({operand_flow[FLOW_BITS-1:5], operand_flow[3:0]} == in_place);
+  assign same_place[2] = m1_valid & ({m1_flow[FLOW_BITS-1:5], m1_flow[3:0]} == in_place);
+  assign same_place[3] = m2_valid & ({m2_flow[FLOW_BITS-1:5], m2_flow[3:0]} == in_place);
+  assign same_flow = same_place & ~({m2_flow[4], m1_flow[4], operand_flow[4], table_flow[0][4]} ^ {4{in_flow[4]}});
+  assign debt_match = same_place & ~same_flow & {m2_owe, m1_owe, operand_owe, table_owe[0]};
   assign debt_hit = |debt_match;
-  assign debt_value = ({RANK_BITS{debt_match[0]}} & table_owed[0]) | ({RANK_BITS{debt_match[1]}} & table_owed[1])
-                    | ({RANK_BITS{debt_match[2]}} & operand_owed) | ({RANK_BITS{debt_match[3]}} & m1_owed)
-                    | ({RANK_BITS{debt_match[4]}} & m2_owed);
-
-  assign table_owe_kept = table_owe & ~({2{enqueue_read}} & debt_match[1:0]);
-  assign operand_owe_kept = operand_owe & ~(enqueue_read & debt_match[2]);
-  assign m1_owe_kept = m1_owe & ~(enqueue_read & debt_match[3]);
-  assign m2_owe_kept = m2_owe & ~(enqueue_read & debt_match[4]);
+  assign debt_value = ({RANK_BITS{debt_match[0]}} & table_owed[0]) | ({RANK_BITS{debt_match[1]}} & operand_owed)
+                    | ({RANK_BITS{debt_match[2]}} & m1_owed) | ({RANK_BITS{debt_match[3]}} & m2_owed);
+
+  assign table_owe_kept = {table_owe[1], table_owe[0] & ~(enqueue_read & debt_match[0])};
+  assign operand_owe_kept = operand_owe & ~(enqueue_read & debt_match[1]);
+  assign m1_owe_kept = m1_owe & ~(enqueue_read & debt_match[2]);
+  assign m2_owe_kept = m2_owe & ~(enqueue_read & debt_match[3]);
+
+  // CLOSED WRITE
+  // A scrub write can hold a half whose flow is in flight, and that flow's
+  // own write-back or forwarding then stands. The filters never act on a
+  // write-back, whose halves have no later enqueue of their flow in flight.
+  assign write_holds = write_flast_enable[in_flow[3:0]];
+  assign partner_in_flight = |(same_place & ~same_flow);
+  assign partner_carried = |(same_flow & {m2_owe, m1_owe, operand_owe, table_owe[0]});
+  assign own_finishing = same_flow[3];
+
+  assign own_half_cut = write_cut & write_holds[in_flow[4]] & ~own_finishing;
+  assign other_half_cut = write_cut & write_holds[~in_flow[4]] & ~partner_in_flight & ~partner_carried;
 
   assign weight_blocked = pending_enable[weight_target[3:0]] & (pending_word == weight_target[WORD_BITS+4:5]);
   assign weight_read_go = weight_pending & ~weight_is_write & ~sweep_busy & ~weight_blocked;
@@ -384,10 +403,10 @@
 
   assign incoming_hit = finish_write & (in_flow == m2_flow);
 
-  // A Flast in the write registers or carried by an entry has no later
-  // packet of its flow in flight, so no Flast of that flow is finished in
-  // the same cycle and the select can leave the late incoming_hit out.
-  assign entry_flast = own_half_cut ? write_flast[in_flow[4]] : debt_hit ? debt_value : finish;
+  // A Flast carried by an entry or taken from the write registers has no
+  // packet of its flow in the finish stage, so the select can leave the
+  // late incoming_hit out. A carried Flast is newer than a scrub write.
+  assign entry_flast = debt_hit ? debt_value : own_half_cut ? write_flast[in_flow[4]] : finish;
   assign entry_forwarded = incoming_hit | own_half_cut | debt_hit;
 
   always_ff @(posedge clk) begin
@@ -655,7 +674,6 @@
     .operand_valid  (operand_valid),
     .m1_valid       (m1_valid),
     .m2_valid       (m2_valid),
-    .debt_pending   (|{table_owe, operand_owe, m1_owe, m2_owe}),
     .hold_last_word (hold_last_word),
     .overrun        (scrub_overrun)
   );
@@ -667,7 +685,7 @@
     write_flast_enable <= '0;
     write_winv_enable <= '0;
     for (int h = 0; h < 2; h++) begin
-      write_flast[h] <= (m2_flow[4] == 1'(h)) ? finish : m2_owed;
+      write_flast[h] <= (m2_flow[4] == 1'(h)) ? finish : owed_live ? m2_owed : vtime;
       write_winv[h] <= weight_value;
     end
     if (sweep_next) begin
@@ -708,10 +726,7 @@
     write_enable <= next_enable;
     pending_enable <= next_enable;
     pending_valid <= sweep_next | finish_write | scrub_commit | weight_write_go;
-    pending_finish <= ~sweep_next & finish_write;
-    pending_own <= write_back;
-    pending_debt <= debt_write;
-    pending_half <= m2_flow[4];
+    pending_yields <= ~sweep_next & (finish_write | scrub_commit);
   end
 
   always_ff @(posedge clk) begin
@@ -727,7 +742,9 @@
   end
 
   assign write_data = {write_winv[1], write_flast[1], write_winv[0], write_flast[0]};
-  assign table_write_enable = write_enable & ~{16{write_cut}};
+  for (genvar b = 0; b < 16; b++) begin : g_cut
+    assign table_write_enable[b] = write_enable[b] & ~(write_cut & (in_flow[3:0] == 4'(b)));
+  end
 
   for (genvar b = 0; b < 16; b++) begin : g_write
     assign write_mask[b] = {{WINV_BITS{write_winv_enable[b][1]}}, {RANK_BITS{write_flast_enable[b][1]}},
diff -ruN a/rtl/pifo_regs.sv b/rtl/pifo_regs.sv
--- a/rtl/pifo_regs.sv
+++ b/rtl/pifo_regs.sv
@@ -46,7 +46,7 @@
 
   // REVISION fields. Major and minor change only with an all-layer release.
   localparam logic [7:0] RELEASE_MAJOR = 8'd1;
-  localparam logic [3:0] RELEASE_MINOR = 4'd5;
+  localparam logic [3:0] RELEASE_MINOR = 4'd6;
   localparam logic [3:0] METAL_REVISION = 4'd0;
 
   typedef enum logic [2:0] {
diff -ruN a/rtl/pifo_scrub_monitor.sv b/rtl/pifo_scrub_monitor.sv
--- a/rtl/pifo_scrub_monitor.sv
+++ b/rtl/pifo_scrub_monitor.sv
@@ -12,7 +12,6 @@
   input  logic                              operand_valid,
   input  logic                              m1_valid,
   input  logic                              m2_valid,
-  input  logic                              debt_pending,    // an entry carries its word partner's Flast
   output logic                              hold_last_word,
   output logic                              overrun
 );
@@ -74,7 +73,7 @@
   end
 
   assign marks_remain = marked != '0;
-  assign hold_last_word = (marks_remain | debt_pending) & (scrub_read_row == 7'd127);
+  assign hold_last_word = marks_remain & (scrub_read_row == 7'd127);
 
   // V RECORDS
   assign vtime_record = vtime[RANK_BITS-1 -: RECORD_BITS];
diff -ruN a/tb/batik_pifo_tb.sv b/tb/batik_pifo_tb.sv
--- a/tb/batik_pifo_tb.sv
+++ b/tb/batik_pifo_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDRESS_SCRUB_STATUS = 12'h01C;
   localparam logic [11:0] ADDRESS_REVISION = 12'h020;
   localparam logic [31:0] ID_VALUE = 32'h5049_4608;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0150;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0160;
 
   // CLOCKS AND RESETS
   real  core_period = 0.909;
