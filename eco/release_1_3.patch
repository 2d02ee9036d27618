diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/pifo_refill_select.sv",
     "rtl/pifo_regs.sv",
     "rtl/pifo_reset_sync.sv",
+    "rtl/pifo_revision.sv",
     "rtl/pifo_root_stage.sv",
     "rtl/pifo_scrub_monitor.sv",
     "rtl/pifo_sram.sv",
@@ -54,6 +55,8 @@
     "files": [
       "tb/models/ICGx1_ASAP7_75t_R.sv",
       "tb/cells/ICGx5_ASAP7_75t_R.sv",
+      "tb/cells/TIEHIx1_ASAP7_75t_R.sv",
+      "tb/cells/TIELOx1_ASAP7_75t_R.sv",
       "tb/models/fakeregfile_32x46.sv",
       "tb/models/fakeregfile_64x64.sv",
       "tb/models/fakeregfile_128x64.sv",
diff -ruN a/rtl/pifo_regs.sv b/rtl/pifo_regs.sv
--- a/rtl/pifo_regs.sv
+++ b/rtl/pifo_regs.sv
@@ -40,9 +40,15 @@
   localparam logic [9:0] INDEX_OCCUPANCY = 10'd5;
   localparam logic [9:0] INDEX_VTIME = 10'd6;
   localparam logic [9:0] INDEX_SCRUB_STATUS = 10'd7;
+  localparam logic [9:0] INDEX_REVISION = 10'd8;
 
   localparam logic [23:0] ID_CODE = 24'h504946;
 
+  // REVISION fields. Major and minor change only with an all-layer release.
+  localparam logic [7:0] RELEASE_MAJOR = 8'd1;
+  localparam logic [3:0] RELEASE_MINOR = 4'd3;
+  localparam logic [3:0] METAL_REVISION = 4'd0;
+
   typedef enum logic [2:0] {
     IDLE,
     WAIT_START,
@@ -76,6 +82,15 @@
   logic                 status_start;
   (* keep *) phase_t    phase_base;         // next states as in release 1.1
   (* keep *) logic      hresp_base;
+  logic [3:0]           metal_revision;
+  logic [31:0]          revision_value;
+  logic                 revision_index;
+  logic                 revision_start;
+  (* keep *) phase_t    phase_prior;        // next states as in release 1.2
+  (* keep *) logic      hresp_prior;
+  (* keep *) logic      hreadyout_prior;
+  (* keep *) logic [31:0] hrdata_prior;
+  (* keep *) logic      hrdata_enable_prior; // read-data gate enable as in release 1.2
   logic                 select_write;
   logic                 select_write_next;
   logic [FLOW_BITS-1:0] flow_select;
@@ -232,36 +247,58 @@
   assign phase_base = rst ? IDLE : phase_next;
   assign hresp_base = ~rst & hresp_next;
 
+  // REVISION
+  // The paths above still answer index 8 with ERROR as release 1.2 did. A
+  // word access to REVISION is taken ahead of them and answered like ID, so
+  // the change again stays at the inputs of the registers that it reaches.
+  assign revision_index = index == INDEX_REVISION;
+  assign revision_start = ~rst & phase_idle & ~early_access & address_phase & word_access
+                        & revision_index;
+
+  pifo_revision #(
+    .METAL (METAL_REVISION)
+  ) u_revision (
+    .metal (metal_revision)
+  );
+
+  assign revision_value = {16'd0, RELEASE_MAJOR, RELEASE_MINOR, metal_revision};
+
+  // RESPONSE REGISTERS
+  assign phase_prior = status_start ? WAIT_START : phase_base;
+  assign hresp_prior = hresp_base & ~status_start;
+  assign hreadyout_prior = rst ? ~(early_access | address_phase) : hreadyout_next;
+
   always_ff @(posedge clk) begin
-    phase <= status_start ? WAIT_START : phase_base;
-    hresp_q <= hresp_base & ~status_start;
+    phase <= revision_start ? IDLE : phase_prior;
+    hresp_q <= hresp_prior & ~revision_start;
+    hreadyout_q <= hreadyout_prior | revision_start;
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      hreadyout_q <= ~(early_access | address_phase);
       request <= 1'b0;
       select_write <= 1'b0;
     end else begin
-      hreadyout_q <= hreadyout_next;
       request <= request_next;
       select_write <= select_write_next;
     end
   end
 
+  // READ DATA
+  // A write to REVISION loads the read data as well. It has no meaning
+  // outside an OKAY read, and the edit saves the write qualifier.
+  assign hrdata_enable_prior = hrdata_load | rst;
+  assign hrdata_prior = rst ? '0 : hrdata_next;
+
   pifo_clock_gate u_rdata_gate (
     .clk         (clk),
-    .enable      (hrdata_load | rst),
+    .enable      (hrdata_enable_prior | revision_start),
     .test_enable (scan_en),
     .gated_clk   (hrdata_clk)
   );
 
   always_ff @(posedge hrdata_clk) begin
-    if (rst) begin
-      hrdata_q <= '0;
-    end else begin
-      hrdata_q <= hrdata_next;
-    end
+    hrdata_q <= revision_start ? revision_value : hrdata_prior;
   end
 
   // FLOW SELECT
diff -ruN a/rtl/pifo_revision.sv b/rtl/pifo_revision.sv
--- a/rtl/pifo_revision.sv
+++ b/rtl/pifo_revision.sv
@@ -0,0 +1,22 @@
+// Metal revision of the block, held by tie cells that a metal-only change can rewire.
+module pifo_revision #(
+  parameter logic [3:0] METAL = 4'd0
+) (
+  output logic [3:0] metal
+);
+
+  // Both branches carry one block name, so every tie is found as
+  // g_bit[i].g_tie.u_cell whatever its value.
+  for (genvar i = 0; i < 4; i++) begin : g_bit
+    if (METAL[i]) begin : g_tie
+      (* keep *) TIEHIx1_ASAP7_75t_R u_cell (
+        .H (metal[i])
+      );
+    end else begin : g_tie
+      (* keep *) TIELOx1_ASAP7_75t_R u_cell (
+        .L (metal[i])
+      );
+    end
+  end
+
+endmodule
diff -ruN a/tb/batik_pifo_tb.sv b/tb/batik_pifo_tb.sv
--- a/tb/batik_pifo_tb.sv
+++ b/tb/batik_pifo_tb.sv
@@ -20,7 +20,9 @@
   localparam logic [11:0] ADDRESS_OCCUPANCY = 12'h014;
   localparam logic [11:0] ADDRESS_VIRTUAL_TIME = 12'h018;
   localparam logic [11:0] ADDRESS_SCRUB_STATUS = 12'h01C;
+  localparam logic [11:0] ADDRESS_REVISION = 12'h020;
   localparam logic [31:0] ID_VALUE = 32'h5049_4608;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0130;
 
   // CLOCKS AND RESETS
   real  core_period = 0.909;
@@ -1150,6 +1152,7 @@
     expect_register(ADDRESS_OCCUPANCY, 32'd0, "OCCUPANCY");
     expect_register(ADDRESS_VIRTUAL_TIME, 32'd0, "VIRTUAL_TIME");
     expect_register(ADDRESS_SCRUB_STATUS, 32'd0, "SCRUB_STATUS");
+    expect_register(ADDRESS_REVISION, REVISION_VALUE, "REVISION");
     expect_weight(4095, 256);
 
     // reserved bits and read-only registers
@@ -1169,7 +1172,9 @@
     ahb_write(ADDRESS_STATUS, 32'h1);
     ahb_write(ADDRESS_OCCUPANCY, 32'h55);
     ahb_write(ADDRESS_VIRTUAL_TIME, 32'h55);
+    ahb_write(ADDRESS_REVISION, 32'hFFFF_FFFF);
     expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
+    expect_register(ADDRESS_REVISION, REVISION_VALUE, "REVISION after a write");
     expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a write");
     expect_register(ADDRESS_OCCUPANCY, 32'd0, "OCCUPANCY after a write");
     expect_register(ADDRESS_VIRTUAL_TIME, 32'd0, "VIRTUAL_TIME after a write");
@@ -1185,7 +1190,7 @@
     expect_register(ADDRESS_SHIFT, 32'd5, "SHIFT after refused writes");
     for (int offset = 0; offset < 8; offset++) begin
       logic [11:0] address;
-      address = offset == 0 ? 12'h024 : offset == 1 ? 12'h002 : offset == 2 ? 12'h00D : offset == 3 ? 12'h100 : offset == 4 ? 12'hFFC : offset == 5 ? 12'h80C : offset == 6 ? 12'h020 : 12'h40C;
+      address = offset == 0 ? 12'h024 : offset == 1 ? 12'h002 : offset == 2 ? 12'h00D : offset == 3 ? 12'h100 : offset == 4 ? 12'hFFC : offset == 5 ? 12'h80C : offset == 6 ? 12'h03C : 12'h40C;
       ahb_access(1'b1, address, 32'h7, random_waits(), value, error, aborted);
       if (!error) fail($sformatf("write to 0x%03h not answered ERROR", address));
       ahb_access(1'b0, address, 32'h0, random_waits(), value, error, aborted);
@@ -1218,7 +1223,7 @@
     if (error || error_second || value !== 32'd77) fail($sformatf("WEIGHT read behind a FLOW_SELECT write gave %0d", value));
 
     // address phase in the second cycle of an ERROR response
-    ahb_pair(1'b0, 12'h020, 32'h0, 1'b0, ADDRESS_FLOW_SELECT, 32'h0, value, error, error_second);
+    ahb_pair(1'b0, 12'h024, 32'h0, 1'b0, ADDRESS_FLOW_SELECT, 32'h0, value, error, error_second);
     if (!error || error_second || value !== 32'h0CD) fail($sformatf("FLOW_SELECT read behind an ERROR gave 0x%0h (errors %0d %0d)", value, error, error_second));
     ahb_pair(1'b1, 12'h7F0, 32'h5, 1'b0, ADDRESS_ID, 32'h0, value, error, error_second);
     if (!error || error_second || value !== 32'h50494608) fail($sformatf("ID read behind an ERROR gave 0x%0h (errors %0d %0d)", value, error, error_second));
diff -ruN a/tb/cells/TIEHIx1_ASAP7_75t_R.sv b/tb/cells/TIEHIx1_ASAP7_75t_R.sv
--- a/tb/cells/TIEHIx1_ASAP7_75t_R.sv
+++ b/tb/cells/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's high tie cell.
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/TIELOx1_ASAP7_75t_R.sv b/tb/cells/TIELOx1_ASAP7_75t_R.sv
--- a/tb/cells/TIELOx1_ASAP7_75t_R.sv
+++ b/tb/cells/TIELOx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's low tie cell.
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
