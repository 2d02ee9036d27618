diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/pifo_regs.sv",
     "rtl/pifo_reset_sync.sv",
     "rtl/pifo_root_stage.sv",
+    "rtl/pifo_scrub_monitor.sv",
     "rtl/pifo_sram.sv",
     "rtl/pifo_sync.sv",
     "rtl/pifo_tree.sv"
diff -ruN a/rtl/batik_pifo.sv b/rtl/batik_pifo.sv
--- a/rtl/batik_pifo.sv
+++ b/rtl/batik_pifo.sv
@@ -69,6 +69,7 @@
   logic [RANK_BITS-1:0]      result_rank;
   logic [RANK_BITS-1:0]      vtime;
   logic [SHIFT_BITS-1:0]     shift;
+  logic                      scrub_overrun;
 
   logic                      weight_request;
   logic                      weight_write;
@@ -79,7 +80,7 @@
 
   logic                      request;
   logic                      request_sync;
-  logic [1:0]                request_target;
+  logic [2:0]                request_target;
   logic                      request_write;
   logic [WINV_BITS-1:0]      request_data;
   logic [FLOW_BITS-1:0]      request_flow;
@@ -143,7 +144,8 @@
     .weight_data      (weight_data),
     .weight_done      (weight_done),
     .weight_read_data (weight_read_data),
-    .sweep_busy       (sweep_busy)
+    .sweep_busy       (sweep_busy),
+    .scrub_overrun    (scrub_overrun)
   );
 
   // ARBITER AND TREE
@@ -274,7 +276,8 @@
     .weight_flow      (weight_flow),
     .weight_data      (weight_data),
     .weight_done      (weight_done),
-    .weight_read_data (weight_read_data)
+    .weight_read_data (weight_read_data),
+    .scrub_overrun    (scrub_overrun)
   );
 
   // SCAN
diff -ruN a/rtl/pifo_core_access.sv b/rtl/pifo_core_access.sv
--- a/rtl/pifo_core_access.sv
+++ b/rtl/pifo_core_access.sv
@@ -6,7 +6,7 @@
 
   // CROSSING FROM THE REGISTER BLOCK
   input  logic                                request,          // synchronized request level
-  input  logic [1:0]                          request_target,   // payload, stable while request is high
+  input  logic [2:0]                          request_target,   // payload, stable while request is high
   input  logic                                request_write,
   input  logic [pifo_pkg::WINV_BITS-1:0]      request_data,
   input  logic [pifo_pkg::FLOW_BITS-1:0]      request_flow,
@@ -18,6 +18,7 @@
   output logic [pifo_pkg::SHIFT_BITS-1:0]     shift,
   input  logic [pifo_pkg::OCCUPANCY_BITS-1:0] occupancy,
   input  logic [pifo_pkg::RANK_BITS-1:0]      vtime,
+  input  logic                                scrub_overrun,
 
   // RANK UNIT WEIGHT PORT
   input  logic                                sweep_busy,
@@ -36,6 +37,10 @@
   localparam logic [1:0] TARGET_OCCUPANCY = 2'd2;
   localparam logic [1:0] TARGET_VTIME = 2'd3;
 
+  // SCRUB_STATUS is sent as 110. Its low bits are OCCUPANCY's, so the access
+  // is served as a read with no write action, and only its data differs.
+  localparam int TARGET_STATUS_BIT = 2;
+
   typedef enum logic [2:0] {
     DRAIN,
     IDLE,
@@ -47,14 +52,17 @@
   state_t               state;
   logic                 take;
   logic                 finish;
-  logic [RANK_BITS-1:0] finish_data;
+  (* keep *) logic [RANK_BITS-1:0] finish_data;   // read data as in release 1.1
   logic                 request_dropped;
   logic                 copy_clk;
   logic                 data_clk;
-  logic [1:0]           target;
+  logic [2:0]           target;
   logic                 access_write;
   logic [WINV_BITS-1:0] access_data;
   logic [3:0]           reset_stretch;
+  logic                 status_access;
+  logic                 late_clear;
+  logic                 late;               // SCRUB_STATUS.LATE
 
   // PAYLOAD COPY
   assign take = (state == IDLE) & request;
@@ -81,7 +89,7 @@
     finish = 1'b0;
     finish_data = '0;
     if (state == SERVE & ~sweep_busy) begin
-      case (target)
+      case (target[1:0])
         TARGET_SHIFT: begin
           finish = 1'b1;
           finish_data = RANK_BITS'(shift);
@@ -104,7 +112,7 @@
     end
   end
 
-  assign weight_request = (state == SERVE) & ~sweep_busy & (target == TARGET_WEIGHT);
+  assign weight_request = (state == SERVE) & ~sweep_busy & (target[1:0] == TARGET_WEIGHT);
 
   // After a core reset the request must first be seen low, so a request
   // raised before the reset is never served. A fabric reset can drop the
@@ -166,14 +174,29 @@
   );
 
   always_ff @(posedge data_clk) begin
