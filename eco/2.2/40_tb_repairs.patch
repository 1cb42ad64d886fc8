diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -92,7 +92,7 @@
       "+test=reset_adc0",
       "+test=reset_adc1",
       "+test=reset_reg",
-      "+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap,revision"
+      "+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap,revision,reset_ack,abort_access,abort_collision"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,14 +57,17 @@
   edges earlier, valid low at every edge of the core reset and the two edges
   after it);
 * the register handshake (no acknowledgement without a request, ``reg_ack``
-  low from the second ``clk_reg`` edge of ``rst_reg_n`` and from the fourth
-  of a core reset on);
+  low from the second ``clk_reg`` edge of ``rst_reg_n``, and ``reg_ack`` and
+  ``reg_rdata`` low from the fall of ``rst_core_n`` until it rises, with no
+  rise of ``reg_ack`` in between);
 * that no control output is unknown once reset has acted.
 
 An edge of the core reset is judged once ``rst_core_n`` has been low for
 longer than ``+reset_delay_ns``, the time that the reset takes from the pin to
 the valid outputs. Before that the outputs may still show the last values
-clocked before the fall.
+clocked before the fall. The core reset clears ``reg_ack`` and ``reg_rdata``
+without a clock edge, so these are judged 1 ps after that time as well as at
+every ``clk_reg`` edge.
 
 The reset pins are driven by module processes, not by the sequences
 themselves. In the Verilator build of the mutant check, a reset pin written
@@ -81,9 +84,9 @@
 
 ``+test`` also takes several names joined by commas, which then run in turn
 after one bring-up. Sign-off allows twelve runs of a bench, so the six
-pattern tests of release 1.1 and the ``revision`` test of release 1.2 share
-one run of ``design.json``,
-``+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap,revision``.
+pattern tests of release 1.1, the ``revision`` test of release 1.2 and the
+three tests of release 2.2 share one run of ``design.json``,
+``+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap,revision,reset_ack,abort_access,abort_collision``.
 Each of them also runs alone.
 
 Two more settings serve netlists with delays. Both are 0 by default, which is
@@ -94,7 +97,8 @@
   An input changed before the clock reaches its register is taken a cycle
   early.
 * ``+reset_delay_ns`` is the core reset's time from ``rst_core_n`` to the
-  valid outputs (above).
+  valid outputs (above). ``reg_ack`` and ``reg_rdata`` are given the same
+  time.
 
 With the kit's unit-delay models every flop takes 1 ns from clock or reset to
 output and the clock tree none. The core reset crosses two flops, the
@@ -213,6 +217,31 @@
        idle, each followed by reads of 0x05, ``STATUS`` (0), 0x06, 0x07 and ``CONTROL``, and 25 other
        registers read before and after all six. Eight core resets that meet a read of 0x05, each followed
        by a read that must return the code. What the cut read returns is given below.
