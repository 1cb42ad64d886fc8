diff -ruN a/rtl/lms_engine.sv b/rtl/lms_engine.sv
--- a/rtl/lms_engine.sv
+++ b/rtl/lms_engine.sv
@@ -331,6 +331,17 @@
                 sum_pending <= 1'b0;
             end
 
+            // A bank access ends at its done in every state, an abort's cycle
+            // and the drain included, so a raised request is never served twice
+            // and every dropped write is flagged.
+            if (bank_done[channel]) begin
+                bank_req <= '0;
+                if (bank_dropped[channel]) begin
+                    collided <= 1'b1;
+                    collision <= 1'b1;
+                end
+            end
+
             if (abort && state != IDLE && state != DRAIN) begin
                 aborted <= 1'b1;
                 x_req <= 1'b0;
@@ -355,7 +366,6 @@
                     // working set from the source set, one word per access
                     LOAD: begin
                         if (bank_done[channel]) begin
-                            bank_req <= '0;
                             word <= word + 3'd1;
                             if (word == 3'(TAPS - 1)) begin
                                 pass <= '0;
@@ -443,13 +453,8 @@
                     // each word is rotated to the tail, rounded, then written
                     WRITE: begin
                         if (bank_done[channel]) begin
-                            bank_req <= '0;
                             write_armed <= 1'b0;
                             word <= word + 3'd1;
-                            if (bank_dropped[channel]) begin
-                                collided <= 1'b1;
-                                collision <= 1'b1;
-                            end
                             if (word == 3'(TAPS - 1)) begin
                                 if (!channel && channels_run[1]) begin
                                     channel <= 1'b1;
@@ -481,9 +486,6 @@
 
                     // an access already given to a port is seen through
                     default: begin
-                        if (bank_done[channel]) begin
-                            bank_req <= '0;
-                        end
                         if (!(bank_req != 2'b00 && !bank_done[channel]) && !x_wait && !d_wait && !sum_pending) begin
                             write_armed <= 1'b0;
                             state <= IDLE;
@@ -520,4 +522,10 @@
     one_bank_request : assert property (@(posedge clk) disable iff (!rst_n)
         bank_req != 2'b11);
 
+    request_ends_at_done : assert property (@(posedge clk) disable iff (!rst_n)
+        bank_done[channel] |=> bank_req == 2'b00);
+
+    dropped_write_flagged : assert property (@(posedge clk) disable iff (!rst_n)
+        bank_done[channel] && bank_dropped[channel] |=> collision);
+
 endmodule
diff -ruN a/rtl/madang_dfe.sv b/rtl/madang_dfe.sv
--- a/rtl/madang_dfe.sv
+++ b/rtl/madang_dfe.sv
@@ -323,6 +323,7 @@
         .reg_rdata(reg_rdata),
         .clk_core(clk_core),
         .rst_core_n(rst_core_sync_n),
+        .test_mode(test_mode),
         .gain(gain),
         .set_request(set_request),
         .set_marks(set_marks),
diff -ruN a/rtl/reg_frontend.sv b/rtl/reg_frontend.sv
--- a/rtl/reg_frontend.sv
+++ b/rtl/reg_frontend.sv
@@ -3,6 +3,7 @@
     input  logic        clk_reg,
     input  logic        rst_reg_n,
     input  logic        rst_core_n,
+    input  logic        test_mode,
     input  logic        reg_req,
     input  logic        reg_write,
     input  logic [7:0]  reg_addr,
@@ -29,6 +30,8 @@
     logic [1:0] settle_count;
     logic       core_out_of_reset;  // low from any core reset until two host edges after it ends
     logic       core_ready;
+    logic       core_seen;          // low from any core reset until core_ready is high again
+    logic       output_clear_n;
     logic       done_seen;
     logic       busy_seen;
     logic       cut;                // the core was reset under the running request
@@ -51,6 +54,22 @@
         .q(core_ready)
     );
 
+    // OUTPUT CLEAR
+    // The decisions above see a core reset two host edges late, and the core
+    // clears its read data at once. A pair cleared by the core reset itself,
+    // in step with core_ready on the way out, therefore clears reg_ack and
+    // reg_rdata from the fall until core_ready is high again, so no acknowledge
+    // and no read data from the core can leave during a core reset. Test mode
+    // takes the core reset pin instead, since the pair shifts scan data.
+    sync_2ff u_core_seen_hold (
+        .clk(clk_reg),
+        .rst_n(rst_core_n),
+        .d(core_out_of_reset),
+        .q(core_seen)
+    );
+
+    assign output_clear_n = rst_reg_n && (test_mode ? rst_core_n : core_seen);
+
     // HANDSHAKE FROM THE CORE
     sync_2ff u_done_sync (
         .clk(clk_reg),
@@ -85,8 +104,6 @@
             state <= IDLE;
             settle_count <= '0;
             request <= 1'b0;
-            reg_ack <= 1'b0;
-            reg_rdata <= '0;
             cut <= 1'b0;
         end else begin
             case (state)
@@ -117,27 +134,41 @@
                         cut <= 1'b1;
                     end else if (cut || done_seen) begin
                         request <= 1'b0;
-                        reg_ack <= 1'b1;
-                        reg_rdata <= cut ? '0 : core_rdata;
                         state <= ACKNOWLEDGE;
                     end
                 end
 
                 default: begin
                     if (!reg_req) begin
-                        reg_ack <= 1'b0;
                         state <= IDLE;
-                    end else begin
-                        reg_ack <= core_ready;
-                        if (!core_ready) begin
-                            reg_rdata <= '0;
-                        end
                     end
                 end
             endcase
         end
     end
 
+    // HANDSHAKE OUTPUTS
+    always_ff @(posedge clk_reg or negedge output_clear_n) begin
+        if (!output_clear_n) begin
+            reg_ack <= 1'b0;
+            reg_rdata <= '0;
+        end else if (state == WAIT_DONE) begin
+            if (core_ready && (cut || done_seen)) begin
+                reg_ack <= 1'b1;
+                reg_rdata <= cut ? '0 : core_rdata;
+            end
+        end else if (state == ACKNOWLEDGE) begin
+            if (!reg_req) begin
+                reg_ack <= 1'b0;
+            end else begin
+                reg_ack <= core_ready;
+                if (!core_ready) begin
+                    reg_rdata <= '0;
+                end
+            end
+        end
+    end
+
     // HANDSHAKE RULES
     ack_needs_request : assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
         $rose(reg_ack) |-> $past(reg_req));
@@ -145,6 +176,9 @@
     ack_low_in_core_reset : assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
         !core_ready |=> !reg_ack);
 
+    ack_low_until_core_seen : assert property (@(posedge clk_reg) disable iff (!rst_reg_n || test_mode)
+        !core_seen |-> !reg_ack && reg_rdata == '0);
+
     fields_held : assert property (@(posedge clk_reg) disable iff (!rst_reg_n)
         request |=> $stable({held_write, held_addr, held_wdata}));
 
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -12,6 +12,7 @@
     output logic [31:0]  reg_rdata,
     input  logic         clk_core,
     input  logic         rst_core_n,
+    input  logic         test_mode,
     output logic [15:0]  gain [2][2],
     output logic [6:0]   set_request [2],
     output logic [127:0] set_marks [2],
@@ -152,6 +153,7 @@
         .clk_reg(clk_reg),
         .rst_reg_n(rst_reg_n),
         .rst_core_n(rst_core_n),
+        .test_mode(test_mode),
         .reg_req(reg_req),
         .reg_write(reg_write),
         .reg_addr(reg_addr),
