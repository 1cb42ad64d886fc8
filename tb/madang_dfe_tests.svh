    // HELPERS FOR THE TESTS
    bit [31:0] replica_words [$];
    bit [31:0] capture_words [2][$];
    int capture_length [2] = '{0, 0};

    task load_replica(int count);
      bit [31:0] data [$];
      load_hex($sformatf("lms_taps%0d_replica.hex", taps == 4 ? 4 : 8), 512, data);
      replica_words.delete();
      for (int k = 0; k < count; k++)
        replica_words.push_back(data[k]);
      mem_write_words(MEMORY_REPLICA, 0, replica_words);
      for (int k = count; k < 512; k++)
        replica_words.push_back(data[k]);
    endtask

    function bit [31:0] control_word(bit automatic_start, bit channel0, bit channel1, int passes, int mu_shift);
      return {20'd0, 4'(mu_shift), 4'(passes - 1), 1'b0, channel1, channel0, automatic_start};
    endfunction

    // a calibration pulse and the run that it made in each channel
    task calibration_pulse(int cycles, output int run [2]);
      int runs_before [2];
      for (int channel = 0; channel < 2; channel++) begin
        runs_before[channel] = checkers[channel].run_count();
        use_set(channel, active_set[channel]);
      end
      pulse(cycles);
      finish_runs();
      for (int channel = 0; channel < 2; channel++) begin
        expect_runs(channel, runs_before[channel], 1, cycles / 5 - 2, "calibration pulse");
        expect_groups(channel, runs_before[channel], cycles, "calibration pulse");
        run[channel] = runs_before[channel];
      end
    endtask

    // capture buffer, count and MAV of a pulse run against the reference
    task check_capture(int channel, int run, string what);
      longint sums [2];
      longint counts [2];
      bit [31:0] words [$];
      int outputs;
      outputs = checkers[channel].runs[run].outputs;
      expect_register(channel_register(channel, REG_CAPTURE_COUNT), 32'(outputs), 32'h3FF, {what, ": CAPTURE_COUNT"});
      checkers[channel].run_hb2(run, outputs, words);
      capture_words[channel] = words;
      capture_length[channel] = outputs;
      foreach (words[k]) begin
        shadow[MEMORY_CAPTURE + channel][k] = words[k];
        known[MEMORY_CAPTURE + channel][k] = 1;
      end
      mem_check_words(MEMORY_CAPTURE + channel, 0, outputs, {what, ": capture buffer"});
      checkers[channel].run_mav(run, outputs, sums, counts);
      for (int core = 0; core < 2; core++) begin
        expect_register(channel_register(channel, REG_SUM + 8'(2 * core)), 32'(sums[core]), 32'hFFFF_FFFF,
                   $sformatf("%s: SUM of channel %0d core %0d", what, channel, core));
        expect_register(channel_register(channel, REG_COUNT + 8'(2 * core)), 32'(counts[core]), 32'hFFFF,
                   $sformatf("%s: COUNT of channel %0d core %0d", what, channel, core));
      end
    endtask

    // polls STATUS until training ends and gives the cycles since start_cycle
    task lms_wait(longint start_cycle, output longint cycles, output bit [31:0] status);
      longint limit;
      limit = core_cycle + 400000;
      do begin
        read_register(REG_STATUS, status);
      end while (status[LMS_BUSY] === 1'b1 && core_cycle < limit);
      if (status[LMS_BUSY] !== 1'b0)
        fail($sformatf("training did not end, STATUS %08h", status));
      cycles = core_cycle - start_cycle;
    endtask

    // starts training and returns the cycle at which the request rose
    task lms_start(output longint start_cycle);
      bit [31:0] rdata;
      bit acknowledged;
      reg_start(1, REG_COMMAND, 32'h1);
      start_cycle = core_cycle;
      reg_finish(rdata, acknowledged);
      if (!acknowledged)
        fail("no reg_ack for LMS_START");
    endtask

    function bit [255:0] expected_training(int channel, bit [255:0] initial_words, int passes, int mu_shift);
      return lms_train(taps, capture_words[channel], replica_words, capture_length[channel], initial_words, passes, mu_shift);
    endfunction

    task check_trained(int channel, int set, bit [255:0] expected, string what);
      bit [255:0] words;
      read_set(channel, set, words);
      if (words !== expected)
        fail($sformatf("%s: channel %0d set %0d holds %064h, the reference trained %064h", what, channel, set, words, expected));
      for (int word = 0; word < taps; word++) begin
        shadow[bank_memory(channel, set, word)][bank_address(set, word)] = expected[32 * word +: 32];
        known[bank_memory(channel, set, word)][bank_address(set, word)] = 1;
      end
    endtask

    // sets that must be marked in both channels, with -1 for every set and -2 for all but set 0
    task expect_marks(int marked [$], string what);
      bit [31:0] words [4];
      bit expected;
      int wrong;
      for (int channel = 0; channel < 2; channel++) begin
        read_marks(channel, words);
        wrong = 0;
        for (int set = 0; set < 128; set++) begin
          expected = 0;
          if (set < sets_per_channel) begin
            foreach (marked[k])
              if (marked[k] == set || marked[k] == -1 || (marked[k] == -2 && set != 0))
                expected = 1;
          end
          if (mark_bit(words, set) !== expected) begin
            wrong++;
            if (wrong <= 3)
              fail($sformatf("%s: channel %0d set %0d mark is %b, expected %b", what, channel, set, mark_bit(words, set),
                             expected));
          end
        end
      end
    endtask

    task forget_set(int channel, int set);
      for (int word = 0; word < taps; word++)
        known[bank_memory(channel, set, word)][bank_address(set, word)] = 0;
    endtask

    // a reset of both converters clears every mark
    task clear_marks();
      fork
        adc_reset_pulse(0, 100.0);
        adc_reset_pulse(1, 100.0);
      join
      core_wait(20);
      expect_marks('{}, "marks after a reset of both converters");
      for (int channel = 0; channel < 2; channel++) begin
        checkers[channel].restart(adc_release_ps[channel]);
        write_register(channel_register(channel, REG_CH_STATUS), 32'h2);
      end
    endtask

    task clear_status();
      write_register(REG_STATUS, 32'h1E);
      expect_register(REG_STATUS, 0, 32'h1E, "STATUS after clearing");
    endtask

    // WORKLOAD
    task test_workload();
      int runs_before [2];
      bit [31:0] cycle_value;
      bit [31:0] first_cycle;
      longint request_cycle;
      longint answer_cycle;
      longint low;
      longint high;
      real per_sample;
      real worst_per_sample;
      longint equalizer_cycles;
      longint latency_min;
      longint latency_max;
      real latency_mean;
      run_summary run;

      prime();
      for (int channel = 0; channel < 2; channel++) begin
        runs_before[channel] = checkers[channel].run_count();
        use_set(channel, BASE_SET);
      end
      request_cycle = core_cycle;
      read_register(REG_CYCLE, cycle_value);
      answer_cycle = core_cycle;

      fork
        window(9153);
        begin
          core_wait(3000);
          for (int channel = 0; channel < 2; channel++)
            expect_register(channel_register(channel, REG_CH_STATUS), 32'h100, 32'h100, "RUNNING during the window");
        end
      join
      finish_runs();

      worst_per_sample = 0;
      equalizer_cycles = 0;
      latency_min = 1000000;
      latency_max = 0;
      latency_mean = 0;
      for (int channel = 0; channel < 2; channel++) begin
        expect_runs(channel, runs_before[channel], 1, 2000, "workload");
        expect_groups(channel, runs_before[channel], 9153, "workload");
        if (checkers[channel].run_count() != runs_before[channel] + 1)
          continue;
        run = checkers[channel].runs[runs_before[channel]];
        per_sample = real'(run.last_cycle - run.first_cycle) / real'(run.outputs - 1);
        if (per_sample > worst_per_sample)
          worst_per_sample = per_sample;
        if (run.min_interval > equalizer_cycles)
          equalizer_cycles = run.min_interval;
        if (run.latency_min < latency_min)
          latency_min = run.latency_min;
        if (run.latency_max > latency_max)
          latency_max = run.latency_max;
        latency_mean += real'(run.latency_sum) / real'(run.outputs) / 2.0;
        $display("channel %0d: %0d outputs from cycle %0d to %0d, %.3f cycles a sample, shortest interval %0d",
                 channel, run.outputs, run.first_cycle, run.last_cycle, per_sample, run.min_interval);

        // FIRST_CYCLE lies between the run's first sample and its first output
        read_register(channel_register(channel, REG_FIRST_CYCLE), first_cycle);
        low = records[channel].capture_cycle[run.start] + (longint'(cycle_value) - answer_cycle) - 2;
        high = run.first_cycle + (longint'(cycle_value) - request_cycle);
        if (longint'(first_cycle) < low || longint'(first_cycle) > high)
          fail($sformatf("channel %0d FIRST_CYCLE is %0d, expected %0d to %0d", channel, first_cycle, low, high));

        expect_register(channel_register(channel, REG_CH_STATUS), 0, 32'h105, "CH_STATUS after the workload");
        expect_register(channel_register(channel, REG_DROP_COUNT), 0, 32'hFFFF, "DROP_COUNT after the workload");
      end

      $display("FIGURE cycles_per_sample %.2f", worst_per_sample);
      $display("FIGURE equalizer_cycles %0d", equalizer_cycles);
      $display("latency %0d to %0d cycles, mean %.1f, from the last converter sample of a group to its output",
               latency_min, latency_max, latency_mean);
    endtask

    // BACKPRESSURE
    // Ready is lowered while valid is low, so every counted cycle lies after a rise of valid.
    task stall(int channel, int lows [$]);
      longint target;
      longint limit;
      limit = core_cycle + 2000;
      while (out_valid[channel] === 1'b1 && core_cycle < limit)
        core_wait(1);
      foreach (lows[k]) begin
        out_ready[channel] = 1'b0;
        target = stall_edges[channel] + lows[k];
        while (stall_edges[channel] < target && core_cycle < limit)
          core_wait(1);
        out_ready[channel] = 1'b1;
        core_wait(1);
      end
      if (core_cycle >= limit)
        fail($sformatf("out%0d: the stall pattern did not finish", channel));
      core_wait(60);
    endtask

    task stall_both(int lows [$], string what, bit must_drop);
      int drops_before [2];
      int drops;
      bit [31:0] value;
      for (int channel = 0; channel < 2; channel++)
        drops_before[channel] = checkers[channel].current.drops;
      fork
        stall(0, lows);
        stall(1, lows);
      join
      for (int channel = 0; channel < 2; channel++) begin
        drops = checkers[channel].current.drops - drops_before[channel];
        read_register(channel_register(channel, REG_DROP_COUNT), value);
        $display("%s: out%0d lost %0d samples, DROP_COUNT %0d", what, channel, drops, value);
        if (value !== 32'(drops))
          fail($sformatf("%s: out%0d DROP_COUNT is %0d, %0d samples are missing", what, channel, value, drops));
        expect_register(channel_register(channel, REG_CH_STATUS), drops > 0 ? 1 : 0, 32'h1, {what, ": OVERFLOW"});
        if (must_drop && drops == 0)
          fail($sformatf("%s: out%0d lost no sample", what, channel));
        if (drops > 0) begin
          write_register(channel_register(channel, REG_CH_STATUS), 32'h1);
          write_register(channel_register(channel, REG_DROP_COUNT), 0);
          expect_register(channel_register(channel, REG_CH_STATUS), 0, 32'h1, {what, ": OVERFLOW after clearing"});
          expect_register(channel_register(channel, REG_DROP_COUNT), 0, 32'hFFFF, {what, ": DROP_COUNT after clearing"});
        end
      end
    endtask

    task test_backpressure();
      int runs_before [2];
      prime();
      for (int channel = 0; channel < 2; channel++) begin
        runs_before[channel] = checkers[channel].run_count();
        use_set(channel, BASE_SET);
      end
      radar_rx_window = 1'b1;
      core_wait(120);

      // within the limit, exact
      stall_both('{32}, "one stall of 32 cycles", 0);
      stall_both('{8, 8, 8, 8}, "four stalls of 8 cycles", 0);
      stall_both('{31, 1}, "stalls of 31 and 1 cycles", 0);
      ready_random = '{35, 35};
      core_wait(600);
      ready_random = '{0, 0};
      out_ready[0] = 1'b1;
      out_ready[1] = 1'b1;
      core_wait(60);

      // beyond it the newest samples are dropped and counted
      for (int channel = 0; channel < 2; channel++)
        checkers[channel].drops_allowed = 1;
      stall_both('{33}, "one stall of 33 cycles", 0);
      stall_both('{48}, "one stall of 48 cycles", 1);
      stall_both('{32, 32, 32}, "stalls of 32 cycles with one cycle between", 1);
      stall_both('{32}, "one stall of 32 cycles after drops", 0);

      radar_rx_window = 1'b0;
      finish_runs();
      for (int channel = 0; channel < 2; channel++) begin
        expect_runs(channel, runs_before[channel], 1, 300, "backpressure");
        checkers[channel].drops_allowed = 0;
      end
    endtask

    // CALIBRATION
    task test_calibration();
      int run [2];
      bit [31:0] status;
      longint start_cycle;
      longint duration;
      longint cycles;
      bit [255:0] expected [2];

      prime();
      load_replica(96);

      // with no capture yet, training writes the active set back unchanged
      for (int channel = 0; channel < 2; channel++) begin
        expect_register(channel_register(channel, REG_CAPTURE_COUNT), 0, 32'h3FF, "CAPTURE_COUNT before any pulse");
        write_register(channel_register(channel, REG_LMS_SET), 6);
        capture_words[channel].delete();
        capture_length[channel] = 0;
      end
      lms_start(start_cycle);
      lms_wait(start_cycle, duration, status);
      if (status[4:1] !== 4'b0001)
        fail($sformatf("STATUS after training on an empty capture is %08h", status));
      clear_status();
      for (int channel = 0; channel < 2; channel++) begin
        check_trained(channel, 6, shadow_set(channel, BASE_SET), "training on an empty capture");
        expect_mark(channel, 6, 1, "training on an empty capture");
        write_register(channel_register(channel, REG_LMS_SET), 7);
      end

      // with neither channel enabled, training ends at once and writes nothing
      write_register(REG_CONTROL, control_word(0, 0, 0, 1, 8));
      lms_start(start_cycle);
      lms_wait(start_cycle, duration, status);
      if (duration > 400)
        fail($sformatf("training with no channel took %0d cycles", duration));
      clear_status();
      for (int channel = 0; channel < 2; channel++) begin
        expect_mark(channel, 7, 0, "training with no channel");
        write_register(channel_register(channel, REG_LMS_SET), 1);
      end

      // LMS_ABORT swept over the loads and write-backs of a training on the empty capture. The target may
      // keep some new words, so it leaves the shadow.
      for (int trial = 0; trial < 12; trial++) begin
        int set;
        set = 20 + trial;
        for (int channel = 0; channel < 2; channel++) begin
          write_register(channel_register(channel, REG_LMS_SET), set);
          forget_set(channel, set);
        end
        write_register(REG_CONTROL, control_word(0, 1, 1, 1, 8));
        lms_start(start_cycle);
        core_wait(8 * trial);
        write_register(REG_COMMAND, 32'h2);
        lms_wait(start_cycle, cycles, status);
        if (status[LMS_ABORTED] === status[LMS_DONE])
          fail($sformatf("STATUS after LMS_ABORT late in training is %08h", status));
        clear_status();
        for (int channel = 0; channel < 2; channel++)
          expect_mark(channel, set, status[LMS_DONE], "target of a training with LMS_ABORT");
      end
      for (int channel = 0; channel < 2; channel++)
        write_register(channel_register(channel, REG_LMS_SET), 1);

      // capture, MAV and training of both channels
      write_register(REG_CONTROL, control_word(0, 1, 1, 2, 10));
      calibration_pulse(297, run);
      for (int channel = 0; channel < 2; channel++)
        check_capture(channel, run[channel], "first pulse");
      lms_start(start_cycle);
      expect_register(REG_STATUS, 1, 32'h1, "LMS_BUSY during training");
      lms_wait(start_cycle, duration, status);
      $display("training of %0d and %0d samples, two passes, took about %0d cycles", capture_length[0], capture_length[1],
               duration);
      if (status[4:1] !== 4'b0001)
        fail($sformatf("STATUS after training is %08h", status));
      clear_status();
      for (int channel = 0; channel < 2; channel++) begin
        expected[channel] = expected_training(channel, shadow_set(channel, BASE_SET), 2, 10);
        check_trained(channel, 1, expected[channel], "training");
        expect_mark(channel, 1, 1, "trained set");
      end

      // steps large enough to saturate the working set
      begin
        for (int channel = 0; channel < 2; channel++)
          write_register(channel_register(channel, REG_LMS_SET), 7);
        write_register(REG_CONTROL, control_word(0, 1, 1, 4, 0));
        lms_start(start_cycle);
        lms_wait(start_cycle, cycles, status);
        clear_status();
        for (int channel = 0; channel < 2; channel++) begin
          expected[channel] = expected_training(channel, shadow_set(channel, BASE_SET), 4, 0);
          check_trained(channel, 7, expected[channel], "training with MU_SHIFT 0");
        end
      end

      // LMS_ABORT stops training and marks nothing
      for (int channel = 0; channel < 2; channel++)
        write_register(channel_register(channel, REG_LMS_SET), 8);
      write_register(REG_CONTROL, control_word(0, 1, 1, 8, 10));
      lms_start(start_cycle);
      core_wait(int'(duration));
      write_register(REG_COMMAND, 32'h2);
      expect_register(REG_STATUS, 32'h4, 32'h7, "STATUS after LMS_ABORT");
      clear_status();
      for (int channel = 0; channel < 2; channel++)
        expect_mark(channel, 8, 0, "target of the training stopped by LMS_ABORT");

      // the trained set is taken at the next run start
      for (int channel = 0; channel < 2; channel++) begin
        write_register(channel_register(channel, REG_SET_REQUEST), 1);
        use_set(channel, 1);
      end
      window_run(297, "switch to the trained set");
      for (int channel = 0; channel < 2; channel++)
        expect_active(channel, 1, "switch to the trained set");

      // a set without a mark is not taken until it is marked
      for (int channel = 0; channel < 2; channel++) begin
        expect_mark(channel, 3, 0, "set never written");
        write_register(channel_register(channel, REG_SET_REQUEST), 3);
      end
      window_run(198, "request of an unmarked set");
      for (int channel = 0; channel < 2; channel++) begin
        if (last_set(channel) != 1)
          fail($sformatf("channel %0d ran with set %0d before set 3 was marked", channel, last_set(channel)));
        expect_active(channel, 1, "request of an unmarked set");
        write_set(channel, 3, other_set);
        write_register(channel_register(channel, REG_MARK_SET), 3);
        expect_mark(channel, 3, 1, "set marked by firmware");
        use_set(channel, 3);
      end
      window_run(198, "request after the mark");
      for (int channel = 0; channel < 2; channel++)
        expect_active(channel, 3, "request after the mark");

      // a pulse during training aborts it and starts a new capture
      for (int channel = 0; channel < 2; channel++) begin
        write_register(channel_register(channel, REG_LMS_SET), 4);
        expect_mark(channel, 4, 0, "fresh LMS target");
      end
      write_register(REG_CONTROL, control_word(0, 1, 1, 8, 10));
      lms_start(start_cycle);
      core_wait(int'(duration));
      expect_register(REG_STATUS, 1, 32'h1, "LMS_BUSY before the abort");
      calibration_pulse(198, run);
      expect_register(REG_STATUS, 32'h4, 32'h7, "STATUS after the abort");
      clear_status();
      for (int channel = 0; channel < 2; channel++) begin
        expect_mark(channel, 4, 0, "target of the aborted training");
        check_capture(channel, run[channel], "pulse that aborted training");
      end

      // automatic start after a capture, channel 0 alone
      write_register(REG_CONTROL, control_word(1, 1, 0, 1, 9));
      calibration_pulse(216, run);
      start_cycle = core_cycle;
      lms_wait(start_cycle, cycles, status);
      if (status[4:1] !== 4'b0001)
        fail($sformatf("STATUS after automatic training is %08h", status));
      clear_status();
      for (int channel = 0; channel < 2; channel++)
        check_capture(channel, run[channel], "pulse with LMS_AUTO");
      check_trained(0, 4, expected_training(0, shadow_set(0, 3), 1, 9), "automatic training");
      expect_mark(0, 4, 1, "target of automatic training");
      expect_mark(1, 4, 0, "channel left out of training");

      // pulses that abort training in its first cycles, each followed by a full training on the new capture
      for (int trial = 0; trial < 6; trial++) begin
        write_register(REG_CONTROL, control_word(0, 1, 1, 1, 9));
        lms_start(start_cycle);
        core_wait(1 + 6 * trial);
        calibration_pulse(72, run);
        expect_register(REG_STATUS, 32'h4, 32'h7, "STATUS after a pulse early in training");
        clear_status();
        for (int channel = 0; channel < 2; channel++) begin
          check_capture(channel, run[channel], "pulse early in training");
          write_register(channel_register(channel, REG_LMS_SET), 10 + trial);
        end
        lms_start(start_cycle);
        lms_wait(start_cycle, cycles, status);
        clear_status();
        for (int channel = 0; channel < 2; channel++)
          check_trained(channel, 10 + trial, expected_training(channel, shadow_set(channel, active_set[channel]), 1, 9),
                        "training after an early abort");
      end
      write_register(REG_CONTROL, CONTROL_RESET);
    endtask

    // MEMORIES
    task test_memories();
      bit [31:0] value;
      bit [31:0] before_words [7][$];
      bit [31:0] data [$];
      bit [31:0] words [$];
      int memory;
      int address;
      longint close_cycle;
      longint latency;
      int offset;
      bit [7:0] unlisted [6] = '{8'h05, 8'h07, 8'h0F, 8'h33, 8'h80, 8'hFF};
      longint start_cycle;
      longint cycles;
      bit [31:0] status;
      int single;

      // register fields
      expect_register(REG_CONTROL, CONTROL_RESET, 32'hFF7, "CONTROL reset value");
      expect_register(REG_STATUS, 0, 32'h1F, "STATUS reset value");
      for (int k = 0; k < 4; k++)
        expect_register(REG_GAIN + 8'(k), 32'h8000, 32'hFFFF, "GAIN reset value");
      for (int channel = 0; channel < 2; channel++) begin
        expect_register(channel_register(channel, REG_SET_REQUEST), 0, 32'h7F, "SET_REQUEST reset value");
        expect_register(channel_register(channel, REG_SET_ACTIVE), 0, 32'h7F, "SET_ACTIVE reset value");
        expect_register(channel_register(channel, REG_LMS_SET), 1, 32'h7F, "LMS_SET reset value");
        for (int k = 0; k < 4; k++)
          expect_register(channel_register(channel, REG_MARKS + 8'(k)), 0, 32'hFFFF_FFFF, "MARKS reset value");
        expect_register(channel_register(channel, REG_DROP_COUNT), 0, 32'hFFFF, "DROP_COUNT reset value");
        expect_register(channel_register(channel, REG_CAPTURE_COUNT), 0, 32'h3FF, "CAPTURE_COUNT reset value");
      end
      expect_register(REG_MEM_ADDR, 0, 32'hFFF, "MEM_ADDR reset value");
      foreach (unlisted[k])
        expect_register(unlisted[k], 0, 32'hFFFF_FFFF, "unlisted address");
      write_register(8'h07, 32'hFFFF_FFFF);
      expect_register(8'h07, 0, 32'hFFFF_FFFF, "unlisted address after a write");
      expect_register(REG_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND reads 0");
      expect_register(REG_MARK_SET, 0, 32'hFFFF_FFFF, "MARK_SET reads 0");

      value = random32() & 32'hFF6;
      write_register(REG_CONTROL, value);
      expect_register(REG_CONTROL, value, 32'hFF7, "CONTROL read back");
      write_register(REG_CONTROL, CONTROL_RESET);
      for (int k = 0; k < 4; k++) begin
        value = random32() & 32'hFFFF;
        write_register(REG_GAIN + 8'(k), value);
        expect_register(REG_GAIN + 8'(k), value, 32'hFFFF, "GAIN read back");
        write_register(REG_GAIN + 8'(k), 32'h8000);
      end
      for (int channel = 0; channel < 2; channel++) begin
        value = 32'(random_range(0, sets_per_channel - 1));
        write_register(channel_register(channel, REG_LMS_SET), value);
        expect_register(channel_register(channel, REG_LMS_SET), value, 32'h7F, "LMS_SET read back");
        write_register(channel_register(channel, REG_LMS_SET), 1);
        write_register(channel_register(channel, REG_SET_REQUEST), 32'h55);
        expect_register(channel_register(channel, REG_SET_REQUEST), 32'h55, 32'h7F, "SET_REQUEST read back");
        write_register(channel_register(channel, REG_SET_REQUEST), 0);
      end
      read_register(REG_CYCLE, value);
      begin
        bit [31:0] later;
        longint elapsed;
        elapsed = core_cycle;
        read_register(REG_CYCLE, later);
        elapsed = core_cycle - elapsed;
        if (later - value < 32'(elapsed) - 8 || later - value > 32'(elapsed) + 8)
          fail($sformatf("CYCLE went from %0d to %0d in %0d cycles", value, later, elapsed));
      end

      // marks of every set, given by MARK_SET and by training on an empty capture, cleared by a converter reset
      for (int channel = 0; channel < 2; channel++)
        for (int set = 0; set < sets_per_channel; set++)
          write_register(channel_register(channel, REG_MARK_SET), set);
      expect_marks('{-1}, "every set marked by MARK_SET");
      clear_marks();
      for (int set = 1; set < sets_per_channel; set++) begin
        for (int channel = 0; channel < 2; channel++)
          write_register(channel_register(channel, REG_LMS_SET), set);
        lms_start(start_cycle);
        lms_wait(start_cycle, cycles, status);
      end
      clear_status();
      expect_marks('{-2}, "every set but the active one marked by the LMS");
      clear_marks();
      for (int channel = 0; channel < 2; channel++)
        write_register(channel_register(channel, REG_LMS_SET), 1);

      // every word of every memory with both strobes low
      for (memory = 0; memory < 7; memory++) begin
        if (memory < 4)
          mem_read_words(memory, 0, 4, before_words[memory]);
        data.delete();
        for (address = 0; address < memory_words(memory); address++)
          data.push_back(hash32(32'(memory * 1000 + address) ^ seed));
        mem_write_words(memory, 0, data);
        expect_register(REG_MEM_ADDR, {20'd0, 3'(memory), 9'd0}, 32'hFFF, "MEM_ADDR after a wrap");
        if (memory == 3) begin
          expect_register(REG_STATUS, 32'h10, 32'h10, "WRITE_DROPPED after writes to set 0");
          write_register(REG_STATUS, 32'h10);
        end
      end
      expect_register(REG_STATUS, 0, 32'h10, "WRITE_DROPPED after writes to the capture buffers and replica");
      for (memory = 0; memory < 7; memory++) begin
        mem_check_words(memory, 0, memory_words(memory), "memory read back");
        if (memory < 4) begin
          mem_read_words(memory, 0, 4, words);
          foreach (words[k])
            if (word_set(memory, k) == 0 && words[k] !== before_words[memory][k])
              fail($sformatf("memory %0d word %0d of the active set changed from %08h to %08h", memory, k,
                             before_words[memory][k], words[k]));
        end
      end

      // a single mark, after the writes have cleared every mark
      single = random_range(1, sets_per_channel / 2 - 1);
      for (int channel = 0; channel < 2; channel++)
        write_register(channel_register(channel, REG_MARK_SET), single);
      expect_marks('{single}, "one set marked");
      for (int channel = 0; channel < 2; channel++) begin
        mem_write_words(bank_memory(channel, single, 0), bank_address(single, 0), '{shadow[bank_memory(channel, single, 0)][bank_address(single, 0)]});
        write_register(channel_register(channel, REG_MARK_SET), sets_per_channel - single);
      end
      expect_marks('{sets_per_channel - single}, "another set marked after a write to the first");

      // the memory field 7 selects nothing
      mem_address(MEMORY_NONE, 5);
      write_register(REG_MEM_DATA, 32'hA5A5_5A5A);
      mem_address(MEMORY_NONE, 5);
      expect_register(REG_MEM_DATA, 0, 32'hFFFF_FFFF, "memory field 7");

      // accesses in the first cycles after a drain, swept over the drain's end
      prime();
      for (int channel = 0; channel < 2; channel++)
        use_set(channel, BASE_SET);
      window(63);
      close_cycle = core_cycle;
      finish_runs();
      for (int channel = 0; channel < 2; channel++)
        expect_groups(channel, checkers[channel].run_count() - 1, 63, "short window");
      latency = last_transfer_cycle[0] > last_transfer_cycle[1] ? last_transfer_cycle[0] : last_transfer_cycle[1];
      latency -= close_cycle;
      $display("drain ends about %0d cycles after the window", latency);
      for (int trial = 0; trial < 14; trial++) begin
        memory = trial % 7;
        address = memory < 4 ? bank_address(0, trial % 4) : random_range(0, 511);
        mem_address(memory, address);
        data.delete();
        data.push_back(random32());
        offset = int'(latency) - 10 + trial;
        window(63);
        core_wait(offset > 1 ? offset : 1);
        write_register(REG_MEM_DATA, data[0]);
        shadow[memory][address] = data[0];
        known[memory][address] = 1;
        mem_check_words(memory, address, 1, $sformatf("write %0d cycles after the window", offset));
        finish_runs();
        for (int channel = 0; channel < 2; channel++)
          expect_groups(channel, checkers[channel].run_count() - 1, 63, "window before the drain accesses");
      end
      for (memory = 0; memory < 4; memory++)
        mem_check_words(memory, 0, 16, "sets 0 to 3 after the drain accesses");
    endtask

    // STROBE PHASE
    task test_strobe_phase();
      bit [31:0] outputs [4][2][$];
      int starts [4][2];
      int leading [4][2];
      int runs_before [2];
      int next_index;
      longint burst_ps;
      longint rise_ps;
      longint close_ps;
      int length;
      int differing;
      int first_burst [2];

      prime();
      for (int channel = 0; channel < 2; channel++) begin
        source_mode[channel] = SOURCE_BURST;
        burst_length[channel] = 640;
        use_set(channel, BASE_SET);
      end

      for (int phase = 0; phase < 4; phase++) begin
        core_wait(100);
        for (int channel = 0; channel < 2; channel++)
          runs_before[channel] = checkers[channel].run_count();

        // channel 0's burst starts 600 samples ahead, at the same place on the grid of four in every trial
        next_index = records[0].size() + 600;
        burst_begin[0] = next_index - (next_index % 4);
        burst_ps = records[0].capture_ps[records[0].size() - 1]
                 + longint'(real'(burst_begin[0] - records[0].size() + 1) * adc_period * 1000.0);
        // channel 1 keeps the offset to channel 0 of the first trial, so its grid is the same in every trial
        if (phase == 0) begin
          burst_begin[1] = records[1].size() + burst_begin[0] - records[0].size();
          first_burst = burst_begin;
        end else begin
          burst_begin[1] = first_burst[1] + burst_begin[0] - first_burst[0];
        end
        rise_ps = burst_ps - 500000 + longint'(real'(phase) * adc_period * 1000.0);
        close_ps = burst_ps + longint'(real'(burst_length[0] + 120) * adc_period * 1000.0);
        #((rise_ps - now_ps()) / 1000.0);
        @(posedge clk_core);
        #1 radar_rx_window = 1'b1;
        #((close_ps - now_ps()) / 1000.0);
        @(posedge clk_core);
        #1 radar_rx_window = 1'b0;
        finish_runs();

        for (int channel = 0; channel < 2; channel++) begin
          expect_runs(channel, runs_before[channel], 1, 150, $sformatf("strobe at phase %0d", phase));
          if (checkers[channel].run_count() != runs_before[channel] + 1)
            continue;
          starts[phase][channel] = checkers[channel].runs[runs_before[channel]].start - burst_begin[channel];
          outputs[phase][channel].delete();
          foreach (checkers[channel].log_data[k])
            if (checkers[channel].log_run[k] == runs_before[channel])
              outputs[phase][channel].push_back(checkers[channel].log_data[k]);
          leading[phase][channel] = 0;
          while (leading[phase][channel] < outputs[phase][channel].size()
                 && outputs[phase][channel][leading[phase][channel]] == 0)
            leading[phase][channel]++;
          $display("strobe phase %0d: out%0d run starts %0d samples before the burst, %0d leading zero outputs",
                   phase, channel, -starts[phase][channel], leading[phase][channel]);
        end
      end

      // equal apart from whole output samples at the start
      for (int channel = 0; channel < 2; channel++) begin
        for (int phase = 1; phase < 4; phase++) begin
          if (starts[phase][channel] < starts[phase - 1][channel] || starts[phase][channel] - starts[0][channel] > 4
              || (starts[phase][channel] - starts[0][channel]) % 4 != 0)
            fail($sformatf("out%0d: run start moved from %0d to %0d samples with the strobe phase", channel,
                           starts[0][channel], starts[phase][channel]));
          length = outputs[0][channel].size() - leading[0][channel];
          if (outputs[phase][channel].size() - leading[phase][channel] < length)
            length = outputs[phase][channel].size() - leading[phase][channel];
          if (length < 150)
            fail($sformatf("out%0d: only %0d outputs to compare at phase %0d", channel, length, phase));
          differing = -1;
          for (int k = length - 1; k >= 0; k--)
            if (outputs[phase][channel][leading[phase][channel] + k] !== outputs[0][channel][leading[0][channel] + k])
              differing = k;
          if (differing >= 0)
            fail($sformatf("out%0d: output %0d after the leading zeros differs between strobe phases 0 and %0d",
                           channel, differing, phase));
        end
      end

      // short windows with nothing else in flight must still drain to the output
      for (int channel = 0; channel < 2; channel++)
        source_mode[channel] = SOURCE_TONES;
      for (int trial = 0; trial < 6; trial++) begin
        core_wait(random_range(1, 9));
        window_run(9, "short window");
      end

      // a core bit out of turn is flagged and otherwise processed normally
      for (int channel = 0; channel < 2; channel++) begin
        source_mode[channel] = SOURCE_TONES;
        write_register(channel_register(channel, REG_CH_STATUS), 32'h4);
        runs_before[channel] = checkers[channel].run_count();
      end
      glitch_index[1] = records[1].size() + 200;
      window(495);
      finish_runs();
      for (int channel = 0; channel < 2; channel++) begin
        expect_runs(channel, runs_before[channel], 1, 90, "run with a core bit out of turn");
        expect_groups(channel, runs_before[channel], 495, "run with a core bit out of turn");
        expect_register(channel_register(channel, REG_CH_STATUS), channel == 1 ? 32'h4 : 32'h0, 32'h4, "CORE_MISMATCH");
      end
      write_register(channel_register(1, REG_CH_STATUS), 32'h4);
      expect_register(channel_register(1, REG_CH_STATUS), 0, 32'h4, "CORE_MISMATCH after clearing");
    endtask

    // COLLISIONS
    task test_collisions();
      int runs_before [2];
      int run [2];
      int memory;
      int address;
      int word;
      bit [31:0] data [$];
      bit [31:0] pattern [2][$];
      int read_memory [$];
      int read_address [$];
      bit [31:0] read_value [$];
      bit [31:0] value;
      bit [31:0] status;
      longint start_cycle;
      longint clean_cycles;
      longint cycles;
      bit [255:0] expected [2];

      prime();
      for (int channel = 0; channel < 2; channel++) begin
        write_set(channel, 3, other_set);
        write_register(channel_register(channel, REG_MARK_SET), 3);
        use_set(channel, BASE_SET);
        runs_before[channel] = checkers[channel].run_count();
      end

      // register writes to the active set at every slot phase are dropped
      radar_rx_window = 1'b1;
      core_wait(100);
      for (int trial = 0; trial < 16; trial++) begin
        word = (trial / 2) % taps;
        memory = bank_memory(trial % 2, BASE_SET, word);
        address = bank_address(BASE_SET, word);
        mem_address(memory, address);
        core_wait(trial % 4 + 1);
        write_register(REG_MEM_DATA, random32());
        expect_register(REG_STATUS, 32'h10, 32'h10, $sformatf("WRITE_DROPPED after write %0d to the active set", trial));
        write_register(REG_STATUS, 32'h10);
        mem_check_words(memory, address, 1, "active set after a dropped write");
      end
      expect_register(REG_STATUS, 0, 32'h10, "WRITE_DROPPED after clearing");

      // a write to another set goes through and clears its mark
      for (int channel = 0; channel < 2; channel++) begin
        data.delete();
        data.push_back(random32());
        mem_write_words(bank_memory(channel, 3, 0), bank_address(3, 0), data);
        expect_mark(channel, 3, 0, "set written while running");
        mem_check_words(bank_memory(channel, 3, 0), bank_address(3, 0), 1, "set written while running");
      end
      expect_register(REG_STATUS, 0, 32'h10, "WRITE_DROPPED after a write to another set");
      core_wait(40);
      radar_rx_window = 1'b0;
      finish_runs();
      for (int channel = 0; channel < 2; channel++)
        expect_runs(channel, runs_before[channel], 1, 100, "writes while running");

      // register reads of a capture buffer during a pulse
      for (int channel = 0; channel < 2; channel++) begin
        pattern[channel].delete();
        for (int k = 0; k < 64; k++)
          pattern[channel].push_back(hash32(32'(k + 64 * channel)) ^ seed);
        mem_write_words(MEMORY_CAPTURE + channel, 0, pattern[channel]);
      end
      load_replica(80);
      for (int channel = 0; channel < 2; channel++) begin
        runs_before[channel] = checkers[channel].run_count();
        use_set(channel, BASE_SET);
      end
      fork
        pulse(270);
        begin
          for (int k = 0; k < 6; k++) begin
            memory = MEMORY_CAPTURE + k % 2;
            address = 8 + 8 * k;
            mem_address(memory, address);
            read_register(REG_MEM_DATA, value);
            read_memory.push_back(memory);
            read_address.push_back(address);
            read_value.push_back(value);
          end
        end
      join
      finish_runs();
      for (int channel = 0; channel < 2; channel++) begin
        expect_runs(channel, runs_before[channel], 1, 50, "pulse with register reads");
        run[channel] = runs_before[channel];
        check_capture(channel, run[channel], "pulse with register reads");
        for (int k = capture_length[channel]; k < 64; k++) begin
          shadow[MEMORY_CAPTURE + channel][k] = pattern[channel][k];
          known[MEMORY_CAPTURE + channel][k] = 1;
        end
        mem_check_words(MEMORY_CAPTURE + channel, 0, 64, "capture buffer after the pulse");
      end
      foreach (read_value[k]) begin
        int channel;
        channel = read_memory[k] - MEMORY_CAPTURE;
        if (read_value[k] !== pattern[channel][read_address[k]]
            && (read_address[k] >= capture_length[channel] || read_value[k] !== capture_words[channel][read_address[k]]))
          fail($sformatf("capture buffer %0d word %0d read %08h during the pulse, neither the old %08h nor the captured word",
                         channel, read_address[k], read_value[k], pattern[channel][read_address[k]]));
      end

      // LMS write-back to the active set is dropped
      write_register(REG_CONTROL, control_word(0, 1, 0, 1, 10));
      write_register(channel_register(0, REG_LMS_SET), BASE_SET);
      lms_start(start_cycle);
      lms_wait(start_cycle, cycles, status);
      if (status[LMS_COLLISION] !== 1'b1)
        fail($sformatf("STATUS after training into the active set is %08h", status));
      clear_status();
      mem_check_words(bank_memory(0, BASE_SET, 0), bank_address(BASE_SET, 0), 4, "active set after an LMS collision");

      // a collision of channel 1 leaves channel 0's target unmarked as well
      write_register(REG_CONTROL, control_word(0, 1, 1, 1, 10));
      write_register(channel_register(0, REG_LMS_SET), 9);
      write_register(channel_register(1, REG_LMS_SET), BASE_SET);
      lms_start(start_cycle);
      lms_wait(start_cycle, cycles, status);
      if (status[LMS_COLLISION] !== 1'b1)
        fail($sformatf("STATUS after training channel 1 into its active set is %08h", status));
      clear_status();
      check_trained(0, 9, expected_training(0, shadow_set(0, BASE_SET), 1, 10), "channel 0 beside a collision");
      expect_mark(0, 9, 0, "channel 0 beside a collision");
      mem_check_words(bank_memory(1, BASE_SET, 0), bank_address(BASE_SET, 0), 4, "active set after an LMS collision");

      // training alone, then again with a second start and register traffic on every port 0
      write_register(REG_CONTROL, control_word(0, 1, 1, 2, 11));
      for (int channel = 0; channel < 2; channel++) begin
        write_register(channel_register(channel, REG_LMS_SET), 5);
        expected[channel] = expected_training(channel, shadow_set(channel, BASE_SET), 2, 11);
      end
      lms_start(start_cycle);
      lms_wait(start_cycle, clean_cycles, status);
      clear_status();
      for (int channel = 0; channel < 2; channel++) begin
        check_trained(channel, 5, expected[channel], "training alone");
        data.delete();
        for (int k = 0; k < 4; k++)
          data.push_back(random32());
        mem_write_words(bank_memory(channel, 6, 0), bank_address(6, 0), data);
      end

      lms_start(start_cycle);
      core_wait(int'(clean_cycles) / 3);
      write_register(REG_COMMAND, 32'h1);
      status = 32'h1;
      for (int k = 0; status[LMS_BUSY] === 1'b1 && k <= 2000; k++) begin
        case (k % 5)
          0, 1: mem_check_words(MEMORY_CAPTURE + k % 2, (7 * k) % capture_length[k % 2], 2, "capture buffer during training");
          2: mem_check_words(MEMORY_REPLICA, (5 * k) % 80, 2, "replica during training");
          default: begin
            memory = bank_memory(k % 2, 6, 0) + (taps == 4 ? 0 : (k / 5) % 2);
            data.delete();
            data.push_back(random32());
            mem_write_words(memory, bank_address(6, k % 4), data);
            mem_check_words(memory, bank_address(6, k % 4), 1, "bank during training");
          end
        endcase
        read_register(REG_STATUS, status);
      end
      if (status[LMS_BUSY] === 1'b1)
        fail("training with register traffic did not end");
      cycles = core_cycle - start_cycle;
      $display("training took %0d cycles alone and %0d with a second start and register traffic", clean_cycles, cycles);
      if (status[4:1] !== 4'b0001)
        fail($sformatf("STATUS after training with register traffic is %08h", status));
      if (cycles > clean_cycles + clean_cycles / 4 + 200)
        fail("a second LMS_START during training restarted it");
      clear_status();
      for (int channel = 0; channel < 2; channel++) begin
        check_trained(channel, 5, expected[channel], "training with register traffic");
        expect_mark(channel, 5, 1, "training with register traffic");
      end
      write_register(REG_CONTROL, CONTROL_RESET);
    endtask

    // WRITE-BACK AGAINST THE STROBE
    task test_writeback();
      int run [2];
      bit [31:0] status;
      longint start_cycle;
      longint duration;
      longint cycles;
      int target;
      int mu_shift;
      int offset;
      int runs_before [2];
      bit [255:0] old_words;
      bit [255:0] new_words;
      int used;
      int switched [3] = '{0, 0, 0};

      prime();
      load_replica(40);
      write_register(REG_CONTROL, control_word(0, 1, 1, 1, 10));
      calibration_pulse(72, run);
      for (int channel = 0; channel < 2; channel++)
        check_capture(channel, run[channel], "short pulse");

      // sets 1 and 3 trained and marked first, with large steps so that every set differs clearly
      for (int set = 1; set <= 3; set += 2) begin
        write_register(channel_register(0, REG_LMS_SET), set);
        write_register(REG_CONTROL, control_word(0, 1, 0, 1, set + 3));
        lms_start(start_cycle);
        lms_wait(start_cycle, duration, status);
        clear_status();
        check_trained(0, set, expected_training(0, shadow_set(0, active_set[0]), 1, set + 3), "first training");
        expect_mark(0, set, 1, "first training");
      end
      $display("training of channel 0 alone takes about %0d cycles", duration);

      // the window opens from well before the write-back to after the marks, two cycles later each trial
      for (int trial = 0; trial < 80; trial++) begin
        target = active_set[0] == 1 ? 3 : 1;
        mu_shift = 2 + trial % 4;
        offset = int'(duration) - 150 + 2 * trial + trial / 40;
        old_words = shadow_set(0, target);
        new_words = expected_training(0, shadow_set(0, active_set[0]), 1, mu_shift);
        while (new_words == old_words || new_words == shadow_set(0, active_set[0])) begin
          mu_shift = mu_shift == 1 ? 12 : mu_shift - 1;
          new_words = expected_training(0, shadow_set(0, active_set[0]), 1, mu_shift);
        end
        write_register(channel_register(0, REG_LMS_SET), target);
        write_register(channel_register(0, REG_SET_REQUEST), target);
        write_register(REG_CONTROL, control_word(0, 1, 0, 1, mu_shift));
        for (int channel = 0; channel < 2; channel++) begin
          runs_before[channel] = checkers[channel].run_count();
          use_set(channel, active_set[channel]);
        end
        checkers[0].allow_set(old_words, 100 + target);
        checkers[0].allow_set(new_words, target);

        lms_start(start_cycle);
        while (core_cycle < start_cycle + offset)
          core_wait(1);
        window(63);
        lms_wait(start_cycle, cycles, status);
        finish_runs();
        clear_status();
        for (int channel = 0; channel < 2; channel++)
          expect_runs(channel, runs_before[channel], 1, 4, $sformatf("write-back trial %0d", trial));
        for (int channel = 0; channel < 2; channel++)
          expect_groups(channel, runs_before[channel], 63, $sformatf("write-back trial %0d", trial));
        used = last_set(0);
        if (used < 0)
          fail($sformatf("write-back trial %0d: the run's outputs do not tell the sets apart", trial));

        // a run on the old contents makes the target active before its write-back, which then collides
        if (used == active_set[0]) begin
          switched[0]++;
          if (status[LMS_COLLISION])
            fail($sformatf("write-back trial %0d: collision without a switch", trial));
          check_trained(0, target, new_words, "write-back without a switch");
          expect_active(0, active_set[0], "write-back without a switch");
        end else if (used == 100 + target) begin
          switched[1]++;
          if (!status[LMS_COLLISION])
            fail($sformatf("write-back trial %0d: switch to the old set without a collision", trial));
          expect_active(0, target, "switch to the old set");
          mem_check_words(bank_memory(0, target, 0), bank_address(target, 0), 4, "target after a collision");
        end else begin
          switched[2]++;
          if (status[LMS_COLLISION])
            fail($sformatf("write-back trial %0d: switch to the new set with a collision", trial));
          check_trained(0, target, new_words, "switch to the new set");
          expect_active(0, target, "switch to the new set");
        end
        if (!status[LMS_COLLISION])
          expect_mark(0, target, 1, "target after its write-back");
        else
          write_register(channel_register(0, REG_MARK_SET), target);
      end
      $display("write-back trials: %0d kept the set, %0d took the old target, %0d took the new one", switched[0],
               switched[1], switched[2]);
      if (switched[0] == 0 || switched[2] == 0)
        fail("the strobe sweep did not reach both sides of the write-back");
      write_register(REG_CONTROL, CONTROL_RESET);
    endtask

    // RESETS
    task test_reset_core();
      int runs_before [2];
      bit [31:0] data [$];
      bit [31:0] value;
      bit [31:0] rdata;
      bit acknowledged;
      int address;

      prime();
      for (int trial = 0; trial < 6; trial++) begin
        address = 20 + 4 * trial;
        data.delete();
        for (int k = 0; k < 3; k++)
          data.push_back(hash32(32'(trial * 7 + k)) ^ seed);
        mem_write_words(MEMORY_REPLICA, 0, '{data[0]});
        mem_write_words(MEMORY_REPLICA, address, '{data[1], data[2]});
        mem_address(MEMORY_REPLICA, address);
        for (int channel = 0; channel < 2; channel++) begin
          runs_before[channel] = checkers[channel].run_count();
          use_set(channel, active_set[channel]);
        end
        if (trial < 5)
          radar_rx_window = 1'b1;
        core_wait(random_range(150, 300));
        value = random32();

        if (trial < 4) begin
          // a write that the reset cuts
          fork
            begin
              reg_start(1, REG_MEM_DATA, value);
              reg_finish(rdata, acknowledged);
            end
            begin
              #(real'(random_range(60, 600)) + 0.5);
              core_reset_pulse(real'(random_range(80, 300)));
            end
          join
          if (!acknowledged || rdata !== 0)
            fail($sformatf("the write cut by the core reset ended with ack %b and data %08h", acknowledged, rdata));
          // The front end may hold back a request that the reset caught before the core took it, and run it
          // after the reset at the cleared MEM_ADDR, which selects set 0 of channel 0 and so is dropped.
          read_register(REG_MEM_ADDR, rdata);
          mem_read_words(MEMORY_REPLICA, address, 2, data);
          if (rdata[11:0] == 12'd1) begin
            if (data[0] === value && value !== shadow[MEMORY_REPLICA][address])
              fail("the write cut by the core reset ran both before and after it");
            expect_register(REG_STATUS, 32'h10, 32'h10, "cut write run after the core reset");
            clear_status();
          end else if (rdata[11:0] != 12'd0) begin
            fail($sformatf("MEM_ADDR after the cut write is %03h", rdata[11:0]));
          end
          if (data[0] !== shadow[MEMORY_REPLICA][address] && data[0] !== value)
            fail($sformatf("the cut write left %08h", data[0]));
          if (data[1] !== shadow[MEMORY_REPLICA][address + 1])
            fail("the cut write changed the next word");
          shadow[MEMORY_REPLICA][address] = data[0];
          mem_check_words(MEMORY_REPLICA, 0, 1, "word 0 after the cut write");
          mem_check_words(0, 0, 2, "set 0 after the cut write");
        end else begin
          // a request raised during the reset, or in the first cycle after it
          fork
            core_reset_pulse(real'(random_range(150, 300)));
            begin
              if (trial == 4) begin
                #(real'(random_range(10, 100)));
                reg_start(0, REG_MEM_DATA, 0);
              end else begin
                wait (rst_core_n === 1'b0);
                wait (rst_core_n === 1'b1);
                reg_start(1, REG_MEM_DATA, value);
              end
              reg_finish(rdata, acknowledged);
            end
            begin
              if (trial == 5) begin
                wait (rst_core_n === 1'b0);
                wait (rst_core_n === 1'b1);
                @(posedge clk_core);
                #1 radar_rx_window = 1'b1;
              end
            end
          join
          if (!acknowledged)
            fail($sformatf("no reg_ack for the request raised %s the core reset", trial == 4 ? "during" : "after"));
          expect_register(REG_MEM_ADDR, 1, 32'hFFF, "MEM_ADDR after a request across the reset");
          if (trial == 4 && rdata !== shadow[0][0])
            fail($sformatf("the read raised during the core reset returned %08h, expected %08h", rdata, shadow[0][0]));
          if (trial == 5) begin
            expect_register(REG_STATUS, 32'h10, 32'h10, "write to set 0 raised after the core reset");
            clear_status();
          end
          mem_check_words(0, 0, 2, "set 0 after a request across the reset");
          mem_check_words(MEMORY_REPLICA, 0, 1, "word 0 after a request across the reset");
          mem_check_words(MEMORY_REPLICA, address, 2, "words after a request across the reset");
        end

        // registers are back at their reset values and the streams resume on set 0
        expect_register(REG_CONTROL, CONTROL_RESET, 32'hFF7, "CONTROL after the core reset");
        for (int channel = 0; channel < 2; channel++) begin
          expect_register(channel_register(channel, REG_SET_ACTIVE), 0, 32'h7F, "SET_ACTIVE after the core reset");
          expect_register(channel_register(channel, REG_MARKS), 0, 32'hFFFF_FFFF, "MARKS after the core reset");
          expect_register(REG_GAIN + 8'(2 * channel + 1), 32'h8000, 32'hFFFF, "GAIN after the core reset");
        end
        core_wait(300);
        radar_rx_window = 1'b0;
        finish_runs();
        for (int channel = 0; channel < 2; channel++) begin
          expect_runs(channel, runs_before[channel], trial < 5 ? 2 : 1, 20, $sformatf("core reset %0d", trial));
          if (checkers[channel].run_count() > runs_before[channel] &&
              checkers[channel].runs[checkers[channel].run_count() - 1].start_ps < core_release_ps)
            fail($sformatf("out%0d: the run after the core reset starts before its end", channel));
        end
      end
    endtask

    task test_reset_adc(int channel);
      int runs_before [2];
      int other;
      bit [31:0] status;
      other = 1 - channel;

      prime();
      for (int k = 0; k < 2; k++) begin
        write_set(k, 5, other_set);
        write_register(channel_register(k, REG_MARK_SET), 5);
        write_register(channel_register(k, REG_CH_STATUS), 32'h2);
        expect_register(channel_register(k, REG_CH_STATUS), 0, 32'h2, "PHASE_LOST before the converter reset");
      end

      for (int trial = 0; trial < 2; trial++) begin
        for (int k = 0; k < 2; k++) begin
          runs_before[k] = checkers[k].run_count();
          use_set(k, BASE_SET);
        end
        radar_rx_window = 1'b1;
        core_wait(random_range(200, 400));
        checkers[channel].restarts_allowed = 1;
        adc_reset_pulse(channel, real'(random_range(100, 400)));
        checkers[channel].restart(adc_release_ps[channel]);

        // a register access in the first cycle after the reset
        read_register(channel_register(channel, REG_CH_STATUS), status);
        if (status[PHASE_LOST] !== 1'b1)
          fail($sformatf("CH_STATUS of channel %0d after its converter reset is %08h", channel, status));
        core_wait(random_range(300, 500));
        radar_rx_window = 1'b0;
        finish_runs();

        expect_runs(channel, runs_before[channel], 2, 20, "converter reset");
        expect_runs(other, runs_before[other], 1, 100, "converter reset of the other channel");
        if (checkers[channel].run_count() == runs_before[channel] + 2
            && checkers[channel].runs[runs_before[channel] + 1].start_ps < adc_release_ps[channel])
          fail($sformatf("out%0d: the run after the converter reset starts before its end", channel));
        for (int k = 0; k < 4; k++)
          expect_register(channel_register(channel, REG_MARKS + 8'(k)), 0, 32'hFFFF_FFFF, "MARKS after the converter reset");
        expect_mark(other, BASE_SET, 1, "other channel after a converter reset");
        expect_mark(other, 5, 1, "other channel after a converter reset");
        expect_register(channel_register(other, REG_CH_STATUS), 0, 32'h2, "PHASE_LOST of the other channel");
        expect_active(channel, BASE_SET, "active set after the converter reset");
        write_register(channel_register(channel, REG_CH_STATUS), 32'h2);
        expect_register(channel_register(channel, REG_CH_STATUS), 0, 32'h2, "PHASE_LOST after clearing");
        write_register(channel_register(channel, REG_MARK_SET), BASE_SET);
        write_register(channel_register(channel, REG_MARK_SET), 5);
      end
    endtask

    task test_reset_reg();
      int runs_before [2];
      bit [31:0] data [$];
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] pointer;
      bit [31:0] rdata;
      bit acknowledged;
      bit first_is_write;
      int address;

      prime();
      data.delete();
      for (int k = 0; k < 40; k++)
        data.push_back(hash32(32'(k + 500)) ^ seed);
      mem_write_words(MEMORY_REPLICA, 100, data);
      for (int k = 0; k < 2; k++) begin
        runs_before[k] = checkers[k].run_count();
        use_set(k, BASE_SET);
      end
      radar_rx_window = 1'b1;
      core_wait(100);

      for (int trial = 0; trial < 8; trial++) begin
        address = 100 + 4 * trial;
        first_is_write = trial % 2 == 0;
        first = random32();
        second = random32();
        mem_address(MEMORY_REPLICA, address);

        // the reset cuts an access at a random point, and the host drops its request with it
        reg_start(first_is_write, REG_MEM_DATA, first);
        #(real'(random_range(0, 700)) + 0.5);
        drive_reset(PIN_REG, 1'b0);
        reg_req = 1'b0;
        #(real'(random_range(60, 300)));

        // the next request is raised during the reset in half the trials, else in the first cycle after it
        if (trial % 4 >= 2)
          reg_start(1, REG_MEM_DATA, second);
        @(posedge clk_reg);
        #(real'(random_range(0, 39)));
        drive_reset(PIN_REG, 1'b1);
        if (trial % 4 < 2)
          reg_start(1, REG_MEM_DATA, second);
        reg_finish(rdata, acknowledged);
        if (!acknowledged)
          fail("no reg_ack for the first request after the register reset");
        read_register(REG_MEM_ADDR, pointer);
        mem_read_words(MEMORY_REPLICA, address, 2, data);
        if (pointer[8:0] == address + 2) begin
          if (data[0] !== (first_is_write ? first : shadow[MEMORY_REPLICA][address]) || data[1] !== second)
            fail($sformatf("register reset %0d: both accesses ran but words read %08h %08h", trial, data[0], data[1]));
          if (first_is_write)
            shadow[MEMORY_REPLICA][address] = first;
          shadow[MEMORY_REPLICA][address + 1] = second;
        end else if (pointer[8:0] == address + 1) begin
          if (data[0] !== second || data[1] !== shadow[MEMORY_REPLICA][address + 1])
            fail($sformatf("register reset %0d: the cut access did not run but words read %08h %08h", trial, data[0],
                           data[1]));
          shadow[MEMORY_REPLICA][address] = second;
        end else begin
          fail($sformatf("register reset %0d: MEM_ADDR moved from %0d to %0d", trial, address, pointer[8:0]));
        end
      end

      radar_rx_window = 1'b0;
      finish_runs();
      for (int k = 0; k < 2; k++)
        expect_runs(k, runs_before[k], 1, 300, "register resets while running");
    endtask