-    read_data <= finish_data;
+    read_data <= target[TARGET_STATUS_BIT] ? RANK_BITS'(late) : finish_data;
+  end
+
+  // SCRUB STATUS
+  // LATE is cleared by writing 1 and only by that, so a read lost to a
+  // fabric reset loses nothing. An overrun in the cycle of the clearing
+  // write leaves it set.
+  assign status_access = (state == SERVE) & ~sweep_busy & target[TARGET_STATUS_BIT];
+  assign late_clear = status_access & access_write & access_data[0];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late <= 1'b0;
+    end else begin
+      late <= scrub_overrun | (late & ~late_clear);
+    end
   end
 
   // SHIFT
   always_ff @(posedge clk) begin
     if (rst) begin
       shift <= SHIFT_BITS'(SHIFT_RESET);
-    end else if (state == SERVE & ~sweep_busy & target == TARGET_SHIFT & access_write) begin
+    end else if (state == SERVE & ~sweep_busy & target[1:0] == TARGET_SHIFT & access_write) begin
       shift <= access_data[SHIFT_BITS-1:0];
     end
   end
diff -ruN a/rtl/pifo_rank_unit.sv b/rtl/pifo_rank_unit.sv
--- a/rtl/pifo_rank_unit.sv
+++ b/rtl/pifo_rank_unit.sv
@@ -22,7 +22,8 @@
   input  logic [pifo_pkg::WINV_BITS-1:0]    weight_data,
   output logic                              weight_done,
   output logic [pifo_pkg::WINV_BITS-1:0]    weight_read_data,
-  output logic                              sweep_busy
+  output logic                              sweep_busy,
+  output logic                              scrub_overrun
 );
 
   import pifo_pkg::FLOW_BITS;
@@ -115,6 +116,8 @@
   logic [WORD_BITS-1:0] scrub_read_row;      // row a scrub read takes this cycle
   logic                 scrub_data_q;
   logic [WORD_BITS-1:0] scrub_row_q;         // row on the macro outputs
+  (* keep *) logic      scrub_data_next;     // next state as in release 1.1
+  logic                 hold_last_word;
 
   // COMBINATIONAL
   logic                      path_empty;
@@ -511,18 +514,41 @@
     if (rst) begin
       scrub_pointer <= '0;
       scrub_read_row <= '0;
-      scrub_data_q <= 1'b0;
     end else begin
-      scrub_data_q <= scrub_read;
       scrub_pointer <= scrub_commit ? scrub_pointer_next : scrub_pointer;
       scrub_read_row <= scrub_commit ? scrub_row_moved : scrub_row_kept;
     end
   end
 
+  // A read of word 127 is not compared while marked entries remain, so the
+  // pass cannot end. The term comes from registers alone and meets the
+  // read's own condition at the register.
+  assign scrub_data_next = scrub_read & ~rst;
+
+  always_ff @(posedge clk) begin
+    scrub_data_q <= scrub_data_next & ~hold_last_word;
+  end
+
   always_ff @(posedge clk) begin
     scrub_row_q <= scrub_read_row;
   end
 
+  // OVERRUN MONITOR
+  pifo_scrub_monitor u_monitor (
+    .clk            (clk),
+    .rst            (rst),
+    .vtime          (vtime),
+    .scrub_pointer  (scrub_pointer),
+    .scrub_read_row (scrub_read_row),
+    .table_valid    (table_valid),
+    .table_fresh    (table_fresh),
+    .operand_valid  (operand_valid),
+    .m1_valid       (m1_valid),
+    .m2_valid       (m2_valid),
+    .hold_last_word (hold_last_word),
+    .overrun        (scrub_overrun)
+  );
+
   // TABLE WRITES
   // Sweep, write-back, scrub and weight write take the port in that order.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/pifo_regs.sv b/rtl/pifo_regs.sv
--- a/rtl/pifo_regs.sv
+++ b/rtl/pifo_regs.sv
@@ -21,7 +21,7 @@
 
   // CROSSING TO THE CORE
   output logic                                request,
