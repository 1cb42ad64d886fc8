diff -ruN a/rtl/dfe_channel.sv b/rtl/dfe_channel.sv
--- a/rtl/dfe_channel.sv	2026-12-20 19:27:20.413822432 +0000
+++ b/rtl/dfe_channel.sv	2026-12-20 21:53:20.456815101 +0000
@@ -47,7 +47,8 @@
     output logic         busy,
     output logic [31:0]  out_data,
     output logic         out_valid,
-    input  logic         out_ready
+    input  logic         out_ready,
+    input  logic         pattern
 );
 
     // RECEIVER
@@ -161,6 +162,7 @@
         .out_data(out_data),
         .out_valid(out_valid),
         .out_ready(out_ready),
+        .pattern(pattern),
         .overflow(overflow),
         .busy(stream_busy)
     );
diff -ruN a/rtl/madang_dfe.sv b/rtl/madang_dfe.sv
--- a/rtl/madang_dfe.sv	2026-12-20 19:27:20.414086707 +0000
+++ b/rtl/madang_dfe.sv	2026-12-20 21:53:20.457079646 +0000
@@ -105,6 +105,8 @@
     logic [1:0]   lms_channels;
     logic [3:0]   lms_passes;
     logic [3:0]   mu_shift;
+    logic [1:0]   pattern;
+    logic [1:0]   pattern_write;
     logic [6:0]   lms_set [2];
     logic         lms_start;
     logic         lms_abort;
@@ -119,8 +121,8 @@
     logic [31:0]  mav_sum [2][2];
     logic [15:0]  mav_count [2][2];
 
-    assign ch_access[0] = bank_reg_req[0] | bank_lms_req[0];
-    assign ch_access[1] = bank_reg_req[1] | bank_lms_req[1];
+    assign ch_access[0] = bank_reg_req[0] | bank_lms_req[0] | pattern_write[0];
+    assign ch_access[1] = bank_reg_req[1] | bank_lms_req[1] | pattern_write[1];
     assign cal_access = cal_reg_req | lms_start | lms_abort;
 
     // chains are stitched in the layout
@@ -202,7 +204,8 @@
         .busy(ch_busy[0]),
         .out_data(out0_data),
         .out_valid(out0_valid),
-        .out_ready(out0_ready)
+        .out_ready(out0_ready),
+        .pattern(pattern[0])
     );
 
     dfe_channel #(
@@ -253,7 +256,8 @@
         .busy(ch_busy[1]),
         .out_data(out1_data),
         .out_valid(out1_valid),
-        .out_ready(out1_ready)
+        .out_ready(out1_ready),
+        .pattern(pattern[1])
     );
 
     cal_estimator #(
@@ -332,6 +336,8 @@
         .lms_channels(lms_channels),
         .lms_passes(lms_passes),
         .mu_shift(mu_shift),
+        .pattern(pattern),
+        .pattern_write(pattern_write),
         .lms_set(lms_set),
         .lms_start(lms_start),
         .lms_abort(lms_abort),
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv	2026-12-20 19:27:20.414207412 +0000
+++ b/rtl/register_port.sv	2026-12-20 21:53:20.457221792 +0000
@@ -27,6 +27,8 @@
     output logic [1:0]   lms_channels,
     output logic [3:0]   lms_passes,
     output logic [3:0]   mu_shift,
+    output logic [1:0]   pattern,
+    output logic [1:0]   pattern_write,
     output logic [6:0]   lms_set [2],
     output logic         lms_start,
     output logic         lms_abort,
@@ -234,7 +236,7 @@
             case (access_addr)
                 ADDR_ID: read_value = ID_VALUE;
                 ADDR_CONFIG: read_value = CONFIG_VALUE;
-                ADDR_CONTROL: read_value = {20'd0, mu_shift, lms_passes, 1'b0, lms_channels, lms_auto};
+                ADDR_CONTROL: read_value = {18'd0, pattern, mu_shift, lms_passes, 1'b0, lms_channels, lms_auto};
                 ADDR_STATUS: read_value = {27'd0, write_dropped_flag, lms_collision_flag, lms_aborted_flag,
                                            lms_done_flag, lms_busy};
                 8'h08, 8'h09, 8'h0A, 8'h0B: read_value = 32'(gain[access_addr[1]][access_addr[0]]);
