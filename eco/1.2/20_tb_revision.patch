diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -91,7 +91,7 @@
       "+test=reset_adc0",
       "+test=reset_adc1",
       "+test=reset_reg",
-      "+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap"
+      "+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap,revision"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -81,8 +81,9 @@
 
 ``+test`` also takes several names joined by commas, which then run in turn
 after one bring-up. Sign-off allows twelve runs of a bench, so the six
-pattern tests of release 1.1 share one run of ``design.json``,
-``+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap``.
+pattern tests of release 1.1 and the ``revision`` test of release 1.2 share
+one run of ``design.json``,
+``+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap,revision``.
 Each of them also runs alone.
 
 Two more settings serve netlists with delays. Both are 0 by default, which is
@@ -136,8 +137,8 @@
        training, each followed by a full training on the new capture.
        Switches only to marked sets, at a run start.
    * - ``memories``
-     - Reset values and read-back of every register field, unlisted
-       addresses, and the mark of every set given by ``MARK_SET`` and by the
+     - Reset values and read-back of every register field, ``REVISION``,
+       unlisted addresses, and the mark of every set given by ``MARK_SET`` and by the
        LMS and cleared by a converter reset. Then a write and read-back of
        every word of all seven SRAMs with both strobes low (R2), after which
        a single ``MARK_SET`` marks exactly one set. Writes to set 0 are dropped with
@@ -202,7 +203,26 @@
        written value, and the streams follow it with at most one change.
    * - ``pattern_wrap``
      - Both bits set and a window of 300,000 cycles, about 66,600 pattern samples a channel, so that the
-       count wraps from 65535 to 0 and its bit 15 is reached. The watchdog of this run is 3.5 ms longer.
+       count wraps from 65535 to 0 and its bit 15 is reached. The watchdog of a run that lists it is
+       3.5 ms longer.
+   * - ``revision``
+     - ``REVISION`` reads 0x00000012 whole: idle, 18 times in traffic between ``CONTROL`` writes, SRAM
+       reads and other registers with random ready at 35% low, and in the first ``clk_reg`` cycle after
+       each of the four resets, each in traffic, with one more read raised during a register reset. Six
+       writes to 0x05 (``FFFFFFFF``, 0, ``FFFFFFED``, 0x12, 0x13 and a random word) with the streams
+       idle, each followed by reads of 0x05, ``STATUS`` (0), 0x06, 0x07 and ``CONTROL``, and 25 other
+       registers read before and after all six. Eight core resets that meet a read of 0x05, each followed
+       by a read that must return the code. What the cut read returns is given below.
+
+A core reset that meets a read of ``REVISION`` ends it with data 0 once the
+front end has taken the read, which it has by the third rising ``clk_reg``
+edge after ``reg_req`` rose. The ``revision`` test lets five resets fall
+between that edge and ``reg_ack`` and expects 0. Two resets fall within
+15 ns of ``reg_req``, before the front end takes the read. The front end
+then holds the read until the reset ends and performs it, so the RTL returns
+the code where the Revision code table of ``doc/interface.rst`` gives 0, and
+the test accepts either. The last reset falls while ``reg_ack`` is high, and
+the read must return the code.
 
 Probe bench
 -----------
diff -ruN a/tb/madang_dfe_tb.sv b/tb/madang_dfe_tb.sv
--- a/tb/madang_dfe_tb.sv
+++ b/tb/madang_dfe_tb.sv
@@ -13,6 +13,7 @@
   localparam bit [7:0] REG_CONTROL = 8'h02;
   localparam bit [7:0] REG_COMMAND = 8'h03;
   localparam bit [7:0] REG_STATUS = 8'h04;
+  localparam bit [7:0] REG_REVISION = 8'h05;
   localparam bit [7:0] REG_GAIN = 8'h08;
   localparam bit [7:0] REG_SET_REQUEST = 8'h10;
   localparam bit [7:0] REG_SET_ACTIVE = 8'h11;