-  output logic [1:0]                          request_target,    // no reset, loaded when a request starts
+  output logic [2:0]                          request_target,    // no reset, loaded when a request starts
   output logic                                request_write,
   output logic [pifo_pkg::WINV_BITS-1:0]      request_data,
   output logic [pifo_pkg::FLOW_BITS-1:0]      request_flow,
@@ -39,6 +39,7 @@
   localparam logic [9:0] INDEX_WEIGHT = 10'd4;
   localparam logic [9:0] INDEX_OCCUPANCY = 10'd5;
   localparam logic [9:0] INDEX_VTIME = 10'd6;
+  localparam logic [9:0] INDEX_SCRUB_STATUS = 10'd7;
 
   localparam logic [23:0] ID_CODE = 24'h504946;
 
@@ -68,7 +69,13 @@
   logic                 core_target;
   logic [1:0]           target_code;
   logic                 access_write;
-  logic [1:0]           access_target;
+  logic [2:0]           access_target;
+  logic                 status_index;
+  (* keep *) logic      target_base;
+  logic                 phase_idle;
+  logic                 status_start;
+  (* keep *) phase_t    phase_base;         // next states as in release 1.1
+  (* keep *) logic      hresp_base;
   logic                 select_write;
   logic                 select_write_next;
   logic [FLOW_BITS-1:0] flow_select;
@@ -109,13 +116,23 @@
     endcase
   end
 
+  // SCRUB_STATUS goes to the core as 110: the upper bit marks it, and the
+  // middle one gives it OCCUPANCY's handling there, a read with no write action.
+  assign status_index = index == INDEX_SCRUB_STATUS;
+  assign target_base = address_phase ? target_code[1] : access_target[1];
+
   always_ff @(posedge clk) begin
     if (address_phase) begin
       access_write <= ahb_hwrite;
-      access_target <= target_code;
+      access_target[0] <= target_code[0];
+      access_target[2] <= status_index;
     end
   end
 
+  always_ff @(posedge clk) begin
+    access_target[1] <= target_base | (address_phase & status_index);
+  end
+
   // HOLD RECORD
   // An address phase taken while the synchronized reset still holds is kept
   // here, cleared only by the raw reset, and answered with ERROR after release.
@@ -203,17 +220,30 @@
     endcase
   end
 
+  // SCRUB STATUS
+  // The decode above answers index 7 with ERROR as release 1.1 did. A word
+  // access to SCRUB_STATUS is taken ahead of it and waits for the core like
+  // any core register, so the change stays at the inputs of the registers
+  // that it reaches.
+  assign phase_idle = (phase == IDLE) | (phase == ERROR_SECOND);
+  assign status_start = ~rst & phase_idle & ~early_access & address_phase & word_access
+                      & status_index;
+
+  assign phase_base = rst ? IDLE : phase_next;
+  assign hresp_base = ~rst & hresp_next;
+
+  always_ff @(posedge clk) begin
+    phase <= status_start ? WAIT_START : phase_base;
+    hresp_q <= hresp_base & ~status_start;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      phase <= IDLE;
       hreadyout_q <= ~(early_access | address_phase);
-      hresp_q <= 1'b0;
       request <= 1'b0;
       select_write <= 1'b0;
     end else begin
-      phase <= phase_next;
       hreadyout_q <= hreadyout_next;
-      hresp_q <= hresp_next;
       request <= request_next;
       select_write <= select_write_next;
     end
