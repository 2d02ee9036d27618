diff -ruN a/rtl/pifo_core_access.sv b/rtl/pifo_core_access.sv
--- a/rtl/pifo_core_access.sv
+++ b/rtl/pifo_core_access.sv
@@ -114,10 +114,12 @@
 
   assign weight_request = (state == SERVE) & ~sweep_busy & (target[1:0] == TARGET_WEIGHT);
 
-  // After a core reset the request must first be seen low, so a request
-  // raised before the reset is never served. A fabric reset can drop the
-  // request while it is served. The access is still finished once, but not
-  // acknowledged, so that a newer request is never taken as done.
+  // After a core reset the request must be seen low once the reset state has
+  // fallen. By then the register block has seen CORE_RESET and refused any
+  // access that it started meanwhile, so no refused access is served. A
+  // fabric reset can drop the request while it is served. The access is still
+  // finished once, but not acknowledged, so that a newer request is never
+  // taken as done.
   always_ff @(posedge clk) begin
     if (rst) begin
       state <= DRAIN;
@@ -126,7 +128,7 @@
     end else begin
       case (state)
         DRAIN: begin
-          if (~request) begin
+          if (~request & ~core_reset_state) begin
             state <= IDLE;
           end
         end
diff -ruN a/rtl/pifo_rank_unit.sv b/rtl/pifo_rank_unit.sv
--- a/rtl/pifo_rank_unit.sv
+++ b/rtl/pifo_rank_unit.sv
@@ -102,6 +102,8 @@
   logic                 pending_valid;       // copies of the write for the compares
   logic [15:0]          pending_enable;
   logic [WORD_BITS-1:0] pending_word;
+  logic                 pending_write_back;  // the write is a Flast write-back
+  logic                 pending_half;
 
   // CONTROL REGISTERS
   logic [RANK_BITS-1:0] scrub_vtime;         // copy of V for the 32 scrub compares
@@ -131,8 +133,16 @@
   logic [RANK_BITS-1:0]      window;
   logic                      admit;
   logic                      finish_write;
+  logic                      superseded;
+  logic                      write_back;
   logic                      advance;
   logic                      collision;
+  logic                      write_match;
+  logic                      own_write;
+  logic                      write_cut;
+  logic [15:0]               table_write_enable;
+  logic [RANK_BITS-1:0]      entry_flast;
+  logic                      entry_forwarded;
   logic                      enqueue_turn;
   logic                      enqueue_read;
   logic                      incoming_hit;
@@ -224,6 +234,18 @@
   assign finish_write = m2_valid & admit & (~insert_valid | insert_grant);
   assign advance = ~m2_valid | finish_write;
 
+  // WRITE-BACK
+  // A Flast is not written back when a later enqueue of its flow is in the
+  // stages behind or is being read. That enqueue takes it by forwarding and
+  // writes its own, and the port stays free of a write that would hold the
+  // next read of the word.
+  assign superseded = (m1_valid & (m1_flow == m2_flow))
+                    | (operand_valid & (operand_flow == m2_flow))
+                    | (table_valid[0] & (table_flow[0] == m2_flow))
+                    | (table_valid[1] & (table_flow[1] == m2_flow))
+                    | (enqueue_read & (in_flow == m2_flow));
+  assign write_back = finish_write & ~superseded;
+
   // INSERT REQUEST REGISTER
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -246,9 +268,14 @@
   // The address follows the enqueue port whenever the table stage has room, so
   // that it comes from registers. A read of a word written at the same edge
   // returns unknown data, so the enqueue read waits while the write port holds
-  // its bank and word, and the scrub loses that cycle.
+  // its bank and word, and the scrub loses that cycle. An enqueue that meets
+  // its own flow's write-back does not wait. It takes that Flast from the
+  // insert register, and the write is dropped, since the enqueue writes its own.
   assign enqueue_turn = in_valid & ~table_valid[1] & ~weight_pending & ~sweep_busy;
