diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,7 +35,7 @@
 In every run the bench also checks:
 
 * the output protocol (``outN_valid`` never falls without a transfer, data
-  stable while stalled, valid low at every edge after ``rst_core_n`` falls);
+  stable while stalled, valid low at every edge of the core reset);
 * the ancillary bus against random traffic (``anc_out`` equals ``anc_in`` two
   edges earlier, valid low at every edge of the core reset and the two edges
   after it);
@@ -44,6 +44,11 @@
   of a core reset on);
 * that no control output is unknown once reset has acted.
 
+An edge of the core reset is judged once ``rst_core_n`` has been low for
+longer than ``+reset_delay_ns``, the time that the reset takes from the pin to
+the valid outputs. Before that the outputs may still show the last values
+clocked before the fall.
+
 The reset pins are driven by module processes, not by the sequences
 themselves. In the Verilator build of the mutant check, a reset pin written
 straight from a class method reached a flop whose asynchronous reset sits
@@ -57,6 +62,22 @@
 vectors from another folder. Converter clocks are 12.5 ns and ``clk_reg`` 40
 ns, with phases drawn from the seed.
 
+Two more settings serve netlists with delays. Both are 0 by default, which is
+exact for the RTL and for netlists without delays.
+
+* ``+core_latency_ns`` is the mean ``clk_core`` arrival at the registers.
+  The port budgets count from it, so core-domain inputs change 1 ns after it.
+  An input changed before the clock reaches its register is taken a cycle
+  early.
+* ``+reset_delay_ns`` is the core reset's time from ``rst_core_n`` to the
+  valid outputs (above).
+
+With the kit's unit-delay models every flop takes 1 ns from clock or reset to
+output and the clock tree none. The core reset crosses two flops, the
+synchroniser and the output register, so such runs take ``+reset_delay_ns=2``.
+``make sdf-sim`` runs the bench on the routed netlist with the delays of each
+corner, and takes both settings from the timer (see ``tools/README.rst``).
+
 .. list-table::
    :header-rows: 1
    :widths: 18 82
@@ -351,13 +372,14 @@
        (case ``proof_sign_late_taps6``), and a bench built with six taps fails
        ``calibration``, ``collisions`` and ``writeback``.
 
-Known weakness
---------------
+Netlists with delays
+--------------------
 