+   * - ``reset_ack``
+     - An ``ID`` read with ``rst_core_n`` falling 3 to 9 ``clk_reg`` cycles after ``reg_req`` rose, in
+       quarter ``clk_core`` steps (87 reads), each reset 20 to 30 ``clk_core`` cycles long. A read that the
+       host took before the fall returns the ID. Any other is acknowledged once after the reset with 0, and
+       ``reg_ack`` never rises during the reset. Then four resets with ``reg_ack`` and ``reg_req`` high:
+       ``reg_ack`` falls at the reset and rises once after it, with 0.
+   * - ``abort_access``
+     - Two sweeps of the abort over a training of both channels, one ``clk_core`` cycle a step, each step
+       after a core reset and with both converters held in reset, so that every capture is empty. First the
+       pulse against ``LMS_START``, then ``LMS_ABORT`` against a training that ``LMS_AUTO`` starts at the end
+       of a pulse's capture. Each sweep runs from before the training to after it, so that the abort meets
+       the done cycle of the loads and write-backs of both channels. ``STATUS`` never shows ``LMS_DONE``
+       and ``LMS_ABORTED`` together. The repeated access of a request that an abort keeps raised shows only
+       inside: the RTL's assertion ``bank_request_held`` catches a repeated load, and the probe bench counts
+       the accesses of every LMS request and fails a sweep that missed the done cycle of a load or a
+       write-back of either channel.
+   * - ``abort_collision``
+     - Channel 0 trains alone (``MU_SHIFT`` 8) on a 60-cycle pulse, into its active set, which
+       ``MARK_SET`` has marked. ``LMS_ABORT`` follows ``LMS_START`` by a number of ``clk_reg`` cycles,
+       first found by bisection as the least at which the first write-back word has cleared the mark, then
+       by that number, two below and one above, each with ``LMS_START`` at all five ``clk_reg`` phases
+       against ``clk_core``. Five ``clk_reg`` cycles are 18 ``clk_core`` cycles, so the aborts meet at least
+       one of the five cycles in which the first word's request is raised. After every abort the mark is
+       cleared exactly when ``LMS_COLLISION`` is set, and some aborts must fall on each side of the first
+       dropped write.
 
 A core reset that meets a read of ``REVISION`` ends it with data 0 once the
 front end has taken the read, which it has by the third rising ``clk_reg``
@@ -221,19 +250,23 @@
 15 ns of ``reg_req``, before the front end takes the read. The front end
 then holds the read until the reset ends and performs it, so the RTL returns
 the code where the Revision code table of ``doc/interface.rst`` gives 0, and
-the test accepts either. The last reset falls while ``reg_ack`` is high, and
-the read must return the code.
+the test accepts either. The last reset falls after the host has taken
+``reg_ack`` and before it lowers ``reg_req``, and the read must return the
+code.
 
 Probe bench
 -----------
 
 Sign-off's design check does not let its bench reach inside the design, and the
 gate-level simulation builds that bench on netlists in which the hierarchy is
-gone. Four rules of the specification can only be seen inside, so we run the
+gone. Five rules of the specification can only be seen inside, so we run the
 same bench a second time with ``DFE_PROBES`` defined and ``tb/dfe_probes.sv``
 added. It is the ``[[extra_bench]]`` of ``signoff/madang_dfe.toml``, with the
 runs ``workload``, ``memories`` and ``calibration``, and it counts for the
-coverage and mutant checks but not at a release.
+coverage and mutant checks but not at a release. Only the probe bench sees a
+repeated write-back in ``abort_access``, whose probe is bound to
+``lms_engine``, a module that the mutant check's flat netlist lacks, so
+``make v22-function`` runs it with the probes instead.
 
 The probes are bound to the modules of the SRAM macros and of the clock gate
 cell. Their instances keep their names in the RTL, in the flat netlist that the
@@ -262,6 +295,12 @@
   and its fields until done, an LMS request after an abort too. This probe is
   bound to ``wl_equalizer`` and ``cal_estimator``, so it acts in the RTL only.
   The mutant check's flat netlist has no such modules and gets no instance.
+* **One access for each LMS request.** A bank request of the LMS that is still
+  raised at a second done was served twice. This probe is bound to
+  ``lms_engine``, whose calibration clock runs through a training, because the
+  gated clock of a bank stops between requests. It also counts the aborts that
+  reach the LMS in the done cycle of a load or a write-back of each channel, for
+  ``abort_access``. It acts in the RTL only.
 
 .. list-table::
    :header-rows: 1
@@ -293,9 +332,11 @@
 Failing cases
 -------------
 
-Each probe check has a case in ``tests/cases`` that ``make check-scripts`` runs
-with the probe bench. Where an RTL file has assertions, its copy drops them, as
-the mutant check does, so that the bench's check is the one that fails.
+Each probe check but the LMS access count has a case in ``tests/cases`` that
+``make check-scripts`` runs with the probe bench. The access count fails on the
+LMS of release 2.1 in ``abort_access``. Where an RTL file has assertions, its
+copy drops them, as the mutant check does, so that the bench's check is the one
+that fails.
 
 .. list-table::
    :header-rows: 1
