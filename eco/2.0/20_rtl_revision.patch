diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 09:58:46.545111955 +0000
+++ b/design.json	2026-12-21 09:58:46.549397036 +0000
@@ -16,6 +16,7 @@
     "rtl/lms_engine.sv",
     "rtl/cal_estimator.sv",
     "rtl/reg_frontend.sv",
+    "rtl/tie_cell.sv",
     "rtl/register_port.sv",
     "rtl/anc_pipeline.sv",
     "rtl/clock_reset_control.sv",
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv	2026-12-21 09:58:46.545010275 +0000
+++ b/rtl/register_port.sv	2026-12-21 09:58:46.549318058 +0000
@@ -61,10 +61,6 @@
     localparam int SETS = (TAPS == 4) ? 128 : 64;
     localparam logic [31:0] ID_VALUE = 32'h4D44_4645;
     localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(SETS), 4'd4, 4'(TAPS)};
-    // Release code, [7:4] major and [3:0] minor. In the layout each bit comes
-    // from a spare cell's input on a tie cell's high or low output, so that a
-    // metal-only release can set it (integration notes, Revision code).
-    localparam logic [7:0] REVISION_VALUE = 8'h12;
 
     // ADDRESS MAP
     localparam logic [7:0] ADDR_ID = 8'h00;
@@ -217,6 +213,52 @@
     assign channel_write[0] = write_strobe && block_hit && !block_channel;
     assign channel_write[1] = write_strobe && block_hit && block_channel;
 
+    // REVISION CODE
+    // Release 2.0 reads 0x20, [7:4] major and [3:0] minor. Each bit takes the
+    // high or the low output of a tie cell of its own, so that a metal-only
+    // release can move it to the other output.
+    logic [7:0] revision_code;
+
+    tie_cell u_revision_bit0 (
+        .high(),
+        .low(revision_code[0])
+    );
+
+    tie_cell u_revision_bit1 (
+        .high(),
+        .low(revision_code[1])
+    );
+
+    tie_cell u_revision_bit2 (
+        .high(),
+        .low(revision_code[2])
+    );
+
+    tie_cell u_revision_bit3 (
+        .high(),
+        .low(revision_code[3])
+    );
+
+    tie_cell u_revision_bit4 (
+        .high(),
+        .low(revision_code[4])
+    );
+
+    tie_cell u_revision_bit5 (
+        .high(revision_code[5]),
+        .low()
+    );
+
+    tie_cell u_revision_bit6 (
+        .high(),
+        .low(revision_code[6])
+    );
+
+    tie_cell u_revision_bit7 (
+        .high(),
+        .low(revision_code[7])
+    );
+
     // READ MUX
     always_comb begin
         read_value = '0;
@@ -241,7 +283,7 @@
             case (access_addr)
                 ADDR_ID: read_value = ID_VALUE;
                 ADDR_CONFIG: read_value = CONFIG_VALUE;
-                ADDR_REVISION: read_value = 32'(REVISION_VALUE);
+                ADDR_REVISION: read_value = 32'(revision_code);
                 ADDR_CONTROL: read_value = {18'd0, pattern, mu_shift, lms_passes, 1'b0, lms_channels, lms_auto};
                 ADDR_STATUS: read_value = {27'd0, write_dropped_flag, lms_collision_flag, lms_aborted_flag,
                                            lms_done_flag, lms_busy};
diff -ruN a/rtl/tie_cell.sv b/rtl/tie_cell.sv
--- a/rtl/tie_cell.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/tie_cell.sv	2026-12-21 09:58:46.548156123 +0000
@@ -0,0 +1,12 @@
+// Tie cell whose outputs give a code bit that metal alone can change.
+module tie_cell (
+    output logic high,
+    output logic low
+);
+
+    sky130_fd_sc_hd__conb_1 u_cell (
+        .HI(high),
+        .LO(low)
+    );
+
+endmodule
