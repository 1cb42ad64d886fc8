--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -61,6 +61,10 @@
     localparam int SETS = (TAPS == 4) ? 128 : 64;
     localparam logic [31:0] ID_VALUE = 32'h4D44_4645;
     localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(SETS), 4'd4, 4'(TAPS)};
+    // Release code, [7:4] major and [3:0] minor. In the layout each bit comes
+    // from a spare cell's input on a tie cell's high or low output, so that a
+    // metal-only release can set it (integration notes, Revision code).
+    localparam logic [7:0] REVISION_VALUE = 8'h12;
 
     // ADDRESS MAP
     localparam logic [7:0] ADDR_ID = 8'h00;
@@ -68,6 +72,7 @@
     localparam logic [7:0] ADDR_CONTROL = 8'h02;
     localparam logic [7:0] ADDR_COMMAND = 8'h03;
     localparam logic [7:0] ADDR_STATUS = 8'h04;
+    localparam logic [7:0] ADDR_REVISION = 8'h05;
     localparam logic [7:0] ADDR_MEM_ADDR = 8'h30;
     localparam logic [7:0] ADDR_MEM_DATA = 8'h31;
     localparam logic [7:0] ADDR_CYCLE = 8'h32;
@@ -236,6 +241,7 @@
             case (access_addr)
                 ADDR_ID: read_value = ID_VALUE;
                 ADDR_CONFIG: read_value = CONFIG_VALUE;
+                ADDR_REVISION: read_value = 32'(REVISION_VALUE);
                 ADDR_CONTROL: read_value = {18'd0, pattern, mu_shift, lms_passes, 1'b0, lms_channels, lms_auto};
                 ADDR_STATUS: read_value = {27'd0, write_dropped_flag, lms_collision_flag, lms_aborted_flag,
                                            lms_done_flag, lms_busy};