@@ -366,6 +407,8 @@
   sweep covers it statistically, two cycles a step with the converter phase
   drifting.
 * Saturation of HB1 and HB2, which 12-bit input cannot reach.
+* A second access of port 0 for one LMS request. It reads or writes the same
+  word again, so only the RTL's assertion (a load) and the probe bench see it.
 * The wrap of the pattern count from 65535 to 0, which needs 65,536 samples
   of one run. The model's test covers it.
 * Which samples a stall drops in pattern mode. The count has no gap, so the
diff -ruN a/tb/dfe_probes.sv b/tb/dfe_probes.sv
--- a/tb/dfe_probes.sv
+++ b/tb/dfe_probes.sv
@@ -13,6 +13,7 @@
   longint bank_accesses = 0;
   int gate_probes [GATES] = '{default: 0};
   longint gate_edges [GATES] = '{default: 0};
+  int abort_done_hits [2][2] = '{'{0, 0}, '{0, 0}};   // by channel, then load or write-back
 
   // register access under watch
   int          watch_memory = -1;
@@ -166,3 +167,65 @@
 
 bind cal_estimator request_probe #(.FIELD_BITS(44)) u_register_request (
     .clk(clk), .rst_n(rst_n), .request(reg_req), .fields({reg_we, reg_select, reg_addr, reg_wdata}), .done(reg_done));