diff -ruN a/rtl/pifo_scrub_monitor.sv b/rtl/pifo_scrub_monitor.sv
--- a/rtl/pifo_scrub_monitor.sv
+++ b/rtl/pifo_scrub_monitor.sv
@@ -0,0 +1,93 @@
+// Scrub overrun monitor: V records at the last three pass ends and the entries that hold tags across one.
+module pifo_scrub_monitor (
+  input  logic                              clk,
+  input  logic                              rst,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [pifo_pkg::RANK_BITS-1:0]    vtime,           // the records keep the upper bits
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [6:0]                        scrub_pointer,
+  input  logic [6:0]                        scrub_read_row,
+  input  logic [1:0]                        table_valid,
+  input  logic [1:0]                        table_fresh,
+  input  logic                              operand_valid,
+  input  logic                              m1_valid,
+  input  logic                              m2_valid,
+  output logic                              hold_last_word,
+  output logic                              overrun
+);
+
+  import pifo_pkg::RANK_BITS;
+
+  // The records keep V[17:12]. A distance of 32 record steps is 2^17 or
+  // more of V, and at least 2^17 - 4095.
+  localparam int RECORD_BITS = 6;
+
+  logic                   pointer_last;       // scrub pointer stood at word 127
+  logic                   pass_end;
+  logic [2:0]             entries;
+  logic [2:0]             entries_q;
+  logic                   departed;
+  logic [2:0]             marked;
+  logic                   marks_remain;
+  logic [RECORD_BITS-1:0] vtime_record;
+  logic [RECORD_BITS-1:0] record [3];          // pass starts: current, previous, the one before
+  logic [RECORD_BITS-1:0] reference;
+  logic [RECORD_BITS-1:0] distance;
+
+  // PASS END
+  // The pointer steps from 127 to 0 only when word 127 commits.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pointer_last <= 1'b0;
+    end else begin
+      pointer_last <= scrub_pointer == 7'd127;
+    end
+  end
+
+  assign pass_end = pointer_last & (scrub_pointer == 7'd0);
+
+  // MARKED ENTRIES
+  // Entries leave the rank unit in order, so the marked ones are the oldest
+  // and a count serves. A departure is seen a cycle late, from the count of
+  // valid entries and the entry that arrived.
+  assign entries = 3'(table_valid[0]) + 3'(table_valid[1]) + 3'(operand_valid) + 3'(m1_valid) + 3'(m2_valid);
+  assign departed = entries_q + 3'(|table_fresh) != entries;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      entries_q <= '0;
+      marked <= '0;
+    end else begin
+      entries_q <= entries;
+      if (pass_end) begin
+        marked <= entries;
+      end else if (departed && marked != '0) begin
+        marked <= marked - 1'b1;
+      end
+    end
+  end
+
+  assign marks_remain = marked != '0;
+  assign hold_last_word = marks_remain & (scrub_read_row == 7'd127);
+
+  // V RECORDS
+  assign vtime_record = vtime[RANK_BITS-1 -: RECORD_BITS];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      record[0] <= '0;
+      record[1] <= '0;
+      record[2] <= '0;
+    end else if (pass_end) begin
+      record[0] <= vtime_record;
+      record[1] <= record[0];
+      record[2] <= record[1];
+    end
+  end
+
+  // OVERRUN
+  assign reference = marks_remain ? record[2] : record[1];
+  assign distance = vtime_record - reference;
+  assign overrun = distance[RECORD_BITS-1];
+
+endmodule
diff -ruN a/tb/batik_pifo_tb.sv b/tb/batik_pifo_tb.sv
--- a/tb/batik_pifo_tb.sv
+++ b/tb/batik_pifo_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] ADDRESS_WEIGHT = 12'h010;
   localparam logic [11:0] ADDRESS_OCCUPANCY = 12'h014;
   localparam logic [11:0] ADDRESS_VIRTUAL_TIME = 12'h018;
+  localparam logic [11:0] ADDRESS_SCRUB_STATUS = 12'h01C;
   localparam logic [31:0] ID_VALUE = 32'h5049_4608;
 
   // CLOCKS AND RESETS
@@ -1148,6 +1149,7 @@
     expect_register(ADDRESS_WEIGHT, 32'd256, "WEIGHT of flow 0");
     expect_register(ADDRESS_OCCUPANCY, 32'd0, "OCCUPANCY");
     expect_register(ADDRESS_VIRTUAL_TIME, 32'd0, "VIRTUAL_TIME");
+    expect_register(ADDRESS_SCRUB_STATUS, 32'd0, "SCRUB_STATUS");
     expect_weight(4095, 256);
 
     // reserved bits and read-only registers
@@ -1183,7 +1185,7 @@
     expect_register(ADDRESS_SHIFT, 32'd5, "SHIFT after refused writes");
     for (int offset = 0; offset < 8; offset++) begin
       logic [11:0] address;
-      address = offset == 0 ? 12'h01C : offset == 1 ? 12'h002 : offset == 2 ? 12'h00D : offset == 3 ? 12'h100 : offset == 4 ? 12'hFFC : offset == 5 ? 12'h80C : offset == 6 ? 12'h020 : 12'h40C;
+      address = offset == 0 ? 12'h024 : offset == 1 ? 12'h002 : offset == 2 ? 12'h00D : offset == 3 ? 12'h100 : offset == 4 ? 12'hFFC : offset == 5 ? 12'h80C : offset == 6 ? 12'h020 : 12'h40C;
       ahb_access(1'b1, address, 32'h7, random_waits(), value, error, aborted);
       if (!error) fail($sformatf("write to 0x%03h not answered ERROR", address));
       ahb_access(1'b0, address, 32'h0, random_waits(), value, error, aborted);