-  assign collision = in_valid & pending_enable[in_flow[3:0]] & (pending_word == in_flow[WORD_BITS+4:5]);
+  assign write_match = pending_enable[in_flow[3:0]] & (pending_word == in_flow[WORD_BITS+4:5]);
+  assign own_write = pending_write_back & (pending_half == in_flow[4]);
+  assign collision = in_valid & write_match & ~own_write;
+  assign write_cut = enqueue_turn & write_match & own_write;
   assign in_ready = ~table_valid[1] & ~collision & ~weight_pending & ~sweep_busy;
   assign enqueue_read = enqueue_turn & ~collision;
 
@@ -317,6 +344,12 @@
 
   assign incoming_hit = finish_write & (in_flow == m2_flow);
 
+  // A write-back that an enqueue read cuts has no later packet of its flow
+  // in flight, so no Flast of that flow is finished in the same cycle and
+  // the select can leave the late incoming_hit out.
+  assign entry_flast = write_cut ? insert_rank : finish;
+  assign entry_forwarded = incoming_hit | write_cut;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       table_valid <= '0;
@@ -351,15 +384,15 @@
       if (advance ? ~table_valid[1] : ~table_valid[0]) begin
         table_flow[0] <= in_flow;
         table_len[0] <= in_len;
-        table_flast_q[0] <= finish;
+        table_flast_q[0] <= entry_flast;
         table_fresh[0] <= 1'b1;
-        table_forwarded[0] <= incoming_hit;
+        table_forwarded[0] <= entry_forwarded;
       end else begin
         table_flow[1] <= in_flow;
         table_len[1] <= in_len;
-        table_flast_q[1] <= finish;
+        table_flast_q[1] <= entry_flast;
         table_fresh[1] <= 1'b1;
-        table_forwarded[1] <= incoming_hit;
+        table_forwarded[1] <= entry_forwarded;
       end
     end
   end
@@ -568,7 +601,7 @@
         write_winv[h] <= WINV_START;
       end
     end else if (finish_write) begin
-      write_flast_enable[m2_flow[3:0]][m2_flow[4]] <= 1'b1;
+      write_flast_enable[m2_flow[3:0]][m2_flow[4]] <= write_back;
     end else if (scrub_commit) begin
       write_word <= scrub_row_q;
       write_flast_enable <= scrub_far;
@@ -584,7 +617,7 @@
   always_comb begin
     for (int b = 0; b < 16; b++) begin
       next_enable[b] = sweep_next
