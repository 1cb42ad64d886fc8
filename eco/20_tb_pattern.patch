diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-20 21:02:05.473091385 +0000
+++ b/design.json	2026-12-20 21:02:13.980697223 +0000
@@ -90,7 +90,8 @@
       "+test=reset_core",
       "+test=reset_adc0",
       "+test=reset_adc1",
-      "+test=reset_reg"
+      "+test=reset_reg",
+      "+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-20 21:02:05.470733882 +0000
+++ b/tb/README.rst	2026-12-20 21:02:13.976928770 +0000
@@ -32,6 +32,23 @@
 of 100 ns and the read side's pattern of four and five cycles slips by a
 cycle now and then.
 
+Pattern samples are told from data by the ``CONTROL`` writes that the bench
+sees at the ports. For each write that changes a channel's bit, the checker
+keeps the time at which ``reg_req`` rose and the time at which ``reg_ack``
+rose, and judges each sample by the edge at which it was presented (the first
+edge with it on the port and valid high). A sample presented before
+``reg_req`` rose keeps the old mode, one presented after ``reg_ack`` rose takes
+the new one, and in between the stream may change once. A pattern sample must
+carry the number of pattern samples sent since the mode was entered. It stands
+for one output of the run, so the data after it is still compared exactly,
+and a run that starts in pattern mode is found at its first data sample. A
+write cut by either reset leaves the change open until ``CONTROL`` is read
+back, and from that read's ``reg_ack`` on the stream must follow the bit read.
+
+The first outputs of a run are small, and ``0000ffff`` is a likely one. A
+sample that may be data or the first pattern sample is therefore judged by
+the next one, which is ``0001fffe`` only if it was the pattern.
+
 In every run the bench also checks:
 
 * the output protocol (``outN_valid`` never falls without a transfer, data
@@ -62,6 +79,12 @@
 vectors from another folder. Converter clocks are 12.5 ns and ``clk_reg`` 40
 ns, with phases drawn from the seed.
 
+``+test`` also takes several names joined by commas, which then run in turn
+after one bring-up. Sign-off allows twelve runs of a bench, so the six
+pattern tests of release 1.1 share one run of ``design.json``,
+``+test=pattern_mode,pattern_idle,pattern_reset_core,pattern_reset_adc,pattern_reset_reg,pattern_wrap``.
+Each of them also runs alone.
+
 Two more settings serve netlists with delays. Both are 0 by default, which is
 exact for the RTL and for netlists without delays.
 
@@ -149,6 +172,37 @@
        read, each followed by a write raised during the reset or in the
        first ``clk_reg`` cycle after it. ``MEM_ADDR`` and the words show each access performed once or not
        at all, and the second with its own fields. The streams run on.
+   * - ``pattern_mode``
+     - Each channel's bit set mid-stream, then both, and a write that keeps both bits (``CONTROL`` read
+       back whole, bits 31:14 zero). Writes raised while a sample waits against ready low, three times.
+       Stalls of 32 and 31+1 cycles and random ready at 35% low with a clear and a set in pattern mode.
+       A stall of 48 cycles in pattern mode, with the count going on without a gap, ``OVERFLOW`` set and
+       ``DROP_COUNT`` equal to the outputs missing from the data once the bits are cleared. Every change
+       shows as one switch.
+   * - ``pattern_idle``
+     - Set while idle and two windows of 54 cycles, the second run going on from the first's count. Then
+       a clear and a set while idle with nothing, a bank read, or a one-cycle strobe that admits nothing
+       between, and each next run starts at 0. The strobe is tried until each channel has seen one that
+       admitted nothing, at most eight times.
+   * - ``pattern_reset_core``
+     - A core reset in mid-traffic in pattern mode, with the window closed so that the gate passes no
+       edge after it: ``CONTROL`` at its reset value, no sample after the reset, and a set while idle
+       starts at 0. Eight core resets swept from 5 to 250 ns after ``reg_req`` of a ``CONTROL`` write,
+       with traffic going on, each ending at 0 or the written bits as read back. A write raised in the
+       first ``clk_reg`` cycle after the reset.
+   * - ``pattern_reset_adc``
+     - For each channel, pattern mode on that channel alone and its converter reset ten cycles into a
+       stall of 28 cycles, ready rising while the FIFO restarts. At least five samples follow in the
+       eight cycles after ready rose, the count goes on into the next run, nothing is dropped and
+       ``PHASE_LOST`` is set. A ``CONTROL`` write that keeps the bits is raised in the first ``clk_reg``
+       cycle after the reset, and the other channel's data run is exact.
+   * - ``pattern_reset_reg``
+     - Eight register resets at random points of a ``CONTROL`` write that changes one or both bits, the
+       read-back raised during the reset or in the first cycle after it. ``CONTROL`` reads the old or the
+       written value, and the streams follow it with at most one change.
+   * - ``pattern_wrap``
+     - Both bits set and a window of 300,000 cycles, about 66,600 pattern samples a channel, so that the
+       count wraps from 65535 to 0 and its bit 15 is reached. The watchdog of this run is 3.5 ms longer.
 
 Probe bench
 -----------
@@ -292,6 +346,10 @@
   sweep covers it statistically, two cycles a step with the converter phase
   drifting.
 * Saturation of HB1 and HB2, which 12-bit input cannot reach.
+* The wrap of the pattern count from 65535 to 0, which needs 65,536 samples
+  of one run. The model's test covers it.
+* Which samples a stall drops in pattern mode. The count has no gap, so the
+  drops show only in ``DROP_COUNT`` and in the data after the bit is cleared.
 
 Known survivors
 ---------------
diff -ruN a/tb/dfe_reference_pkg.sv b/tb/dfe_reference_pkg.sv
--- a/tb/dfe_reference_pkg.sv	2026-12-20 21:02:05.470683037 +0000
+++ b/tb/dfe_reference_pkg.sv	2026-12-20 21:02:13.977004681 +0000
@@ -61,6 +61,13 @@
     return words[32 * index +: 32];
   endfunction
 