@@ -333,6 +335,7 @@
             lms_channels <= 2'b11;
             lms_passes <= 4'd0;
             mu_shift <= 4'd8;
+            pattern <= 2'b00;
             gain <= '{'{16'h8000, 16'h8000}, '{16'h8000, 16'h8000}};
             set_request <= '{default: 7'd0};
             lms_set <= '{default: 7'd1};
@@ -342,6 +345,7 @@
                 lms_channels <= access_wdata[2:1];
                 lms_passes <= access_wdata[7:4];
                 mu_shift <= access_wdata[11:8];
+                pattern <= access_wdata[13:12];
             end
             if (gain_write) begin
                 gain[access_addr[1]][access_addr[0]] <= access_wdata[15:0];
@@ -357,6 +361,17 @@
         end
     end
 
+    // PATTERN WAKE
+    // A change of a pattern bit opens the channel's gate for one edge, so that
+    // the stream sees every change even while the channel is idle.
+    always_ff @(posedge clk_core or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+            pattern_write <= 2'b00;
+        end else begin
+            pattern_write <= {2{control_write}} & (access_wdata[13:12] ^ pattern);
+        end
+    end
+
     // TRAINING COMMANDS
     // Start and abort stay up until the estimator takes them, because its
     // gated clock may be stopped when the command is written.
diff -ruN a/rtl/stream_out.sv b/rtl/stream_out.sv
--- a/rtl/stream_out.sv	2026-12-20 19:27:20.414474813 +0000
+++ b/rtl/stream_out.sv	2026-12-20 21:53:20.630256806 +0000
@@ -7,6 +7,7 @@
     output logic [31:0] out_data,
     output logic        out_valid,
     input  logic        out_ready,
+    input  logic        pattern,
     output logic        overflow,
     output logic        busy
 );
@@ -66,9 +67,36 @@
         end
     end
 
+    // TEST PATTERN
+    // A sample's content is chosen as it enters the output register, so a
+    // sample held against ready low never changes. The count lags the output
+    // register by one load, which keeps out_ready off its flops.
+    logic        pattern_seen;
+    logic [15:0] pattern_count;
+    logic [15:0] pattern_value;
+
+    assign pattern_value = pattern_count + 16'(took & pattern_seen);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pattern_seen <= 1'b0;
+            pattern_count <= '0;
+        end else begin
+            pattern_seen <= pattern;
+            pattern_count <= pattern ? pattern_value : 16'd0;
+        end
+    end
+
+    // The next word is kept as a net of its own, so that synthesis leaves
+    // out_ready on the output register's last multiplexer, as it was before
+    // the pattern mode.
+    (* keep *) logic [31:0] next_word;
+
+    assign next_word = pattern ? {pattern_value, ~pattern_value} : fifo[next_pointer];
+
     always_ff @(posedge clk) begin
         if (load & offer) begin
-            out_data <= fifo[next_pointer];
+            out_data <= next_word;
         end
     end
 
@@ -84,6 +112,15 @@
         out_valid && !out_ready |=> $stable(out_data))
         else $error("out_data changed while waiting for out_ready");
 
+    pattern_step: assert property (@(posedge clk) disable iff (!rst_n)
+        took && pattern_seen && $past(took && pattern_seen) && $past(pattern)
+        |-> out_data[31:16] == $past(out_data[31:16]) + 16'd1)
+        else $error("pattern count did not advance by one");
+
+    pattern_complement: assert property (@(posedge clk) disable iff (!rst_n)
+        took && pattern_seen |-> out_data[15:0] == ~out_data[31:16])
+        else $error("pattern Q is not the complement of I");
+
     count_limit: assert property (@(posedge clk) disable iff (!rst_n)
         count <= 4'd8)
         else $error("FIFO count %0d above eight", count);