@@ -31,6 +32,7 @@
 
   localparam bit [31:0] ID_VALUE = 32'h4D44_4645;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0806;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0012;   // release 1.2
 
   localparam int LMS_BUSY = 0;
   localparam int LMS_DONE = 1;
@@ -1210,6 +1212,7 @@
           "pattern_reset_adc": test_pattern_reset_adc();
           "pattern_reset_reg": test_pattern_reset_reg();
           "pattern_wrap": test_pattern_wrap();
+          "revision": test_revision();
           default: fail($sformatf("no test named %s", names[k]));
         endcase
       end
@@ -1245,6 +1248,7 @@
   initial begin
     int unsigned value;
     real period;
+    bit wrap_listed;
 
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", value))
@@ -1280,7 +1284,10 @@
       default: watchdog_us = 1500;
     endcase
     // the wrap run alone takes 3.3 ms
-    if (test_name.len() >= 12 && test_name.substr(test_name.len() - 12, test_name.len() - 1) == "pattern_wrap")
+    for (int k = 0; k + 12 <= test_name.len(); k++)
+      if (test_name.substr(k, k + 11) == "pattern_wrap")
+        wrap_listed = 1;
+    if (wrap_listed)
       watchdog_us += 3500;
 
     sequences = new();
diff -ruN a/tb/madang_dfe_tests.svh b/tb/madang_dfe_tests.svh
--- a/tb/madang_dfe_tests.svh
+++ b/tb/madang_dfe_tests.svh
@@ -511,7 +511,7 @@
       longint close_cycle;
       longint latency;
       int offset;
-      bit [7:0] unlisted [6] = '{8'h05, 8'h07, 8'h0F, 8'h33, 8'h80, 8'hFF};
+      bit [7:0] unlisted [6] = '{8'h06, 8'h07, 8'h0F, 8'h33, 8'h80, 8'hFF};
       longint start_cycle;
       longint cycles;
       bit [31:0] status;