+  // test pattern sample: I is the count, Q its complement
+  function automatic bit [31:0] pattern_word(int count);
+    bit [15:0] value;
+    value = count[15:0];
+    return {value, ~value};
+  endfunction
+
   // HALF-BAND COEFFICIENTS
   localparam int HB1_LENGTH = 11;
   localparam int HB2_LENGTH = 35;
@@ -297,6 +304,7 @@
     int start;
     int outputs;
     int drops;
+    int patterns;
     int set_id;
     int gain0;
     int gain1;
@@ -313,6 +321,18 @@
   localparam int STATE_SEARCH = 1;
   localparam int STATE_RUN = 2;
   localparam int STATE_LOST = 3;
+  localparam int STATE_LEAD = 4;        // a run that has sent only pattern samples so far
+
+  localparam int SAMPLE_DATA = 0;
+  localparam int SAMPLE_PATTERN = 1;
+  localparam int SAMPLE_EITHER = 2;
+
+  // A change of the pattern bit by a CONTROL write, between the rise of reg_req and the rise of reg_ack.
+  typedef struct {
+    bit to;
+    longint request_ps;
+    longint acknowledge_ps;             // -1 until known
+  } pattern_change;
 
   class stream_checker;
     string name;
@@ -344,6 +364,23 @@
     int hypothesis_next [$];
     bit [31:0] pending [$];
     longint pending_cycle [$];
+    bit pending_pattern [$];
+
+    // test pattern
+    bit pattern_mode;
+    int pattern_next;
+    bit pattern_requested;              // the bit as the last CONTROL write or read-back left it
+    bit request_open;                   // the CONTROL write in flight changes the bit
+    bit open_to;
+    pattern_change changes [$];
+    bit change_cut;                     // the last change was cut by a reset and waits for a read-back
+    bit cut_to;
+    bit cut_applied;
+    int pattern_received;
+    int pattern_switches;
+    bit held;                           // a sample that may be data or the first pattern sample
+    bit [31:0] held_data;
+    longint held_cycle;
 
     function new(string name, sample_record samples);
       this.name = name;
@@ -359,6 +396,15 @@
       restarts_allowed = 0;
       received = 0;
       state = STATE_IDLE;
+      pattern_mode = 0;
+      pattern_next = 0;
+      pattern_requested = 0;
+      request_open = 0;
+      change_cut = 0;
+      cut_applied = 0;
+      pattern_received = 0;
+      pattern_switches = 0;
+      held = 0;
     endfunction
 
     function void use_set(bit [255:0] words, int id);
@@ -405,18 +451,19 @@
       return advance(model, next_sample, ok);
     endfunction
 
-    function void start_search(longint cycle);
+    // Pattern samples already sent in the run stand for the first skip outputs of every candidate.
+    function void start_search(longint cycle, int skip = 0);
       int low;
       int high;
+      int next;
       bit grid_fits;
+      bit ok;
       channel_reference reference;
 
       hypotheses.delete();
       hypothesis_start.delete();
       hypothesis_set.delete();
       hypothesis_next.delete();
-      pending.delete();
-      pending_cycle.delete();
 
       high = samples.size() - 4;
       low = high;
@@ -432,15 +479,27 @@
           continue;
         foreach (candidate_sets[set]) begin
           reference = new(taps, gain[0], gain[1], candidate_sets[set]);
+          next = index;
+          ok = 1;
+          for (int k = 0; k < skip && ok; k++)
+            void'(advance(reference, next, ok));
+          if (!ok)
+            continue;
           hypotheses.push_back(reference);
           hypothesis_start.push_back(index);
           hypothesis_set.push_back(candidate_ids[set]);
-          hypothesis_next.push_back(index);
+          hypothesis_next.push_back(next);
         end
       end
       state = STATE_SEARCH;
     endfunction
 
+    function void clear_pending();
+      pending.delete();
+      pending_cycle.delete();
+      pending_pattern.delete();
+    endfunction
+
     function void account(longint cycle, int position, bit [31:0] data);
       longint latency;
       int last_sample;
@@ -471,31 +530,56 @@
       current.set_id = hypothesis_set[choice];
       current.outputs = 0;
       current.drops = 0;
+      current.patterns = 0;
       current.gain0 = gain[0];
       current.gain1 = gain[1];
       current.start_ps = samples.capture_ps[current.start];
       current.min_interval = -1;
       current.latency_sum = 0;
       grid = current.start % 4;
-      foreach (pending[k])
+      foreach (pending[k]) begin
         account(pending_cycle[k], k, pending[k]);
+        current.patterns += pending_pattern[k];
+      end
       hypotheses.delete();
-      pending.delete();
-      pending_cycle.delete();
+      clear_pending();
       state = STATE_RUN;
     endfunction
 
-    function void search_step(bit [31:0] data, longint cycle);
+    // A run of pattern samples alone does not show its first sample, so it leaves the grid and the earliest
+    // candidate as they were.
+    function void commit_lead();
+      current = '{default: 0};
+      current.start = -1;
+      current.set_id = -1;
+      current.start_ps = -1;
+      current.min_interval = -1;
+      current.gain0 = gain[0];
+      current.gain1 = gain[1];
+      current.first_cycle = pending_cycle[0];
+      current.last_cycle = pending_cycle[pending.size() - 1];
+      current.outputs = pending.size();
+      current.patterns = pending.size();
+      foreach (pending[k]) begin
+        log_data.push_back(pending[k]);
+        log_run.push_back(runs.size());
+      end
+      runs.push_back(current);
+      clear_pending();
+    endfunction
+
+    function void search_step(bit [31:0] data, longint cycle, bit is_pattern = 0);
       bit [31:0] y;
       bit ok;
       int next;
       pending.push_back(data);
       pending_cycle.push_back(cycle);