+
+// LMS BANK ACCESSES
+// Each LMS request gets one access of port 0, and each access ends in one done. The LMS lowers the request in
+// its done cycle, so a request still raised at a second done was served twice. The calibration clock runs
+// through a training, so the probe sees every cycle of the request, which the gated clock of a bank would not.
+module lms_access_probe (
+    input logic       clk,
+    input logic       rst_n,
+    input logic [1:0] request,
+    input logic [8:0] address,
+    input logic       we,
+    input logic [1:0] done
+);
+
+  bit served [2] = '{0, 0};
+  string path;
+
+  initial
+    path = $sformatf("%m");
+
+  always @(posedge clk or negedge rst_n) begin
+    for (int channel = 0; channel < 2; channel++) begin
+      if (rst_n !== 1'b1) begin
+        served[channel] = 0;
+      end else if (request[channel] === 1'b1 && done[channel] === 1'b1) begin
+        if (served[channel])
+          dfe_reference_pkg::fail($sformatf("%s: LMS %s of channel %0d bank word %03h reached port 0 twice", path,
+                                            we ? "write" : "read", channel, address));
+        served[channel] = 1;
+      end else if (request[channel] !== 1'b1) begin
+        served[channel] = 0;
+      end
+    end
+  end
+
+endmodule
+
+// aborts that reach the LMS in the done cycle of its bank access
+module lms_abort_probe (
+    input logic       clk,
+    input logic       rst_n,
+    input logic       abort,
+    input logic [1:0] request,
+    input logic       we,
+    input logic [1:0] done
+);
+
+  import dfe_probe_pkg::*;
+
+  always @(posedge clk)
+    if (rst_n === 1'b1 && abort === 1'b1)
+      for (int channel = 0; channel < 2; channel++)
+        if (request[channel] === 1'b1 && done[channel] === 1'b1)
+          abort_done_hits[channel][we]++;
+
+endmodule
+
+bind lms_engine lms_access_probe u_access_probe (
+    .clk(clk), .rst_n(rst_n), .request(bank_req), .address(bank_addr), .we(bank_we), .done(bank_done));
+
+bind lms_engine lms_abort_probe u_abort_probe (
+    .clk(clk), .rst_n(rst_n), .abort(abort), .request(bank_req), .we(bank_we), .done(bank_done));
diff -ruN a/tb/madang_dfe_tb.sv b/tb/madang_dfe_tb.sv
--- a/tb/madang_dfe_tb.sv
+++ b/tb/madang_dfe_tb.sv
@@ -126,7 +126,7 @@
   real adc_period = 12.5;
   real reg_period = 40.0;
   real core_latency = 0.0;               // clk_core from its pin to the registers, ns
-  real reset_delay = 0.0;                // rst_core_n falling to the valid outputs, ns
+  real reset_delay = 0.0;                // rst_core_n falling to the outputs that it clears, ns
   real input_delay = 1.0;                // core-domain inputs change this long after a clk_core edge, ns
   real watchdog_us = 0;
   int taps = 8;
@@ -265,9 +265,13 @@
   longint core_fall_ps = -1;
   longint core_release_ps = 0;
   longint adc_release_ps [2] = '{0, 0};
-  int reg_edges_in_core_reset = 0;
   int reg_edges_in_reg_reset = 0;
 
+  // The core reset can have reached the outputs once rst_core_n has been low for longer than reset_delay.
+  function automatic bit core_reset_acted();
+    return rst_core_n !== 1'b1 && now_ps() > core_fall_ps + longint'(reset_delay * 1000.0);
+  endfunction
+
   // OUTPUT STREAMS
   stream_checker checkers [2];
   bit previous_valid [2] = '{1'b0, 1'b0};
@@ -380,12 +384,13 @@
   // REGISTER PORT
   bit previous_ack = 0;
   bit previous_req = 0;
+  longint reg_cycle = 0;                 // falling clk_reg edges, at which requests are raised
+  int acknowledges = 0;
+
+  always @(negedge clk_reg)
+    reg_cycle++;
 
   always @(posedge clk_reg) begin
-    if (rst_core_n !== 1'b1)
-      reg_edges_in_core_reset++;
-    else
-      reg_edges_in_core_reset = 0;
     if (rst_reg_n !== 1'b1)
       reg_edges_in_reg_reset++;
     else
@@ -399,14 +404,29 @@
       end else begin
         if (reg_ack && !previous_ack && !previous_req)
           fail("reg_ack rose with no request");
-        if (reg_edges_in_core_reset >= 4 && reg_ack !== 1'b0)
-          fail("reg_ack is high during the core reset");
+        if (core_reset_acted() && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
+          fail($sformatf("reg_ack %b, reg_rdata %08h during the core reset", reg_ack, reg_rdata));
       end
     end
     previous_ack = reg_ack === 1'b1;
     previous_req = reg_req === 1'b1;
   end
 
+  always @(posedge reg_ack) begin
+    acknowledges++;
+    if (monitors_on && core_reset_acted())
+      fail("reg_ack rose during the core reset");
+  end
+
+  // The core reset clears reg_ack and reg_rdata without a clk_reg edge, so they are also judged just after
+  // reset_delay.
+  always @(negedge rst_core_n) begin
+    #(reset_delay + 0.001);
+    if (monitors_on && core_reset_acted() && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
+      fail($sformatf("reg_ack %b, reg_rdata %08h %.3f ns after rst_core_n fell", reg_ack, reg_rdata,
+                     reset_delay + 0.001));
+  end
+
   // PATTERN WRITES
   // The checkers take every CONTROL write from the ports: its pattern bits when reg_req rises, its end when
   // reg_ack rises, and a cut by either reset while it is in flight.
@@ -662,6 +682,13 @@
       reg_raise(write, address, data);
     endtask
 
+    // raises a request at the falling clk_reg edge numbered cycle, or at the next one if that has passed
+    task reg_start_at(longint cycle, bit write, bit [7:0] address, bit [31:0] data);
+      while (reg_cycle < cycle - 1)
+        @(posedge clk_reg);
+      reg_start(write, address, data);
+    endtask
+
     task reg_raise(bit write, bit [7:0] address, bit [31:0] data);
       @(negedge clk_reg);
       reg_write = write;
@@ -1213,6 +1240,9 @@
           "pattern_reset_reg": test_pattern_reset_reg();
           "pattern_wrap": test_pattern_wrap();
           "revision": test_revision();
+          "reset_ack": test_reset_ack();
+          "abort_access": test_abort_access();
+          "abort_collision": test_abort_collision();
           default: fail($sformatf("no test named %s", names[k]));
         endcase
       end
@@ -1244,11 +1274,17 @@
     sequences.finish_test();
   end
 
+  function automatic bit listed(string name);
+    for (int k = 0; k + name.len() <= test_name.len(); k++)
+      if (test_name.substr(k, k + name.len() - 1) == name)
+        return 1;
+    return 0;
+  endfunction
+
   // MAIN
   initial begin
     int unsigned value;
     real period;
-    bit wrap_listed;
 
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", value))
@@ -1283,12 +1319,11 @@
       "memories": watchdog_us = 4000;
       default: watchdog_us = 1500;
     endcase
-    // the wrap run alone takes 3.3 ms
-    for (int k = 0; k + 12 <= test_name.len(); k++)
-      if (test_name.substr(k, k + 11) == "pattern_wrap")
-        wrap_listed = 1;
-    if (wrap_listed)
+    // the wrap run alone takes 3.3 ms, and abort_access up to 2.2 ms with TAPS = 8
+    if (listed("pattern_wrap"))
       watchdog_us += 3500;
+    if (listed("abort_access"))
+      watchdog_us += 2500;
 
     sequences = new();
     sequences.run_test();
diff -ruN a/tb/madang_dfe_tests.svh b/tb/madang_dfe_tests.svh
--- a/tb/madang_dfe_tests.svh
+++ b/tb/madang_dfe_tests.svh
@@ -1910,7 +1910,9 @@
 
       // Core resets that meet a read of REVISION, idle. From the third rising clk_reg edge after reg_req the front
       // end has taken the read, which then ends with data 0. A reset in the first half cycle finds the read not
-      // yet taken, and the read may then be performed after the reset. The last reset falls while reg_ack is high.
+      // yet taken, and the read may then be performed after the reset. The last reset falls after the host has
+      // taken reg_ack and before it lowers reg_req. The reset clears reg_ack at once, so a fall before the host's
+      // edge would end the read with a second acknowledge and 0, which reset_ack covers.
       outcomes = '{0, 0};
       for (int trial = 0; trial < 8; trial++) begin
         fork
@@ -1927,6 +1929,7 @@
               #(real'(1 + 24 * (trial - 2)) + real'(random_range(0, 15000)) / 1000.0);
             end else begin
               wait (reg_ack === 1'b1);
+              @(posedge clk_reg);
               #(real'(random_range(1000, 15000)) / 1000.0);
             end
             answered = reg_ack === 1'b1;
@@ -1948,3 +1951,300 @@
       end
       $display("core resets across a REVISION read: %0d returned 0, %0d the code", outcomes[0], outcomes[1]);
     endtask
+
+    // REGISTER PORT ACROSS A CORE RESET
+    task reg_wait_ack(logic level, string what);
+      int waited;
+      waited = 0;
+      do begin
+        @(posedge clk_reg);
+        waited++;
+      end while (reg_ack !== level && waited < REG_TIMEOUT);
+      if (reg_ack !== level)
+        fail($sformatf("%s: reg_ack did not become %b", what, level));
+    endtask
+
+    task test_reset_ack();
+      bit [31:0] rdata;
+      bit acknowledged;
+      int earlier;
+      int at_fall;
+      int at_release;
+      int outcomes [3];
+      real delay;
+      string what;
+
+      // An ID read with the core reset falling 3 to 9 clk_reg cycles after reg_req, in quarter clk_core steps. A
+      // read that the host took before the fall keeps the ID. Any other is acknowledged once after the reset,
+      // with 0, and reg_ack may have risen before the fall only if the reset cleared it before the host's edge.
+      // With delays a rise within reset_delay of the fall is such a pulse too, so the count starts there.
+      outcomes = '{0, 0, 0};
+      for (int step = 0; real'(step) * core_period / 4.0 <= 6.0 * reg_period; step++) begin
+        delay = 3.0 * reg_period + real'(step) * core_period / 4.0;
+        what = $sformatf("ID read with the core reset %.2f ns after reg_req", delay);
+        earlier = acknowledges;
+        fork
+          begin
+            reg_start(0, REG_ID, 0);
+            reg_finish(rdata, acknowledged);
+          end
+          begin
+            wait (reg_req === 1'b1);
+            #(delay);
+            fork
+              core_reset_pulse(real'(random_range(20, 26)) * core_period);
+              begin
+                #(reset_delay);
+                at_fall = acknowledges;
+              end
+            join
+            at_release = acknowledges;
+          end
+        join
+        repeat (4) @(posedge clk_reg);
+        if (!acknowledged)
+          fail($sformatf("%s: no reg_ack", what));
+        else if (at_release != at_fall)
+          fail($sformatf("%s: reg_ack rose %0d times during the reset", what, at_release - at_fall));
+        else if (rdata === ID_VALUE && (at_fall != earlier + 1 || acknowledges != at_release))
+          fail($sformatf("%s: reg_ack rose %0d times before the fall and %0d after the reset for the ID", what,
+                         at_fall - earlier, acknowledges - at_release));
+        else if (rdata !== ID_VALUE && (rdata !== 0 || acknowledges != at_release + 1))
+          fail($sformatf("%s: %08h with reg_ack rising %0d times after the reset, expected 0 once", what, rdata,
+                         acknowledges - at_release));
+        outcomes[rdata === ID_VALUE]++;
+        if (at_release != at_fall)
+          outcomes[2]++;
+      end
+      $display("ID reads met by a core reset: %0d cut, %0d answered before it, %0d with reg_ack rising in it",
+               outcomes[0], outcomes[1], outcomes[2]);
+      if (outcomes[0] == 0 || outcomes[1] == 0)
+        fail("the core resets did not fall on both sides of reg_ack");
+
+      // core resets while reg_ack is high and reg_req still high
+      for (int trial = 0; trial < 4; trial++) begin
+        what = $sformatf("core reset %0d in the acknowledge phase", trial);
+        earlier = acknowledges;
+        reg_raise(0, REG_ID, 0);
+        reg_wait_ack(1'b1, what);
+        if (reg_rdata !== ID_VALUE)
+          fail($sformatf("%s: the read before the reset returned %08h", what, reg_rdata));
+        #(real'(random_range(1000, 30000)) / 1000.0);
+        core_reset_pulse(real'(random_range(20, 26)) * core_period);
+        reg_wait_ack(1'b1, what);
+        if (reg_rdata !== 0)
+          fail($sformatf("%s: reg_rdata is %08h after the reset, expected 0", what, reg_rdata));
+        if (acknowledges != earlier + 2)
+          fail($sformatf("%s: reg_ack rose %0d times, expected once before the reset and once after", what,
+                         acknowledges - earlier));
+        @(negedge clk_reg);
+        reg_req = 1'b0;
+        reg_wait_ack(1'b0, what);
+        bank_register_open = 0;
+      end
+      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core resets");
+    endtask
+
+    // LMS ABORTS AGAINST BANK ACCESSES
+    // the count of a falling clk_reg edge at least two ahead that is phase modulo five
+    function longint phase_cycle(int phase);
+      longint cycle;
+      cycle = reg_cycle + 2;
+      return cycle + longint'((phase - int'(cycle % 5) + 5) % 5);
+    endfunction
+
+    // Both converters are held in reset, so a pulse captures nothing and every training loads, writes back and
+    // loads again within about 26 cycles a tap. Each step begins with a core reset, which restores CONTROL (both
+    // channels, one pass) and LMS_SET 1. The register accesses start eight clk_reg cycles later, when the front
+    // end has seen the reset end, and at one clk_reg phase against clk_core, so that each step moves the abort
+    // by one clk_core cycle against the training. The pulse rises step cycles after LMS_START is raised.
+    // LMS_ABORT comes lag clk_reg cycles after a CONTROL write that sets LMS_AUTO, and the pulse step cycles
+    // after that write, so that the training starts when the pulse's empty capture ends.
+    task abort_step(bit by_register, int step, int lag, output bit [31:0] status);
+      bit [31:0] rdata;
+      bit acknowledged;
+      longint raised;
+      longint start_cycle;
+      longint cycles;
+
+      core_reset_pulse(real'(random_range(20, 26)) * core_period);
+      repeat (8) @(posedge clk_reg);
+      raised = phase_cycle(0);
+      fork
+        begin
+          if (by_register) begin
+            reg_start_at(raised, 1, REG_CONTROL, control_word(1, 1, 1, 1, 9));
+            reg_finish(rdata, acknowledged);
+            reg_start_at(raised + lag, 1, REG_COMMAND, 32'h2);
+          end else begin
+            reg_start_at(raised, 1, REG_COMMAND, 32'h1);
+          end
+          reg_finish(rdata, acknowledged);
+        end
+        begin
+          wait (reg_req === 1'b1);
+          core_wait(step);
+          pulse(2);
+        end
+      join
+      start_cycle = core_cycle;
+      lms_wait(start_cycle, cycles, status);
+      if (status[LMS_DONE] === 1'b1 && status[LMS_ABORTED] === 1'b1)
+        fail($sformatf("%s %0d cycles on: STATUS is %08h", by_register ? "LMS_ABORT" : "the pulse", step, status));
+    endtask
+
+    // from an abort before the training to two after it
+    task abort_sweep(bit by_register);
+      bit [31:0] status;
+      int lag;
+      int aborted;
+      int done_after;
+      int steps;
+      string source;
+
+      source = by_register ? "LMS_ABORT" : "the pulse";
+
+      // LMS_ABORT must come after the training in the first step, so it is raised later until it does
+      lag = 20;
+      if (by_register) begin
+        abort_step(1, 0, lag, status);
+        while (status[LMS_ABORTED] === 1'b1 && lag < 400) begin
+          lag += 16;
+          abort_step(1, 0, lag, status);
+        end
+      end
+
+      aborted = 0;
+      done_after = 0;
+      steps = 0;
+      while (done_after < 2 && steps < 1000) begin
+        abort_step(by_register, steps, lag, status);
+        if (status[LMS_ABORTED] === 1'b1)
+          aborted++;
+        else if (aborted > 0)
+          done_after++;
+        steps++;
+      end
+      $display("%s swept over the training in %0d steps, %0d of them aborted it", source, steps, aborted);
+      if (aborted == 0 || done_after < 2)
+        fail($sformatf("%s did not sweep over the whole training", source));
+    endtask
+
+    task test_abort_access();
+`ifdef DFE_PROBES
+      int hits [2][2];
+      string kind;
+`endif
+
+      // prime() loads set 0, which every core reset makes the LMS's source
+      prime();
+      drive_reset(PIN_ADC0, 1'b0);
+      drive_reset(PIN_ADC1, 1'b0);
+      for (int by_register = 0; by_register < 2; by_register++) begin
+`ifdef DFE_PROBES
+        hits = abort_done_hits;
+`endif
+        abort_sweep(by_register);
+`ifdef DFE_PROBES
+        for (int channel = 0; channel < 2; channel++)
+          for (int write = 0; write < 2; write++) begin
+            kind = $sformatf("%s of channel %0d", write ? "write-back" : "load", channel);
+            hits[channel][write] = abort_done_hits[channel][write] - hits[channel][write];
+            $display("%s met the done cycle of a %s %0d times", by_register ? "LMS_ABORT" : "the pulse", kind,
+                     hits[channel][write]);
+            if (hits[channel][write] == 0)
+              fail($sformatf("%s never met the done cycle of a %s", by_register ? "LMS_ABORT" : "the pulse", kind));
+          end
+`endif
+      end
+
+      // converters back, and a core reset to clear LMS_AUTO
+      drive_reset(PIN_ADC0, 1'b1);
+      drive_reset(PIN_ADC1, 1'b1);
+      for (int channel = 0; channel < 2; channel++) begin
+        adc_release_ps[channel] = now_ps();
+        checkers[channel].restart(adc_release_ps[channel]);
+      end
+      core_reset_pulse(real'(random_range(20, 26)) * core_period);
+    endtask
+
+    // LMS_ABORT OVER A WRITE-BACK INTO THE ACTIVE SET
+    int collision_outcomes [3];          // mark kept, aborted after a dropped write, done
+
+    // LMS_START at one clk_reg phase, LMS_ABORT lag clk_reg cycles later. The active set's mark must be cleared
+    // exactly when LMS_COLLISION is set.
+    task collision_trial(int phase, int lag, output bit cleared);
+      bit [31:0] status;
+      bit [31:0] marks;
+      bit [31:0] rdata;
+      bit acknowledged;
+      longint raised;
+      longint start_cycle;
+      longint cycles;
+      int set;
+      string what;
+
+      set = active_set[0];
+      what = $sformatf("LMS_ABORT %0d clk_reg cycles after LMS_START at phase %0d", lag, phase);
+      raised = phase_cycle(phase);
+      reg_start_at(raised, 1, REG_COMMAND, 32'h1);
+      start_cycle = core_cycle;
+      reg_finish(rdata, acknowledged);
+      reg_start_at(raised + lag, 1, REG_COMMAND, 32'h2);
+      reg_finish(rdata, acknowledged);
+      lms_wait(start_cycle, cycles, status);
+      read_register(channel_register(0, REG_MARKS + 8'(set / 32)), marks);
+      cleared = !marks[set % 32];
+      if (status[LMS_ABORTED] === status[LMS_DONE])
+        fail($sformatf("%s: STATUS is %08h", what, status));
+      if (cleared !== status[LMS_COLLISION])
+        fail($sformatf("%s: STATUS %08h with the active set's mark %s", what, status, cleared ? "cleared" : "kept"));
+      collision_outcomes[!cleared ? 0 : status[LMS_ABORTED] ? 1 : 2]++;
+      write_register(REG_STATUS, 32'h1E);
+      if (cleared)
+        write_register(channel_register(0, REG_MARK_SET), set);
+    endtask
+
+    task test_abort_collision();
+      int run [2];
+      int low;
+      int high;
+      int middle;
+      bit cleared;
+
+      prime();
+      load_replica(96);
+      write_register(REG_CONTROL, control_word(0, 1, 0, 1, 8));
+      calibration_pulse(60, run);
+      write_register(channel_register(0, REG_LMS_SET), active_set[0]);
+      clear_status();
+      collision_outcomes = '{0, 0, 0};
+
+      // The first lag whose abort finds the write-back begun, by bisection at one phase, then every phase around
+      // it. Five clk_reg cycles are 18 clk_core cycles, so the aborts meet at least one of the five cycles in
+      // which the first word's request is raised.
+      low = 0;
+      high = 16;
+      collision_trial(0, high, cleared);
+      while (!cleared && high < 1024) begin
+        low = high;
+        high *= 2;
+        collision_trial(0, high, cleared);
+      end
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        collision_trial(0, middle, cleared);
+        if (cleared)
+          high = middle;
+        else
+          low = middle;
+      end
+      for (int lag = high - 2; lag <= high + 1; lag++)
+        for (int phase = 0; phase < 5; phase++)
+          collision_trial(phase, lag, cleared);
+      $display("LMS_ABORT around %0d clk_reg cycles: %0d kept the mark, %0d aborted after a dropped write, %0d done",
+               high, collision_outcomes[0], collision_outcomes[1], collision_outcomes[2]);
+      if (collision_outcomes[0] == 0 || collision_outcomes[1] == 0)
+        fail("LMS_ABORT did not fall on both sides of the first dropped write");
+      write_register(REG_CONTROL, CONTROL_RESET);
+    endtask