-                     | (finish_write & (m2_flow[3:0] == 4'(b)))
+                     | (write_back & (m2_flow[3:0] == 4'(b)))
                      | (scrub_commit & (|scrub_far[b]))
                      | (weight_write_go & (weight_target[3:0] == 4'(b)));
     end
@@ -596,6 +629,8 @@
     write_enable <= next_enable;
     pending_enable <= next_enable;
     pending_valid <= sweep_next | finish_write | scrub_commit | weight_write_go;
+    pending_write_back <= ~sweep_next & write_back;
+    pending_half <= m2_flow[4];
   end
 
   always_ff @(posedge clk) begin
@@ -611,6 +646,7 @@
   end
 
   assign write_data = {write_winv[1], write_flast[1], write_winv[0], write_flast[0]};
+  assign table_write_enable = write_enable & ~{16{write_cut}};
 
   for (genvar b = 0; b < 16; b++) begin : g_write
     assign write_mask[b] = {{WINV_BITS{write_winv_enable[b][1]}}, {RANK_BITS{write_flast_enable[b][1]}},
@@ -624,7 +660,7 @@
     .read_enable  (read_enable),
     .read_word    (read_word),
     .read_data    (read_data),
-    .write_enable (write_enable),
+    .write_enable (table_write_enable),
     .write_word   (write_word),
     .write_data   (write_data),
     .write_mask   (write_mask)
diff -ruN a/rtl/pifo_regs.sv b/rtl/pifo_regs.sv
--- a/rtl/pifo_regs.sv
+++ b/rtl/pifo_regs.sv
@@ -46,7 +46,7 @@
 
   // REVISION fields. Major and minor change only with an all-layer release.
   localparam logic [7:0] RELEASE_MAJOR = 8'd1;
-  localparam logic [3:0] RELEASE_MINOR = 4'd3;
+  localparam logic [3:0] RELEASE_MINOR = 4'd4;
   localparam logic [3:0] METAL_REVISION = 4'd0;
 
   typedef enum logic [2:0] {
@@ -320,9 +320,13 @@
   // REQUEST PAYLOAD
   // No reset, and loaded only as a request starts, so the core can copy it
   // at any time while the request it saw is up, even across a fabric reset.
+  // The enable ignores the reset: a reset that asserts between edges can
+  // reach the request register and this gate at different edges, and a
+  // request raised without its payload would repeat the previous access.
+  // At a start the request is low, so a load in reset is harmless.
   pifo_clock_gate u_payload_gate (
     .clk         (clk),
-    .enable      (request_start & ~rst),
+    .enable      (request_start),
     .test_enable (scan_en),
     .gated_clk   (payload_clk)
   );
diff -ruN a/rtl/pifo_scrub_monitor.sv b/rtl/pifo_scrub_monitor.sv
--- a/rtl/pifo_scrub_monitor.sv
+++ b/rtl/pifo_scrub_monitor.sv
@@ -1,9 +1,9 @@
-// Scrub overrun monitor: V records at the last three pass ends and the entries that hold tags across one.
+// Scrub overrun monitor: V records at the last three pass ends, the entries that hold tags across one, and the event's hold.
 module pifo_scrub_monitor (
   input  logic                              clk,
   input  logic                              rst,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [pifo_pkg::RANK_BITS-1:0]    vtime,           // the records keep the upper bits
+  input  logic [pifo_pkg::RANK_BITS-1:0]    vtime,           // the records and the hold keep the upper bits
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [6:0]                        scrub_pointer,
   input  logic [6:0]                        scrub_read_row,
@@ -33,6 +33,10 @@
   logic [RECORD_BITS-1:0] record [3];          // pass starts: current, previous, the one before
   logic [RECORD_BITS-1:0] reference;
   logic [RECORD_BITS-1:0] distance;
+  logic                   bound_passed;
+  logic                   hold_active;
+  logic [1:0]             hold_record;        // V[17:16] in the last cycle past the bound
+  logic [1:0]             hold_distance;
 
   // PASS END
   // The pointer steps from 127 to 0 only when word 127 commits.
@@ -88,6 +92,28 @@
   // OVERRUN
   assign reference = marks_remain ? record[2] : record[1];
   assign distance = vtime_record - reference;
-  assign overrun = distance[RECORD_BITS-1];
+  assign bound_passed = distance[RECORD_BITS-1];
+
+  // HOLD
+  // A tag that V passed by more than 3 x 2^16 reads as live until V has
+  // moved up to 2^16 further, and a visit of its row leaves it so. The event
+  // is held until V[17:16] is two steps past its value in the last cycle past
+  // the bound, so more than 2^16. V moves less than 2^16 a cycle, so the
+  // step count cannot pass 2 unseen.
+  assign hold_distance = vtime[RANK_BITS-1 -: 2] - hold_record;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_active <= 1'b0;
+      hold_record <= '0;
+    end else if (bound_passed) begin
+      hold_active <= 1'b1;
+      hold_record <= vtime[RANK_BITS-1 -: 2];
+    end else if (hold_distance[1]) begin
+      hold_active <= 1'b0;
+    end
+  end
+
+  assign overrun = bound_passed | (hold_active & ~hold_distance[1]);
 
 endmodule
diff -ruN a/tb/batik_pifo_tb.sv b/tb/batik_pifo_tb.sv
--- a/tb/batik_pifo_tb.sv
+++ b/tb/batik_pifo_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDRESS_SCRUB_STATUS = 12'h01C;
   localparam logic [11:0] ADDRESS_REVISION = 12'h020;
   localparam logic [31:0] ID_VALUE = 32'h5049_4608;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0130;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0140;
 
   // CLOCKS AND RESETS
   real  core_period = 0.909;