+      pending_pattern.push_back(is_pattern);
       for (int h = hypotheses.size() - 1; h >= 0; h--) begin
         next = hypothesis_next[h];
         y = advance(hypotheses[h], next, ok);
         hypothesis_next[h] = next;
-        if (!ok || y !== data) begin
+        if (!ok || (y !== data && !is_pattern)) begin
           hypotheses.delete(h);
           hypothesis_start.delete(h);
           hypothesis_set.delete(h);
@@ -506,7 +590,7 @@
         fail($sformatf("%s: no sample of count 0 starts a run that gives the outputs seen (first %08h at cycle %0d, %0d outputs)",
                        name, pending[0], pending_cycle[0], pending.size()));
         state = STATE_LOST;
-      end else if (hypotheses.size() == 1) begin
+      end else if (hypotheses.size() == 1 && !is_pattern) begin
         commit(0);
       end
     endfunction
@@ -550,6 +634,7 @@
         restarts_allowed--;
         earliest_index = current.start + 4 * (current.outputs + current.drops);
         runs.push_back(current);
+        clear_pending();
         start_search(cycle);
         search_step(data, cycle);
         return;
@@ -560,22 +645,209 @@
       account(cycle, position, data);
     endfunction
 
-    function void receive(bit [31:0] data, longint cycle);
-      received++;
+    // A pattern sample stands for one output of the run, whose data it replaces.
+    function void pattern_step(bit [31:0] data, longint cycle);
+      bit ok;
+      int position;
+      case (state)
+        STATE_IDLE: begin
+          clear_pending();
+          pending.push_back(data);
+          pending_cycle.push_back(cycle);
+          pending_pattern.push_back(1);
+          state = STATE_LEAD;
+        end
+        STATE_LEAD: begin
+          pending.push_back(data);
+          pending_cycle.push_back(cycle);
+          pending_pattern.push_back(1);
+        end
+        STATE_SEARCH: search_step(data, cycle, 1);
+        STATE_RUN: begin
+          position = current.outputs + current.drops;
+          void'(next_prediction(ok));
+          account(cycle, position, data);
+          current.patterns++;
+        end
+        default: ;
+      endcase
+    endfunction
+
+    function void take_data(bit [31:0] data, longint cycle);
       case (state)
         STATE_IDLE: begin
+          clear_pending();
           start_search(cycle);
           search_step(data, cycle);
         end
+        STATE_LEAD: begin
+          start_search(pending_cycle[0], pending.size());
+          search_step(data, cycle);
+        end
         STATE_SEARCH: search_step(data, cycle);
         STATE_RUN: run_step(data, cycle);
         default: ;
       endcase
     endfunction
 