-Run on the synthesized netlist in the simulator with the kit's unit-delay
-cell models, ``reset_core`` fails ("anc_out_valid is 1 within two cycles of the
-core reset"), with the bench as it stood before the probe bench as well as
-after it. Sign-off's ``gatesim``, which runs the synthesized and the routed
-netlists without delays, passes every run (r13). The cause, most likely the
-unit delays on the reset path against the bench's sampling edge, has not been
-examined.
+``reset_core`` used to fail on the synthesized netlist with the unit-delay
+models ("anc_out_valid is 1 within two cycles of the core reset"). The bench
+judged the first edge after ``rst_core_n`` fell, even when that edge came
+sooner than the reset could reach ``anc_out_valid``. The reset takes 2 ns with
+the unit-delay models and up to 10.0 ns at ss_100C_1v60 from the extracted
+layout, where the bench also drove core inputs before the clock reached the
+registers. ``+reset_delay_ns`` and ``+core_latency_ns`` correct both, and the
+runs are in ``runs/r15_reset_finding.rst``.
diff -ruN a/tb/madang_dfe_tb.sv b/tb/madang_dfe_tb.sv
--- a/tb/madang_dfe_tb.sv
+++ b/tb/madang_dfe_tb.sv
@@ -123,6 +123,9 @@
   real core_period = 11.111;
   real adc_period = 12.5;
   real reg_period = 40.0;
+  real core_latency = 0.0;               // clk_core from its pin to the registers, ns
+  real reset_delay = 0.0;                // rst_core_n falling to the valid outputs, ns
+  real input_delay = 1.0;                // core-domain inputs change this long after a clk_core edge, ns
   real watchdog_us = 0;
   int taps = 8;
   int sets_per_channel = 64;
@@ -282,10 +285,11 @@
     bit reset_acted;
     bit valid_expected;
 
-    // The core reset asserts at once, so the valid outputs must already be low at the first edge after the
-    // pin falls. An edge in the same instant as the fall is not judged.
+    // The core reset asserts at once, so the valid outputs must already be low at the first edge that comes
+    // more than reset_delay after the pin falls. An edge before that is not judged, because the reset cannot
+    // have reached the outputs yet (in the same instant as the fall when the design has no delays).
     in_reset = rst_core_n !== 1'b1;
-    reset_acted = in_reset && now_ps() > core_fall_ps;
+    reset_acted = in_reset && now_ps() > core_fall_ps + longint'(reset_delay * 1000.0);
     if (in_reset)
       core_high_edges = 0;
     else
@@ -352,12 +356,13 @@
     core_cycle <= core_cycle + 1;
   end
 
-  // core-domain inputs change one nanosecond after the edge
+  // Core-domain inputs change one nanosecond after the edge reaches the registers. With real delays that is
+  // core_latency after the pin, and an input changed earlier is taken at the edge before.
   bit anc_traffic = 1;
   int ready_random [2] = '{0, 0};
 
   always @(posedge clk_core) begin
-    #1;
+    #(input_delay);
     if (anc_traffic) begin
       anc_in_data = {random32(), random32(), random32(), random32()};
       anc_in_valid = random32() % 3 != 0;
@@ -604,7 +609,7 @@
 
     task core_wait(int cycles);
       repeat (cycles) @(posedge clk_core);
-      #1;
+      #(input_delay);
     endtask
 
     // A test that raises MEM_ADDR or MEM_DATA itself may cut it with a reset, so the copy of MEM_ADDR is dropped.
@@ -1183,6 +1188,11 @@
     if ($value$plusargs("period_ns=%f", period))
       core_period = period;
     void'($value$plusargs("cases=%s", cases));
+    if ($value$plusargs("core_latency_ns=%f", period))
+      core_latency = period;
+    if ($value$plusargs("reset_delay_ns=%f", period))
+      reset_delay = period;
+    input_delay = core_latency + 1.0;
     random_state = hash32(seed ^ 32'h5EED_0000) | 1;
     adc_offset[0] = real'(random_range(100, 12400)) / 1000.0;
     adc_offset[1] = real'(random_range(100, 12400)) / 1000.0;
@@ -1196,6 +1206,8 @@
     foreach (known[memory, word])
       known[memory][word] = 0;
     $display("test %s, seed %0d, clk_core period %.3f ns", test_name, seed, core_period);
+    if (core_latency != 0.0 || reset_delay != 0.0)
+      $display("clk_core latency %.3f ns, core reset to the outputs %.3f ns", core_latency, reset_delay);
     clocks_on = 1;
 
     case (test_name)
diff -ruN a/tb/madang_dfe_tests.svh b/tb/madang_dfe_tests.svh
--- a/tb/madang_dfe_tests.svh
+++ b/tb/madang_dfe_tests.svh
@@ -705,10 +705,10 @@
         close_ps = burst_ps + longint'(real'(burst_length[0] + 120) * adc_period * 1000.0);
         #((rise_ps - now_ps()) / 1000.0);
         @(posedge clk_core);
-        #1 radar_rx_window = 1'b1;
+        #(input_delay) radar_rx_window = 1'b1;
         #((close_ps - now_ps()) / 1000.0);
         @(posedge clk_core);
-        #1 radar_rx_window = 1'b0;
+        #(input_delay) radar_rx_window = 1'b0;
         finish_runs();
 
         for (int channel = 0; channel < 2; channel++) begin
@@ -1138,7 +1138,7 @@
                 wait (rst_core_n === 1'b0);
                 wait (rst_core_n === 1'b1);
                 @(posedge clk_core);
-                #1 radar_rx_window = 1'b1;
+                #(input_delay) radar_rx_window = 1'b1;
               end
             end
           join
