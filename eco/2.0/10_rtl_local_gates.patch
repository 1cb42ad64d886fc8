diff -ruN a/rtl/dfe_channel.sv b/rtl/dfe_channel.sv
--- a/rtl/dfe_channel.sv	2026-12-21 10:20:39.707853918 +0000
+++ b/rtl/dfe_channel.sv	2026-12-21 10:20:39.710577777 +0000
@@ -9,6 +9,7 @@
     input  logic         clk_core,
     input  logic         clk_gated,
     input  logic         rst_core_n,
+    input  logic         scan_en,
     input  logic         rx_window,
     input  logic         cal_pulse,
     input  logic [15:0]  gain_core0,
@@ -95,6 +96,7 @@
     downconverter u_downconverter (
         .clk(clk_gated),
         .rst_n(rst_core_n),
+        .scan_en(scan_en),
         .sample_valid(sample_valid),
         .sample_first(sample_first),
         .sample_in_pulse(sample_in_pulse),
@@ -124,6 +126,7 @@
     ) u_equalizer (
         .clk(clk_gated),
         .rst_n(rst_core_n),
+        .scan_en(scan_en),
         .v_valid(v_valid),
         .v_first(v_first),
         .v_data(v_data),
@@ -157,6 +160,7 @@
     stream_out u_stream (
         .clk(clk_gated),
         .rst_n(rst_core_n),
+        .scan_en(scan_en),
         .y_valid(y_valid),
         .y_data(y_data),
         .out_data(out_data),
diff -ruN a/rtl/downconverter.sv b/rtl/downconverter.sv
--- a/rtl/downconverter.sv	2026-12-21 10:20:39.707592399 +0000
+++ b/rtl/downconverter.sv	2026-12-21 10:20:39.710213786 +0000
@@ -2,6 +2,7 @@
 module downconverter (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        sample_valid,
     input  logic        sample_first,
     input  logic        sample_in_pulse,
@@ -79,6 +80,7 @@
     ) u_hb1 (
         .clk(clk),
         .rst_n(rst_n),
+        .scan_en(scan_en),
         .in_valid(gain_valid),
         .in_first(gain_first),
         .in_odd(gain_count[0]),
@@ -102,6 +104,7 @@
     ) u_hb2 (
         .clk(clk),
         .rst_n(rst_n),
+        .scan_en(scan_en),
         .in_valid(u_valid),
         .in_first(u_first),
         .in_odd(u_tag[0]),
diff -ruN a/rtl/halfband_decimator.sv b/rtl/halfband_decimator.sv
--- a/rtl/halfband_decimator.sv	2026-12-21 10:20:39.707707034 +0000
+++ b/rtl/halfband_decimator.sv	2026-12-21 10:20:39.710434178 +0000
@@ -9,6 +9,7 @@
 ) (
     input  logic                 clk,
     input  logic                 rst_n,
+    input  logic                 scan_en,
     input  logic                 in_valid,
     input  logic                 in_first,   // comes with an even-phase sample
     input  logic                 in_odd,
@@ -59,23 +60,46 @@
 
     logic [WORD_WIDTH-1:0] odd_word;
     logic [WORD_WIDTH-1:0] even_word;
+    logic                  even_load;
+    logic                  odd_load;
+    logic                  even_clk;
+    logic                  odd_clk;
 
     assign odd_word = ALTERNATING ? WORD_WIDTH'(in_data[15:0]) : WORD_WIDTH'(in_data);
     assign even_word = ALTERNATING ? WORD_WIDTH'(in_data[31:16]) : WORD_WIDTH'(in_data);
 
-    always_ff @(posedge clk) begin
-        if (in_valid && !in_odd) begin
-            even_line[0] <= even_word;
-            for (int i = 1; i <= CENTRE_DELAY; i++) begin
-                even_line[i] <= in_first ? '0 : even_line[i-1];
-            end
+    // an odd sample shifts the odd line, a first sample clears it
+    assign even_load = in_valid & ~in_odd;
+    assign odd_load = in_valid & (in_odd | in_first);
+
+    clock_gate u_load_gate_even_line (
+        .clk(clk),
+        .enable(even_load),
+        .test_enable(scan_en),
+        .gated_clk(even_clk)
+    );
+
+    clock_gate u_load_gate_odd_line (
+        .clk(clk),
+        .enable(odd_load),
+        .test_enable(scan_en),
+        .gated_clk(odd_clk)
+    );
+
+    always_ff @(posedge even_clk) begin
+        even_line[0] <= even_word;
+        for (int i = 1; i <= CENTRE_DELAY; i++) begin
+            even_line[i] <= in_first ? '0 : even_line[i-1];
         end
-        if (in_valid && in_odd) begin
+    end
+
+    always_ff @(posedge odd_clk) begin
+        if (in_odd) begin
             odd_line[0] <= odd_word;
             for (int i = 1; i < ODD_DEPTH; i++) begin
                 odd_line[i] <= odd_line[i-1];
             end
-        end else if (in_valid && in_first) begin
+        end else begin
             for (int i = 0; i < ODD_DEPTH; i++) begin
                 odd_line[i] <= '0;
             end
@@ -138,19 +162,25 @@
     logic signed [16:0] pair_sum [PAIRS];
     logic signed [15:0] centre_operand;
     logic               stage_valid;
+    logic               operand_clk;
 
     function automatic logic signed [15:0] part(input logic [WORD_WIDTH-1:0] word, input logic pass);
         return pass ? word[15:0] : word[WORD_WIDTH-1 -: 16];
     endfunction
 
-    always_ff @(posedge clk) begin
-        if (compute_valid) begin
-            for (int j = 0; j < PAIRS; j++) begin
-                pair_sum[j] <= 17'(part(odd_line[j], compute_pass))
-                             + 17'(part(odd_line[ODD_DEPTH-1-j], compute_pass));
-            end
-            centre_operand <= part(even_line[CENTRE_DELAY], compute_pass);
+    clock_gate u_load_gate_pre_adders (
+        .clk(clk),
+        .enable(compute_valid),
+        .test_enable(scan_en),
+        .gated_clk(operand_clk)
+    );
+
+    always_ff @(posedge operand_clk) begin
+        for (int j = 0; j < PAIRS; j++) begin
+            pair_sum[j] <= 17'(part(odd_line[j], compute_pass))
+                         + 17'(part(odd_line[ODD_DEPTH-1-j], compute_pass));
         end
+        centre_operand <= part(even_line[CENTRE_DELAY], compute_pass);
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -184,22 +214,50 @@
     if (ALTERNATING) begin : g_centre_only
         // the real part sees the centre tap alone
         logic signed [15:0] centre_result;
+        logic               out_clk;
 
         assign centre_result = 16'((CENTRE * centre_operand + ROUND) >>> 15);
 
-        always_ff @(posedge clk) begin
-            if (stage_valid) begin
-                out_data <= {centre_result, tree_result};
-            end
+        clock_gate u_load_gate_out_data (
+            .clk(clk),
+            .enable(stage_valid),
+            .test_enable(scan_en),
+            .gated_clk(out_clk)
+        );
+
+        always_ff @(posedge out_clk) begin
+            out_data <= {centre_result, tree_result};
         end
     end else begin : g_by_part
-        always_ff @(posedge clk) begin
-            if (stage_valid && stage_pass) begin
-                out_data[15:0] <= tree_result;
-            end
-            if (stage_valid && !stage_pass) begin
-                out_data[31:16] <= tree_result;
-            end
+        // each part loads at the end of its own pass
+        logic real_load;
+        logic imaginary_load;
+        logic real_clk;
+        logic imaginary_clk;
+
+        assign real_load = stage_valid & ~stage_pass;
+        assign imaginary_load = stage_valid & stage_pass;
+
+        clock_gate u_load_gate_out_real (
+            .clk(clk),
+            .enable(real_load),
+            .test_enable(scan_en),
+            .gated_clk(real_clk)
+        );
+
+        clock_gate u_load_gate_out_imaginary (
+            .clk(clk),
+            .enable(imaginary_load),
+            .test_enable(scan_en),
+            .gated_clk(imaginary_clk)
+        );
+
+        always_ff @(posedge real_clk) begin
+            out_data[31:16] <= tree_result;
+        end
+
+        always_ff @(posedge imaginary_clk) begin
+            out_data[15:0] <= tree_result;
         end
     end
 
diff -ruN a/rtl/madang_dfe.sv b/rtl/madang_dfe.sv
--- a/rtl/madang_dfe.sv	2026-12-21 10:20:39.707372297 +0000
+++ b/rtl/madang_dfe.sv	2026-12-21 10:20:39.709942207 +0000
@@ -166,6 +166,7 @@
         .clk_core(clk_core),
         .clk_gated(clk_ch0),
         .rst_core_n(rst_core_sync_n),
+        .scan_en(scan_en),
         .rx_window(rx_window),
         .cal_pulse(cal_pulse),
         .gain_core0(gain[0][0]),
@@ -218,6 +219,7 @@
         .clk_core(clk_core),
         .clk_gated(clk_ch1),
         .rst_core_n(rst_core_sync_n),
+        .scan_en(scan_en),
         .rx_window(rx_window),
         .cal_pulse(cal_pulse),
         .gain_core0(gain[1][0]),
diff -ruN a/rtl/stream_out.sv b/rtl/stream_out.sv
--- a/rtl/stream_out.sv	2026-12-21 10:20:39.707669283 +0000
+++ b/rtl/stream_out.sv	2026-12-21 10:20:39.710346604 +0000
@@ -2,6 +2,7 @@
 module stream_out (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        y_valid,
     input  logic [31:0] y_data,
     output logic [31:0] out_data,
@@ -42,15 +43,23 @@
     end
 
     // a retiring word's place can take the new one
-    always_ff @(posedge clk) begin
-        if (push) begin
-            fifo[read_pointer + count[2:0]] <= y_data;
-        end
+    logic fifo_clk;
+
+    clock_gate u_load_gate_fifo (
+        .clk(clk),
+        .enable(push),
+        .test_enable(scan_en),
+        .gated_clk(fifo_clk)
+    );
+
+    always_ff @(posedge fifo_clk) begin
+        fifo[read_pointer + count[2:0]] <= y_data;
     end
 
     // OUTPUT REGISTER
     logic load;
     logic offer;
+    logic out_clk;
 
     assign load = out_ready | ~out_valid;
     assign offer = (waiting != 4'd0);
@@ -94,8 +103,17 @@
 
     assign next_word = pattern ? {pattern_value, ~pattern_value} : fifo[next_pointer];
 
-    always_ff @(posedge clk) begin
-        if (load & offer) begin
+    // The gate opens on offer alone and the register keeps its load term,
+    // because out_ready must reach no gate latch within its input budget.
+    clock_gate u_load_gate_out_data (
+        .clk(clk),
+        .enable(offer),
+        .test_enable(scan_en),
+        .gated_clk(out_clk)
+    );
+
+    always_ff @(posedge out_clk) begin
+        if (load) begin
             out_data <= next_word;
         end
     end
diff -ruN a/rtl/wl_equalizer.sv b/rtl/wl_equalizer.sv
--- a/rtl/wl_equalizer.sv	2026-12-21 10:20:39.707626343 +0000
+++ b/rtl/wl_equalizer.sv	2026-12-21 10:20:39.710295439 +0000
@@ -4,6 +4,7 @@
 ) (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_en,
     input  logic         v_valid,
     input  logic         v_first,
     input  logic [31:0]  v_data,
@@ -113,22 +114,35 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (v_valid) begin
-            in_data <= v_data;
-            in_first <= v_first;
-        end
+    logic input_clk;
+
+    clock_gate u_load_gate_in_data (
+        .clk(clk),
+        .enable(v_valid),
+        .test_enable(scan_en),
+        .gated_clk(input_clk)
+    );
+
+    always_ff @(posedge input_clk) begin
+        in_data <= v_data;
+        in_first <= v_first;
     end
 
     // DELAY LINE
     logic [31:0] history [HISTORY];
+    logic        history_clk;
 
-    always_ff @(posedge clk) begin
-        if (shift) begin
-            history[0] <= in_data;
-            for (int k = 1; k < HISTORY; k++) begin
-                history[k] <= in_first ? 32'd0 : history[k-1];
-            end
+    clock_gate u_load_gate_history (
+        .clk(clk),
+        .enable(shift),
+        .test_enable(scan_en),
+        .gated_clk(history_clk)
+    );
+
+    always_ff @(posedge history_clk) begin
+        history[0] <= in_data;
+        for (int k = 1; k < HISTORY; k++) begin
+            history[k] <= in_first ? 32'd0 : history[k-1];
         end
     end
 
@@ -309,10 +323,17 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (acc_valid[0]) begin
-            y_data <= {saturate(total_re), saturate(total_im)};
-        end
+    logic y_clk;
+
+    clock_gate u_load_gate_y_data (
+        .clk(clk),
+        .enable(acc_valid[0]),
+        .test_enable(scan_en),
+        .gated_clk(y_clk)
+    );
+
+    always_ff @(posedge y_clk) begin
+        y_data <= {saturate(total_re), saturate(total_im)};
     end
 
     // PORT 0 ARBITER
@@ -376,10 +397,17 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (port_wait) begin
-            read_data <= port_we ? 32'd0 : bank_dout0[port_addr[8]];
-        end
+    logic read_clk;
+
+    clock_gate u_load_gate_read_data (
+        .clk(clk),
+        .enable(port_wait),
+        .test_enable(scan_en),
+        .gated_clk(read_clk)
+    );
+
+    always_ff @(posedge read_clk) begin
+        read_data <= port_we ? 32'd0 : bank_dout0[port_addr[8]];
     end
 
     assign bank_csb0[0] = ~port_select[0];