@@ -532,6 +532,7 @@
         expect_register(channel_register(channel, REG_CAPTURE_COUNT), 0, 32'h3FF, "CAPTURE_COUNT reset value");
       end
       expect_register(REG_MEM_ADDR, 0, 32'hFFF, "MEM_ADDR reset value");
+      expect_revision("REVISION");
       foreach (unlisted[k])
         expect_register(unlisted[k], 0, 32'hFFFF_FFFF, "unlisted address");
       write_register(8'h07, 32'hFFFF_FFFF);
@@ -1758,3 +1759,192 @@
       for (int channel = 0; channel < 2; channel++)
         expect_runs(channel, runs_before[channel], 1, 100, "register resets across pattern writes");
     endtask
+
+    // REVISION
+    task expect_revision(string what);
+      expect_register(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, what);
+    endtask
+
+    // registers that a write to REVISION must leave as they were
+    function void other_registers(ref bit [7:0] addresses [$]);
+      addresses = '{REG_CONTROL, REG_STATUS, REG_MEM_ADDR, REG_GAIN, REG_GAIN + 8'd1, REG_GAIN + 8'd2, REG_GAIN + 8'd3};
+      for (int channel = 0; channel < 2; channel++) begin
+        addresses.push_back(channel_register(channel, REG_SET_REQUEST));
+        addresses.push_back(channel_register(channel, REG_SET_ACTIVE));
+        addresses.push_back(channel_register(channel, REG_LMS_SET));
+        addresses.push_back(channel_register(channel, REG_CH_STATUS));
+        addresses.push_back(channel_register(channel, REG_DROP_COUNT));
+        for (int k = 0; k < 4; k++)
+          addresses.push_back(channel_register(channel, REG_MARKS + 8'(k)));
+      end
+    endfunction
+
+    task test_revision();
+      int runs_before [2];
+      bit [7:0] others [$];
+      bit [31:0] earlier [$];
+      bit [31:0] writes [$];
+      bit [31:0] control;
+      bit [31:0] data [$];
+      bit [31:0] value;
+      bit [31:0] rdata;
+      bit acknowledged;
+      bit answered;
+      int outcomes [2];
+
+      pattern_start();
+      expect_revision("REVISION");
+
+      // reads in traffic, between pattern writes, SRAM reads and other registers
+      for (int channel = 0; channel < 2; channel++)
+        runs_before[channel] = checkers[channel].run_count();
+      radar_rx_window = 1'b1;
+      core_wait(120);
+      ready_random = '{35, 35};
+      for (int k = 0; k < 6; k++) begin
+        expect_revision("REVISION in traffic");
+        write_pattern(k % 3 == 0 ? 2'b01 : k % 3 == 1 ? 2'b10 : 2'b00);
+        expect_revision("REVISION after a CONTROL write in traffic");
+        mem_read_words(MEMORY_REPLICA, random_range(0, 511), 1, data);
+        expect_revision("REVISION after an SRAM read in traffic");
+        read_register(REG_CYCLE, value);
+        read_register(REG_GAIN + 8'(k % 4), value);
+      end
+      ready_random = '{0, 0};
+      out_ready[0] = 1'b1;
+      out_ready[1] = 1'b1;
+      core_wait(60);
+      radar_rx_window = 1'b0;
+      finish_runs();
+      for (int channel = 0; channel < 2; channel++)
+        expect_runs(channel, runs_before[channel], 1, 100, "REVISION reads in traffic");
+      expect_switches("REVISION reads in traffic");
+
+      // Writes are made with the streams idle, so that a write that reached CONTROL shows first at its read-back.
+      clear_status();
+      write_pattern(2'b00, 5);
+      control = pattern_control(2'b00, 5);
+      other_registers(others);
+      foreach (others[k]) begin
+        read_register(others[k], value);
+        earlier.push_back(value);
+      end
+      writes = '{32'hFFFF_FFFF, 32'h0000_0000, ~REVISION_VALUE, REVISION_VALUE, REVISION_VALUE + 32'd1, random32()};
+      foreach (writes[k]) begin
+        write_register(REG_REVISION, writes[k]);
+        expect_revision($sformatf("REVISION after a write of %08h", writes[k]));
+        expect_register(REG_STATUS, 0, 32'hFFFF_FFFF, $sformatf("STATUS after a write of %08h to REVISION", writes[k]));
+        expect_register(8'h06, 0, 32'hFFFF_FFFF, $sformatf("address 06 after a write of %08h to REVISION", writes[k]));
+        expect_register(8'h07, 0, 32'hFFFF_FFFF, $sformatf("address 07 after a write of %08h to REVISION", writes[k]));
+        expect_register(REG_CONTROL, control, 32'hFFFF_FFFF,
+                        $sformatf("CONTROL after a write of %08h to REVISION", writes[k]));
+      end
+      foreach (others[k])
+        expect_register(others[k], earlier[k], 32'hFFFF_FFFF, "register after the writes to REVISION");
+      write_pattern(2'b00);
+
+      // register resets in traffic, the read raised during the reset and in the first cycle after it
+      for (int channel = 0; channel < 2; channel++) begin
+        runs_before[channel] = checkers[channel].run_count();
+        use_set(channel, active_set[channel]);
+      end
+      radar_rx_window = 1'b1;
+      for (int trial = 0; trial < 2; trial++) begin
+        core_wait(random_range(60, 120));
+        drive_reset(PIN_REG, 1'b0);
+        #(real'(random_range(60, 300)));
+        if (trial == 0)
+          reg_start(0, REG_REVISION, 0);
+        @(posedge clk_reg);
+        #(real'(random_range(0, 39)));
+        drive_reset(PIN_REG, 1'b1);
+        if (trial == 1)
+          reg_start(0, REG_REVISION, 0);
+        reg_finish(rdata, acknowledged);
+        if (!acknowledged || rdata !== REVISION_VALUE)
+          fail($sformatf("REVISION read raised %s the register reset ended with ack %b and data %08h",
+                         trial == 0 ? "during" : "after", acknowledged, rdata));
+      end
+      core_wait(100);
+      radar_rx_window = 1'b0;
+      finish_runs();
+      for (int channel = 0; channel < 2; channel++)
+        expect_runs(channel, runs_before[channel], 1, 20, "register resets beside REVISION reads");
+
+      // converter resets in traffic
+      for (int channel = 0; channel < 2; channel++) begin
+        for (int k = 0; k < 2; k++) begin
+          runs_before[k] = checkers[k].run_count();
+          use_set(k, active_set[k]);
+        end
+        radar_rx_window = 1'b1;
+        core_wait(random_range(200, 300));
+        checkers[channel].restarts_allowed = 1;
+        adc_reset_pulse(channel, real'(random_range(100, 300)));
+        checkers[channel].restart(adc_release_ps[channel]);
+        expect_revision($sformatf("REVISION in the first clk_reg cycle after the reset of converter %0d", channel));
+        core_wait(random_range(300, 400));
+        radar_rx_window = 1'b0;
+        finish_runs();
+        expect_runs(channel, runs_before[channel], 2, 20, "converter reset beside a REVISION read");
+        expect_runs(1 - channel, runs_before[1 - channel], 1, 100, "other channel beside a REVISION read");
+        write_register(channel_register(channel, REG_CH_STATUS), 32'h2);
+        write_register(channel_register(channel, REG_MARK_SET), 32'(active_set[channel]));
+      end
+
+      // core reset in traffic
+      for (int channel = 0; channel < 2; channel++) begin
+        runs_before[channel] = checkers[channel].run_count();
+        use_set(channel, active_set[channel]);
+      end
+      radar_rx_window = 1'b1;
+      core_wait(random_range(100, 150));
+      core_reset_pulse(real'(random_range(80, 200)));
+      pattern_bits = 2'b00;
+      expect_revision("REVISION in the first clk_reg cycle after the core reset");
+      core_wait(150);
+      radar_rx_window = 1'b0;
+      finish_runs();
+      for (int channel = 0; channel < 2; channel++)
+        expect_runs(channel, runs_before[channel], 2, 10, "core reset beside a REVISION read");
+
+      // Core resets that meet a read of REVISION, idle. From the third rising clk_reg edge after reg_req the front
+      // end has taken the read, which then ends with data 0. A reset in the first half cycle finds the read not
+      // yet taken, and the read may then be performed after the reset. The last reset falls while reg_ack is high.
+      outcomes = '{0, 0};
+      for (int trial = 0; trial < 8; trial++) begin
+        fork
+          begin
+            reg_start(0, REG_REVISION, 0);
+            reg_finish(rdata, acknowledged);
+          end
+          begin
+            wait (reg_req === 1'b1);
+            if (trial < 2) begin
+              #(real'(random_range(1000, 15000)) / 1000.0);
+            end else if (trial < 7) begin
+              repeat (3) @(posedge clk_reg);
+              #(real'(1 + 24 * (trial - 2)) + real'(random_range(0, 15000)) / 1000.0);
+            end else begin
+              wait (reg_ack === 1'b1);
+              #(real'(random_range(1000, 15000)) / 1000.0);
+            end
+            answered = reg_ack === 1'b1;
+            core_reset_pulse(real'(random_range(80, 200)));
+          end
+        join
+        if (!acknowledged)
+          fail($sformatf("no reg_ack for the REVISION read met by core reset %0d", trial));
+        else if (answered && rdata !== REVISION_VALUE)
+          fail($sformatf("REVISION read acknowledged before core reset %0d returned %08h", trial, rdata));
+        else if (!answered && trial >= 2 && rdata !== 0)
+          fail($sformatf("REVISION read cut by core reset %0d returned %08h, expected 0", trial, rdata));
+        else if (trial < 2 && rdata !== 0 && rdata !== REVISION_VALUE)
+          fail($sformatf("REVISION read met early by core reset %0d returned %08h", trial, rdata));
+        if (trial < 7 && answered)
+          fail($sformatf("core reset %0d fell after reg_ack of the REVISION read", trial));
+        outcomes[rdata === REVISION_VALUE]++;
+        expect_revision($sformatf("REVISION after core reset %0d met a read of it", trial));
+      end
+      $display("core resets across a REVISION read: %0d returned 0, %0d the code", outcomes[0], outcomes[1]);
+    endtask