+    // presented_ps is the first edge at which the sample stood on the port with valid high
+    function void receive(bit [31:0] data, longint cycle, longint presented_ps = 0);
+      received++;
+      if (held) begin
+        held = 0;
+        if (data === pattern_word(1))
+          take_switch(held_data, held_cycle);
+        else
+          take_data(held_data, held_cycle);
+      end
+      case (classify(data, presented_ps))
+        SAMPLE_DATA: take_data(data, cycle);
+        SAMPLE_PATTERN: begin
+          pattern_next++;
+          pattern_received++;
+          pattern_step(data, cycle);
+        end
+        default: begin
+          held = 1;
+          held_data = data;
+          held_cycle = cycle;
+        end
+      endcase
+    endfunction
+
+    // TEST PATTERN
+    function void switch_mode();
+      if (changes.size() == 1 && change_cut)
+        cut_applied = 1;
+      pattern_mode = changes.pop_front().to;
+      pattern_next = 0;
+      pattern_switches++;
+    endfunction
+
+    // the first pattern sample after a change
+    function void take_switch(bit [31:0] data, longint cycle);
+      switch_mode();
+      pattern_next = 1;
+      pattern_received++;
+      pattern_step(data, cycle);
+    endfunction
+
+    // Changes whose reg_ack rose before the sample was presented have taken effect. The oldest change still
+    // open may take effect at this sample if its reg_req rose before it. The first outputs of a run are small,
+    // so the first sample of a run can read 0000ffff as data. Where that sample may also be the first pattern
+    // sample, it waits for the next one, which is 0001fffe only if it was.
+    function int classify(bit [31:0] data, longint presented_ps);
+      bit may_switch;
+      while (changes.size() > 0 && changes[0].acknowledge_ps >= 0 && changes[0].acknowledge_ps < presented_ps)
+        switch_mode();
+      may_switch = changes.size() > 0 && changes[0].request_ps <= presented_ps;
+
+      if (pattern_mode && data === pattern_word(pattern_next))
+        return SAMPLE_PATTERN;
+      if (may_switch && changes[0].to && data === pattern_word(0))
+        return SAMPLE_EITHER;
+      if (may_switch && !changes[0].to) begin
+        switch_mode();
+        return SAMPLE_DATA;
+      end
+      if (!pattern_mode)
+        return SAMPLE_DATA;
+
+      fail($sformatf("%s: pattern sample %08h, expected %08h", name, data, pattern_word(pattern_next)));
+      if (data[15:0] === ~data[31:16])
+        pattern_next = int'(data[31:16]);
+      return SAMPLE_PATTERN;
+    endfunction
+
+    // a CONTROL write raised with this channel's pattern bit
+    function void pattern_request(bit to, longint at_ps);
+      request_open = 0;
+      if (change_cut) begin
+        fail($sformatf("%s: CONTROL written before a read-back showed the outcome of the write a reset cut", name));
+        return;
+      end
+      if (to == pattern_requested)
+        return;
+      changes.push_back('{to, at_ps, -1});
+      pattern_requested = to;
+      request_open = 1;
+      open_to = to;
+    endfunction
+
+    // The change in flight is the last in the queue until a sample shows it, and then the queue is empty.
+    function void pattern_acknowledge(longint at_ps);
+      if (request_open && changes.size() > 0)
+        changes[changes.size() - 1].acknowledge_ps = at_ps;
+      request_open = 0;
+    endfunction
+
+    // rst_reg_n while the write was in flight: it may be performed or not
+    function void pattern_cut();
+      if (!request_open)
+        return;
+      request_open = 0;
+      change_cut = 1;
+      cut_to = open_to;
+      cut_applied = changes.size() == 0;
+    endfunction
+
+    // rst_core_n: mode and count to 0. A CONTROL write in flight may still be performed once after it.
+    function void pattern_reset(bit in_flight, bit to, longint at_ps);
+      if (held) begin
+        held = 0;
+        take_switch(held_data, held_cycle);
+      end
+      pattern_mode = 0;
+      pattern_next = 0;
+      pattern_requested = 0;
+      request_open = 0;
+      change_cut = 0;
+      changes.delete();
+      if (in_flight && to) begin
+        changes.push_back('{1, at_ps, -1});
+        pattern_requested = 1;
+        change_cut = 1;
+        cut_to = 1;
+        cut_applied = 0;
+      end
+    endfunction
+
+    // CONTROL read back: from its reg_ack on the stream follows the bit read
+    function void pattern_settle(bit value, longint at_ps);
+      if (held) begin
+        held = 0;
+        if (value)
+          take_switch(held_data, held_cycle);
+        else
+          take_data(held_data, held_cycle);
+      end
+      if (change_cut) begin
+        change_cut = 0;
+        if (value == cut_to) begin
+          if (!cut_applied)
+            changes[changes.size() - 1].acknowledge_ps = at_ps;
+        end else if (cut_applied) begin
+          fail($sformatf("%s: the stream changed to %s, but CONTROL reads the pattern bit %b", name,
+                         cut_to ? "the pattern" : "data", value));
+        end else begin
+          void'(changes.pop_back());
+        end
+        pattern_requested = value;
+        return;
+      end
+      if (value !== pattern_requested)
+        fail($sformatf("%s: CONTROL reads the pattern bit %b, the last write gave %b", name, value, pattern_requested));
+    endfunction
+
     // the run has ended, so the next output starts a new one
     function void close_run();
       int set_id;
+      if (held) begin
+        held = 0;
+        take_switch(held_data, held_cycle);
+      end
+      if (state == STATE_LEAD)
+        commit_lead();
       if (state == STATE_SEARCH && hypotheses.size() > 0) begin
         set_id = hypothesis_set[0];
         foreach (hypothesis_set[h])
diff -ruN a/tb/madang_dfe_tb.sv b/tb/madang_dfe_tb.sv
--- a/tb/madang_dfe_tb.sv	2026-12-20 21:02:05.470620811 +0000
+++ b/tb/madang_dfe_tb.sv	2026-12-20 21:02:13.976806220 +0000
@@ -274,6 +274,7 @@
   longint transfers [2] = '{0, 0};
   longint last_transfer_cycle [2] = '{0, 0};
   longint stall_edges [2] = '{0, 0};
+  longint presented_ps [2] = '{0, 0};
 
   // ANCILLARY BUS
   logic [127:0] anc_data_delay [2] = '{128'd0, 128'd0};
@@ -311,12 +312,14 @@
               fail($sformatf("out%0d_data changed from %08h to %08h while ready was low", channel,
                              previous_data[channel], out_data[channel]));
           end
+          if (out_valid[channel] === 1'b1 && !(previous_valid[channel] && !previous_ready[channel]))
+            presented_ps[channel] = now_ps();
           if (out_valid[channel] === 1'b1 && out_ready[channel] === 1'b0)
             stall_edges[channel]++;
           if (out_valid[channel] === 1'b1 && out_ready[channel] === 1'b1) begin
             transfers[channel]++;
             last_transfer_cycle[channel] = core_cycle;
-            checkers[channel].receive(out_data[channel], core_cycle);
+            checkers[channel].receive(out_data[channel], core_cycle, presented_ps[channel]);
           end
         end
       end
@@ -402,6 +405,44 @@
     previous_req = reg_req === 1'b1;
   end
 
+  // PATTERN WRITES
+  // The checkers take every CONTROL write from the ports: its pattern bits when reg_req rises, its end when
+  // reg_ack rises, and a cut by either reset while it is in flight.
+  bit control_open = 0;
+  bit [1:0] control_pattern = 2'b00;
+  longint acknowledge_ps = 0;
+
+  always @(posedge reg_req) begin
+    control_open = reg_write === 1'b1 && reg_addr === REG_CONTROL;
+    if (control_open) begin
+      control_pattern = reg_wdata[13:12];
+      for (int channel = 0; channel < 2; channel++)
+        checkers[channel].pattern_request(control_pattern[channel], now_ps());
+    end
+  end
+
+  always @(posedge reg_ack) begin
+    acknowledge_ps = now_ps();
+    if (control_open)
+      for (int channel = 0; channel < 2; channel++)
+        checkers[channel].pattern_acknowledge(acknowledge_ps);
+    control_open = 0;
+  end
+
+  always @(negedge rst_reg_n) begin
+    if (control_open)
+      for (int channel = 0; channel < 2; channel++)
+        checkers[channel].pattern_cut();
+    control_open = 0;
+  end
+
+  always @(negedge rst_core_n) begin
+    for (int channel = 0; channel < 2; channel++)
+      if (checkers[channel] != null)
+        checkers[channel].pattern_reset(control_open, control_pattern[channel], now_ps());
+    control_open = 0;
+  end
+
   // ACTIVITY SEEN AT THE PORTS
   // The settle times cover the channel's latency from its last admitted sample, plus the capture's 63-cycle
   // tail for the calibration clock.
@@ -698,6 +739,9 @@
         end
         if (!write && address == REG_STATUS)
           note_status(request_cycle, rdata);
+        if (!write && address == REG_CONTROL)
+          for (int channel = 0; channel < 2; channel++)
+            checkers[channel].pattern_settle(rdata[12 + channel], acknowledge_ps);
       end
     endtask
 
@@ -1134,28 +1178,48 @@
 
     `include "madang_dfe_tests.svh"
 
+    // +test takes one name or several joined by commas, which then run in turn after one bring-up
     task run_test();
+      string names [$];
+      int first;
+      first = 0;
+      for (int k = 0; k <= test_name.len(); k++)
+        if (k == test_name.len() || test_name.getc(k) == ",") begin
+          names.push_back(test_name.substr(first, k - 1));
+          first = k + 1;
+        end
       bring_up();
-      case (test_name)
-        "workload": test_workload();
-        "backpressure": test_backpressure();
-        "calibration": test_calibration();
-        "memories": test_memories();
-        "strobe_phase": test_strobe_phase();
-        "collisions": test_collisions();
-        "writeback": test_writeback();
-        "reset_core": test_reset_core();
-        "reset_adc0": test_reset_adc(0);
-        "reset_adc1": test_reset_adc(1);
-        "reset_reg": test_reset_reg();
-        default: fail($sformatf("no test named %s", test_name));
-      endcase
+      foreach (names[k]) begin
+        if (names.size() > 1)
+          $display("test %s at cycle %0d", names[k], core_cycle);
+        case (names[k])
+          "workload": test_workload();
+          "backpressure": test_backpressure();
+          "calibration": test_calibration();
+          "memories": test_memories();
+          "strobe_phase": test_strobe_phase();
+          "collisions": test_collisions();
+          "writeback": test_writeback();
+          "reset_core": test_reset_core();
+          "reset_adc0": test_reset_adc(0);
+          "reset_adc1": test_reset_adc(1);
+          "reset_reg": test_reset_reg();
+          "pattern_mode": test_pattern_mode();
+          "pattern_idle": test_pattern_idle();
+          "pattern_reset_core": test_pattern_reset_core();
+          "pattern_reset_adc": test_pattern_reset_adc();
+          "pattern_reset_reg": test_pattern_reset_reg();
+          "pattern_wrap": test_pattern_wrap();
+          default: fail($sformatf("no test named %s", names[k]));
+        endcase
+      end
     endtask
 
     task finish_test();
       if (anc_checked == 0)
         fail("the ancillary bus was never checked");
-      $display("checked %0d and %0d output samples, %0d ancillary cycles", checkers[0].received, checkers[1].received,
+      $display("checked %0d and %0d output samples (%0d and %0d of the pattern), %0d ancillary cycles",
+               checkers[0].received, checkers[1].received, checkers[0].pattern_received, checkers[1].pattern_received,
                anc_checked);
       if (error_count != 0) begin
         $display("BENCH FAIL %0d failures", error_count);
@@ -1215,6 +1279,9 @@
       "memories": watchdog_us = 4000;
       default: watchdog_us = 1500;
     endcase
+    // the wrap run alone takes 3.3 ms
+    if (test_name.len() >= 12 && test_name.substr(test_name.len() - 12, test_name.len() - 1) == "pattern_wrap")
+      watchdog_us += 3500;
 
     sequences = new();
     sequences.run_test();
diff -ruN a/tb/madang_dfe_tests.svh b/tb/madang_dfe_tests.svh
--- a/tb/madang_dfe_tests.svh	2026-12-20 21:02:05.470539558 +0000
+++ b/tb/madang_dfe_tests.svh	2026-12-20 21:02:13.976700472 +0000
@@ -1297,3 +1297,464 @@
       for (int k = 0; k < 2; k++)
         expect_runs(k, runs_before[k], 1, 300, "register resets while running");
     endtask
+
+    // TEST PATTERN
+    bit [1:0] pattern_bits = 2'b00;        // as the bench last wrote or read them
+    int pattern_changes [2] = '{0, 0};     // changes written, for the switches the checkers must show
+    bit pattern_primed = 0;
+
+    function bit [31:0] pattern_control(bit [1:0] bits, int mu_shift = 8);
+      return {18'd0, bits, 4'(mu_shift), 4'd0, 1'b0, 2'b11, 1'b0};
+    endfunction
+
+    task write_pattern(bit [1:0] bits, int mu_shift = 8);
+      write_register(REG_CONTROL, pattern_control(bits, mu_shift));
+      for (int channel = 0; channel < 2; channel++)
+        pattern_changes[channel] += bits[channel] != pattern_bits[channel];
+      pattern_bits = bits;
+    endtask
+
+    // one prime serves every pattern test of a run
+    task pattern_start();
+      if (!pattern_primed)
+        prime();
+      pattern_primed = 1;
+      for (int channel = 0; channel < 2; channel++) begin
+        use_set(channel, active_set[channel]);
+        pattern_changes[channel] = checkers[channel].pattern_switches + checkers[channel].changes.size();
+      end
+    endtask
+
+    // Every change written shows as exactly one switch at the first sample after its reg_ack, or waits for it.
+    task expect_switches(string what);
+      int shown;
+      for (int channel = 0; channel < 2; channel++) begin
+        shown = checkers[channel].pattern_switches + checkers[channel].changes.size();
+        if (shown != pattern_changes[channel])
+          fail($sformatf("%s: out%0d switched %0d times for %0d changes", what, channel, shown, pattern_changes[channel]));
+      end
+    endtask
+
+    task wait_stalled(int channel);
+      longint limit;
+      limit = core_cycle + 2000;
+      while (!(out_valid[channel] === 1'b1 && out_ready[channel] === 1'b0) && core_cycle < limit)
+        core_wait(1);
+    endtask
+
+    // A window, after which each channel must have sent one run of pattern samples alone, from 0 where restart
+    // is set and else going on from its last count.
+    task pattern_run(int cycles, bit [1:0] restart, string what);
+      int runs_before [2];
+      int next_before [2];
+      run_summary run;
+      for (int channel = 0; channel < 2; channel++) begin
+        runs_before[channel] = checkers[channel].run_count();
+        next_before[channel] = restart[channel] ? 0 : checkers[channel].pattern_next;
+      end
+      window(cycles);
+      finish_runs();
+      for (int channel = 0; channel < 2; channel++) begin
+        expect_runs(channel, runs_before[channel], 1, 1, what);
+        expect_groups(channel, runs_before[channel], cycles, what);
+        if (checkers[channel].run_count() != runs_before[channel] + 1)
+          continue;
+        run = checkers[channel].runs[runs_before[channel]];
+        if (run.patterns != run.outputs)
+          fail($sformatf("%s: out%0d sent %0d data samples", what, channel, run.outputs - run.patterns));
+        if (checkers[channel].pattern_next != next_before[channel] + run.outputs)
+          fail($sformatf("%s: out%0d counted from %0d to %0d over %0d samples", what, channel, next_before[channel],
+                         checkers[channel].pattern_next, run.outputs));
+      end
+    endtask
+
+    task test_pattern_mode();
+      int runs_before [2];
+      int drops_before [2];
+      int drops;
+      bit [31:0] value;
+
+      pattern_start();
+      for (int channel = 0; channel < 2; channel++)
+        runs_before[channel] = checkers[channel].run_count();
+      radar_rx_window = 1'b1;
+      core_wait(150);
+
+      // each channel alone, then a write that leaves both bits, mid-stream
+      write_pattern(2'b01);
+      core_wait(60);
+      write_pattern(2'b11);
+      core_wait(60);
+      expect_register(REG_CONTROL, pattern_control(2'b11), 32'hFFFF_FFFF, "CONTROL with both pattern bits");
+      write_pattern(2'b11, 3);
+      core_wait(60);
+      expect_register(REG_CONTROL, pattern_control(2'b11, 3), 32'hFFFF_FFFF, "CONTROL after a write that kept the bits");
+      expect_switches("set mid-stream");
+
+      // writes while a sample waits against ready low
+      fork
+        stall(0, '{28});
+        stall(1, '{28});
+        begin
+          wait_stalled(0);
+          write_pattern(2'b10);
+        end
+      join
+      fork
+        stall(0, '{28});
+        stall(1, '{28});
+        begin
+          wait_stalled(1);
+          write_pattern(2'b01);
+        end
+      join
+      fork
+        stall(0, '{28});
+        stall(1, '{28});
+        begin
+          wait_stalled(0);
+          write_pattern(2'b11);
+        end
+      join
+      expect_switches("writes while a sample waits");
+
+      // long stalls, then back-to-back transfers with the FIFO full
+      stall_both('{32}, "pattern, one stall of 32 cycles", 0);
+      stall_both('{31, 1}, "pattern, stalls of 31 and 1 cycles", 0);
+      ready_random = '{35, 35};
+      core_wait(300);
+      write_pattern(2'b00);
+      core_wait(200);
+      write_pattern(2'b11);
+      core_wait(300);
+      ready_random = '{0, 0};
+      out_ready[0] = 1'b1;
+      out_ready[1] = 1'b1;
+      core_wait(60);
+      expect_switches("set and clear with random ready");
+
+      // beyond the limit the newest samples are dropped, and the count goes on without a gap
+      for (int channel = 0; channel < 2; channel++) begin
+        checkers[channel].drops_allowed = 1;
+        drops_before[channel] = checkers[channel].current.drops;
+      end
+      fork
+        stall(0, '{48});
+        stall(1, '{48});
+      join
+      for (int channel = 0; channel < 2; channel++) begin
+        read_register(channel_register(channel, REG_DROP_COUNT), value);
+        if (value == 0)
+          fail($sformatf("out%0d lost no sample in pattern mode with ready low for 48 cycles", channel));
+        expect_register(channel_register(channel, REG_CH_STATUS), 1, 32'h1, "OVERFLOW in pattern mode");
+      end
+      write_pattern(2'b00);
+      core_wait(100);
+      for (int channel = 0; channel < 2; channel++) begin
+        drops = checkers[channel].current.drops - drops_before[channel];
+        read_register(channel_register(channel, REG_DROP_COUNT), value);
+        $display("pattern mode: out%0d lost %0d samples, DROP_COUNT %0d", channel, drops, value);
+        if (value !== 32'(drops))
+          fail($sformatf("pattern mode: out%0d DROP_COUNT is %0d, %0d samples are missing", channel, value, drops));
+        write_register(channel_register(channel, REG_CH_STATUS), 32'h1);
+        write_register(channel_register(channel, REG_DROP_COUNT), 0);
+      end
+      expect_switches("the drop rule");
+
+      radar_rx_window = 1'b0;
+      finish_runs();
+      for (int channel = 0; channel < 2; channel++) begin
+        expect_runs(channel, runs_before[channel], 1, 300, "pattern_mode");
+        checkers[channel].drops_allowed = 0;
+        if (checkers[channel].run_count() == runs_before[channel] + 1
+            && checkers[channel].runs[runs_before[channel]].patterns < 150)
+          fail($sformatf("pattern_mode: out%0d sent only %0d pattern samples", channel,
+                         checkers[channel].runs[runs_before[channel]].patterns));
+      end
+    endtask
+
+    // The count wraps from 65535 to 0 only after 65,536 samples, so this run is the long one of the bench.
+    task test_pattern_wrap();
+      bit [1:0] restart;
+      pattern_start();
+      restart = ~pattern_bits;
+      write_pattern(2'b11);
+      core_wait(60);
+      pattern_run(300000, restart, "pattern_wrap");
+      for (int channel = 0; channel < 2; channel++)
+        if (checkers[channel].pattern_next <= 65536)
+          fail($sformatf("pattern_wrap: out%0d counted only to %0d, short of the wrap", channel,
+                         checkers[channel].pattern_next));
+      write_pattern(2'b00);
+      core_wait(60);
+    endtask
+
+    task test_pattern_idle();
+      bit [31:0] data [$];
+      longint seen [2];
+      bit quiet [2];
+      int trials;
+
+      pattern_start();
+
+      // set while idle, a run from 0, and the next run going on from its count
+      write_pattern(2'b11);
+      pattern_run(54, 2'b11, "first pattern run");
+      pattern_run(54, 2'b00, "second pattern run");
+
+      // clear and set with nothing between, of both channels and of each alone, or with a bank access between
+      write_pattern(2'b00);
+      write_pattern(2'b11);
+      pattern_run(54, 2'b11, "clear and set while idle");
+      write_pattern(2'b10);
+      write_pattern(2'b11);
+      pattern_run(54, 2'b01, "clear and set of channel 0 while idle");
+      write_pattern(2'b01);
+      write_pattern(2'b11);
+      pattern_run(54, 2'b10, "clear and set of channel 1 while idle");
+      write_pattern(2'b00);
+      for (int channel = 0; channel < 2; channel++)
+        mem_read_words(bank_memory(channel, BASE_SET, 0), bank_address(BASE_SET, 0), 1, data);
+      write_pattern(2'b11);
+      pattern_run(54, 2'b11, "clear, bank read and set while idle");
+
+      // A one-cycle strobe admits a group now and then, so it is tried until each channel has seen one that
+      // admitted nothing. A group it admits is a data run of one sample.
+      quiet = '{0, 0};
+      trials = 0;
+      for (int trial = 0; trial < 8 && !(quiet[0] && quiet[1]); trial++) begin
+        trials++;
+        write_pattern(2'b00);
+        seen = transfers;
+        window(1);
+        core_wait(CHANNEL_SETTLE);
+        for (int channel = 0; channel < 2; channel++)
+          if (transfers[channel] == seen[channel])
+            quiet[channel] = 1;
+        finish_runs();
+        write_pattern(2'b11);
+        pattern_run(54, 2'b11, "clear, strobe and set while idle");
+      end
+      $display("one-cycle strobes: %0d tried before each channel had one that admitted nothing", trials);
+      for (int channel = 0; channel < 2; channel++)
+        if (!quiet[channel])
+          fail($sformatf("every one-cycle strobe admitted a group in channel %0d", channel));
+      write_pattern(2'b00);
+      expect_switches("pattern_idle");
+    endtask
+
+    task test_pattern_reset_core();
+      int runs_before [2];
+      longint seen [2];
+      int performed;
+      bit [1:0] bits;
+      bit [31:0] value;
+      bit [31:0] rdata;
+      bit acknowledged;
+
+      pattern_start();
+
+      // The core reset alone in mid-traffic: bits and count to 0, and the stream empties. The channels stay
+      // idle after it, so only the reset can have cleared the count before the next set.
+      for (int channel = 0; channel < 2; channel++)
+        runs_before[channel] = checkers[channel].run_count();
+      radar_rx_window = 1'b1;
+      core_wait(150);
+      write_pattern(2'b11);
+      core_wait(random_range(60, 120));
+      radar_rx_window = 1'b0;
+      core_reset_pulse(real'(random_range(80, 200)));
+      seen = transfers;
+      pattern_bits = 2'b00;
+      expect_register(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after the core reset");
+      core_wait(CHANNEL_SETTLE);
+      for (int channel = 0; channel < 2; channel++) begin
+        if (transfers[channel] != seen[channel])
+          fail($sformatf("out%0d sent %0d samples after the core reset", channel, transfers[channel] - seen[channel]));
+        expect_runs(channel, runs_before[channel], 1, 20, "core reset in pattern mode");
+      end
+      write_pattern(2'b11);
+      pattern_run(54, 2'b11, "pattern run after the core reset");
+      write_pattern(2'b00);
+
+      // core resets that cut a write of CONTROL, swept over the access
+      performed = 0;
+      for (int trial = 0; trial < 8; trial++) begin
+        bits = trial % 3 == 0 ? 2'b01 : trial % 3 == 1 ? 2'b10 : 2'b11;
+        for (int channel = 0; channel < 2; channel++) begin
+          runs_before[channel] = checkers[channel].run_count();
+          use_set(channel, active_set[channel]);
+        end
+        radar_rx_window = 1'b1;
+        core_wait(random_range(100, 150));
+        fork
+          begin
+            reg_start(1, REG_CONTROL, pattern_control(bits));
+            reg_finish(rdata, acknowledged);
+          end
+          begin
+            wait (reg_req === 1'b1);
+            #(real'(5 + 32 * trial) + real'(random_range(0, 12)));
+            core_reset_pulse(real'(random_range(80, 200)));
+          end
+        join
+        if (!acknowledged || rdata !== 0)
+          fail($sformatf("the CONTROL write cut by the core reset ended with ack %b and data %08h", acknowledged, rdata));
+        read_register(REG_CONTROL, value);
+        if (value !== CONTROL_RESET && value !== pattern_control(bits))
+          fail($sformatf("CONTROL after a write of %08h cut by the core reset reads %08h", pattern_control(bits), value));
+        performed += value[13:12] == bits;
+        pattern_bits = value[13:12];
+        core_wait(150);
+        write_pattern(2'b00);
+        core_wait(60);
+        radar_rx_window = 1'b0;
+        finish_runs();
+        for (int channel = 0; channel < 2; channel++)
+          expect_runs(channel, runs_before[channel], 2, 10, $sformatf("CONTROL write cut by core reset %0d", trial));
+      end
+      $display("core resets across a CONTROL write: %0d of 8 writes performed after the reset", performed);
+
+      // a write raised in the first clk_reg cycle after the reset
+      for (int channel = 0; channel < 2; channel++) begin
+        runs_before[channel] = checkers[channel].run_count();
+        use_set(channel, active_set[channel]);
+      end
+      radar_rx_window = 1'b1;
+      core_wait(random_range(100, 150));
+      fork
+        core_reset_pulse(real'(random_range(80, 200)));
+        begin
+          wait (rst_core_n === 1'b0);
+          wait (rst_core_n === 1'b1);
+          reg_start(1, REG_CONTROL, pattern_control(2'b11));
+          reg_finish(rdata, acknowledged);
+        end
+      join
+      if (!acknowledged)
+        fail("no reg_ack for the CONTROL write raised after the core reset");
+      pattern_bits = 2'b11;
+      expect_register(REG_CONTROL, pattern_control(2'b11), 32'hFFFF_FFFF, "CONTROL written after the core reset");
+      core_wait(150);
+      write_pattern(2'b00);
+      core_wait(60);
+      radar_rx_window = 1'b0;
+      finish_runs();
+      for (int channel = 0; channel < 2; channel++)
+        expect_runs(channel, runs_before[channel], 2, 10, "CONTROL write after the core reset");
+    endtask
+
+    task test_pattern_reset_adc();
+      int runs_before [2];
+      int other;
+      int start;
+      int queued;
+      int received;
+      bit [1:0] bits;
+      bit [31:0] value;
+
+      pattern_start();
+      for (int channel = 0; channel < 2; channel++) begin
+        other = 1 - channel;
+        bits = channel == 0 ? 2'b01 : 2'b10;
+        write_pattern(bits);
+        for (int k = 0; k < 2; k++) begin
+          runs_before[k] = checkers[k].run_count();
+          use_set(k, active_set[k]);
+        end
+        radar_rx_window = 1'b1;
+        core_wait(random_range(200, 300));
+
+        // The FIFO fills while ready is low. The converter reset falls ten cycles into the stall, and ready
+        // rises while the FIFO restarts.
+        start = int'(stall_edges[channel]);
+        queued = 0;
+        fork
+          stall(channel, '{28});
+          begin
+            while (stall_edges[channel] < start + 10)
+              core_wait(1);
+            adc_reset_pulse(channel, 200.0);
+            checkers[channel].restart(adc_release_ps[channel]);
+            write_register(REG_CONTROL, pattern_control(bits, 5));
+            expect_register(REG_CONTROL, pattern_control(bits, 5), 32'hFFFF_FFFF, "CONTROL after the converter reset");
+          end
+          begin
+            while (stall_edges[channel] < start + 28)
+              core_wait(1);
+            received = checkers[channel].pattern_received;
+            core_wait(8);
+            queued = checkers[channel].pattern_received - received;
+          end
+        join
+        if (queued < 5)
+          fail($sformatf("out%0d sent %0d samples in the 8 cycles after ready rose, with the FIFO nearly full",
+                         channel, queued));
+        received = checkers[channel].pattern_received;
+        core_wait(random_range(300, 400));
+        radar_rx_window = 1'b0;
+        finish_runs();
+        if (checkers[channel].pattern_received - received < 20)
+          fail($sformatf("out%0d sent %0d pattern samples after the FIFO restarted", channel,
+                         checkers[channel].pattern_received - received));
+        expect_runs(other, runs_before[other], 1, 100, "other channel during a converter reset");
+        expect_register(channel_register(channel, REG_DROP_COUNT), 0, 32'hFFFF, "DROP_COUNT after the converter reset");
+        expect_register(channel_register(channel, REG_CH_STATUS), 32'h2, 32'h3, "CH_STATUS after the converter reset");
+        write_register(channel_register(channel, REG_CH_STATUS), 32'h2);
+        write_pattern(2'b00);
+      end
+    endtask
+
+    task test_pattern_reset_reg();
+      int runs_before [2];
+      int performed;
+      bit [1:0] bits;
+      bit [31:0] rdata;
+      bit acknowledged;
+
+      pattern_start();
+      for (int channel = 0; channel < 2; channel++)
+        runs_before[channel] = checkers[channel].run_count();
+      radar_rx_window = 1'b1;
+      core_wait(100);
+
+      performed = 0;
+      for (int trial = 0; trial < 8; trial++) begin
+        bits = pattern_bits ^ (trial % 3 == 0 ? 2'b01 : trial % 3 == 1 ? 2'b10 : 2'b11);
+
+        // the reset cuts the write at a random point, and the host drops its request with it
+        reg_start(1, REG_CONTROL, pattern_control(bits));
+        #(real'(random_range(0, 700)) + 0.5);
+        drive_reset(PIN_REG, 1'b0);
+        reg_req = 1'b0;
+        #(real'(random_range(60, 300)));
+
+        // the read-back is raised during the reset in half the trials, else in the first cycle after it
+        if (trial % 2 == 1)
+          reg_start(0, REG_CONTROL, 0);
+        @(posedge clk_reg);
+        #(real'(random_range(0, 39)));
+        drive_reset(PIN_REG, 1'b1);
+        if (trial % 2 == 0)
+          reg_start(0, REG_CONTROL, 0);
+        reg_finish(rdata, acknowledged);
+        if (!acknowledged)
+          fail("no reg_ack for the CONTROL read after the register reset");
+        if (rdata !== pattern_control(bits) && rdata !== pattern_control(pattern_bits))
+          fail($sformatf("register reset %0d: CONTROL reads %08h after a write of %08h over %08h", trial, rdata,
+                         pattern_control(bits), pattern_control(pattern_bits)));
+        for (int channel = 0; channel < 2; channel++)
+          checkers[channel].pattern_settle(rdata[12 + channel], acknowledge_ps);
+        performed += rdata[13:12] == bits;
+        pattern_bits = rdata[13:12];
+        core_wait(random_range(40, 120));
+      end
+      $display("register resets across a CONTROL write: %0d of 8 writes performed", performed);
+
+      write_pattern(2'b00);
+      core_wait(60);
+      radar_rx_window = 1'b0;
+      finish_runs();
+      for (int channel = 0; channel < 2; channel++)
+        expect_runs(channel, runs_before[channel], 1, 100, "register resets across pattern writes");
+    endtask
