`timescale 1ns/1ps

package dfe_reference_pkg;

  // ERROR REPORTING
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("BENCH FAIL %0t %s", $realtime, message);
    if (error_count == error_print_limit)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  // ARITHMETIC
  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high)
      return int'(high);
    if (value < -high - 1)
      return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int sat16(longint value);
    return saturate(value, 16);
  endfunction

  function automatic int sat24(longint value);
    return saturate(value, 24);
  endfunction

  function automatic int negate16(int value);
    return sat16(-longint'(value));
  endfunction

  function automatic int real_part(bit [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int imag_part(bit [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic bit [31:0] pack_word(int real_value, int imag_value);
    bit [15:0] high;
    bit [15:0] low;
    high = real_value[15:0];
    low = imag_value[15:0];
    return {high, low};
  endfunction

  function automatic bit [31:0] set_word(bit [255:0] words, int index);
    return words[32 * index +: 32];
  endfunction

  // HALF-BAND COEFFICIENTS
  localparam int HB1_LENGTH = 11;
  localparam int HB2_LENGTH = 35;
  localparam int HB1 [HB1_LENGTH] = '{318, 0, -1905, 0, 9784, 16384, 9784, 0, -1905, 0, 318};
  localparam int HB2 [HB2_LENGTH] = '{
      38, 0, -90, 0, 189, 0, -352, 0, 609, 0, -1019, 0, 1724, 0, -3248, 0, 10352,
      16384,
      10352, 0, -3248, 0, 1724, 0, -1019, 0, 609, 0, -352, 0, 189, 0, -90, 0, 38};

  // TAP LAYOUT
  function automatic int conjugate_delay(int taps);
    int delay;
    delay = (taps - 2) / 2 - 1;
    return delay < 0 ? 0 : delay;
  endfunction

  function automatic bit word_is_conjugate(int taps, int word);
    return word >= taps - 2;
  endfunction

  function automatic int word_delay(int taps, int word);
    if (word < taps - 2)
      return word;
    return conjugate_delay(taps) + word - (taps - 2);
  endfunction

  // one equalizer output from a history where history_*[d] holds v[n - d]
  function automatic bit [31:0] equalize(int taps, bit [255:0] words, int history_i [8], int history_q [8]);
    longint sum_i;
    longint sum_q;
    int delay;
    int x_i;
    int x_q;
    int c_i;
    int c_q;
    sum_i = 0;
    sum_q = 0;
    for (int word = 0; word < taps; word++) begin
      delay = word_delay(taps, word);
      x_i = history_i[delay];
      x_q = history_q[delay];
      if (word_is_conjugate(taps, word))
        x_q = negate16(x_q);
      c_i = real_part(set_word(words, word));
      c_q = imag_part(set_word(words, word));
      sum_i += longint'(c_i) * x_i - longint'(c_q) * x_q;
      sum_q += longint'(c_i) * x_q + longint'(c_q) * x_i;
    end
    return pack_word(sat16(rnd(sum_i, 14)), sat16(rnd(sum_q, 14)));
  endfunction

  // CHANNEL REFERENCE
  // Sample by sample model of one run, from the first sample of count 0.
  class channel_reference;
    int taps;
    int gain [2];
    bit [255:0] words;
    int count;
    int z_i [HB1_LENGTH];
    int z_q [HB1_LENGTH];
    int u_i [HB2_LENGTH];
    int u_q [HB2_LENGTH];
    int v_i [8];
    int v_q [8];
    bit [31:0] hb2_word;

    function new(int taps, int gain0, int gain1, bit [255:0] words);
      this.taps = taps;
      this.gain[0] = gain0;
      this.gain[1] = gain1;
      this.words = words;
      count = 0;
      hb2_word = 0;
      foreach (z_i[i]) begin
        z_i[i] = 0;
        z_q[i] = 0;
      end
      foreach (u_i[i]) begin
        u_i[i] = 0;
        u_q[i] = 0;
      end
      foreach (v_i[i]) begin
        v_i[i] = 0;
        v_q[i] = 0;
      end
    endfunction

    // returns 1 with the equalizer output when the sample completes a group
    function bit push(int raw, bit core, output bit [31:0] y);
      int scaled;
      longint sum_i;
      longint sum_q;
      bit done;

      // gain and mixer
      scaled = sat16(rnd(longint'(raw) * gain[core], 11));
      for (int i = HB1_LENGTH - 1; i > 0; i--) begin
        z_i[i] = z_i[i - 1];
        z_q[i] = z_q[i - 1];
      end
      case (count & 3)
        0: begin z_i[0] = scaled;           z_q[0] = 0;                 end
        1: begin z_i[0] = 0;                z_q[0] = negate16(scaled);  end
        2: begin z_i[0] = negate16(scaled); z_q[0] = 0;                 end
        default: begin z_i[0] = 0;          z_q[0] = scaled;            end
      endcase

      // HB1 at odd samples, HB2 and equalizer at the end of a group
      done = 0;
      y = 0;
      if (count & 1) begin
        sum_i = 0;
        sum_q = 0;
        for (int i = 0; i < HB1_LENGTH; i++) begin
          sum_i += longint'(HB1[i]) * z_i[i];
          sum_q += longint'(HB1[i]) * z_q[i];
        end
        for (int i = HB2_LENGTH - 1; i > 0; i--) begin
          u_i[i] = u_i[i - 1];
          u_q[i] = u_q[i - 1];
        end
        u_i[0] = sat16(rnd(sum_i, 15));
        u_q[0] = sat16(rnd(sum_q, 15));

        if ((count & 3) == 3) begin
          sum_i = 0;
          sum_q = 0;
          for (int i = 0; i < HB2_LENGTH; i++) begin
            sum_i += longint'(HB2[i]) * u_i[i];
            sum_q += longint'(HB2[i]) * u_q[i];
          end
          for (int i = 7; i > 0; i--) begin
            v_i[i] = v_i[i - 1];
            v_q[i] = v_q[i - 1];
          end
          v_i[0] = sat16(rnd(sum_i, 15));
          v_q[0] = sat16(rnd(sum_q, 15));
          hb2_word = pack_word(v_i[0], v_q[0]);
          y = equalize(taps, words, v_i, v_q);
          done = 1;
        end
      end
      count++;
      return done;
    endfunction
  endclass

  // SIGN-ERROR LMS
  function automatic bit [255:0] lms_train(int taps, bit [31:0] capture [$], bit [31:0] replica [$], int count,
                                           bit [255:0] initial_words, int passes, int mu_shift);
    longint w_i [8];
    longint w_q [8];
    bit [255:0] working;
    bit [255:0] trained;
    int history_i [8];
    int history_q [8];
    bit [31:0] y;
    int sign_i;
    int sign_q;
    int index;
    int x_i;
    int x_q;
    longint step_i;
    longint step_q;

    for (int word = 0; word < 8; word++) begin
      w_i[word] = word < taps ? longint'(real_part(set_word(initial_words, word))) * 256 : 0;
      w_q[word] = word < taps ? longint'(imag_part(set_word(initial_words, word))) * 256 : 0;
    end

    for (int pass = 0; pass < passes; pass++) begin
      for (int n = 0; n < count; n++) begin
        working = 0;
        for (int word = 0; word < taps; word++)
          working[32 * word +: 32] = pack_word(sat16(rnd(w_i[word], 8)), sat16(rnd(w_q[word], 8)));
        for (int delay = 0; delay < 8; delay++) begin
          history_i[delay] = n - delay >= 0 ? real_part(capture[n - delay]) : 0;
          history_q[delay] = n - delay >= 0 ? imag_part(capture[n - delay]) : 0;
        end
        y = equalize(taps, working, history_i, history_q);
        sign_i = real_part(replica[n]) - real_part(y) >= 0 ? 1 : -1;
        sign_q = imag_part(replica[n]) - imag_part(y) >= 0 ? 1 : -1;

        for (int word = 0; word < taps; word++) begin
          index = n - word_delay(taps, word);
          if (index < 0)
            continue;
          x_i = real_part(capture[index]);
          x_q = imag_part(capture[index]);
          if (word_is_conjugate(taps, word)) begin
            step_i = longint'(sign_i) * x_i - longint'(sign_q) * x_q;
            step_q = longint'(sign_q) * x_i + longint'(sign_i) * x_q;
          end else begin
            step_i = longint'(sign_i) * x_i + longint'(sign_q) * x_q;
            step_q = longint'(sign_q) * x_i - longint'(sign_i) * x_q;
          end
          w_i[word] = sat24(w_i[word] + ((step_i * 128) >>> mu_shift));
          w_q[word] = sat24(w_q[word] + ((step_q * 128) >>> mu_shift));
        end
      end
    end

    trained = 0;
    for (int word = 0; word < taps; word++)
      trained[32 * word +: 32] = pack_word(sat16(rnd(w_i[word], 8)), sat16(rnd(w_q[word], 8)));
    return trained;
  endfunction

  // SAMPLE RECORD
  // Every converter sample driven by the bench, indexed from the start of the run.
  class sample_record;
    int raw [$];
    bit core [$];
    longint capture_ps [$];
    longint capture_cycle [$];

    function void add(int value, bit core_bit, longint at_ps, longint at_cycle);
      raw.push_back(value);
      core.push_back(core_bit);
      capture_ps.push_back(at_ps);
      capture_cycle.push_back(at_cycle);
    endfunction

    function int size();
      return raw.size();
    endfunction
  endclass

  // OUTPUT STREAM CHECKER
  // A channel's output is a sequence of runs. The start of each run is found
  // by trying every sample of count 0 in a span before its first output, and
  // every output after that is compared exactly.
  typedef struct {
    int start;
    int outputs;
    int drops;
    int set_id;
    int gain0;
    int gain1;
    longint start_ps;
    longint first_cycle;
    longint last_cycle;
    longint min_interval;
    longint latency_min;
    longint latency_max;
    longint latency_sum;
  } run_summary;

  localparam int STATE_IDLE = 0;
  localparam int STATE_SEARCH = 1;
  localparam int STATE_RUN = 2;
  localparam int STATE_LOST = 3;

  class stream_checker;
    string name;
    sample_record samples;
    int taps;
    int gain [2];
    bit [255:0] candidate_sets [$];
    int candidate_ids [$];
    longint earliest_ps;
    int earliest_index;
    int grid;
    longint search_cycles;
    bit drops_allowed;
    int restarts_allowed;
    int received;

    int state;
    channel_reference model;
    int next_sample;
    bit [31:0] predicted [$];
    run_summary current;
    run_summary runs [$];
    bit [31:0] log_data [$];
    int log_run [$];

    channel_reference hypotheses [$];
    int hypothesis_start [$];
    int hypothesis_set [$];
    int hypothesis_next [$];
    bit [31:0] pending [$];
    longint pending_cycle [$];

    function new(string name, sample_record samples);
      this.name = name;
      this.samples = samples;
      taps = 8;
      gain[0] = 'h8000;
      gain[1] = 'h8000;
      earliest_ps = 0;
      earliest_index = 0;
      grid = -1;
      search_cycles = 400;
      drops_allowed = 0;
      restarts_allowed = 0;
      received = 0;
      state = STATE_IDLE;
    endfunction

    function void use_set(bit [255:0] words, int id);
      candidate_sets.delete();
      candidate_ids.delete();
      candidate_sets.push_back(words);
      candidate_ids.push_back(id);
    endfunction

    function void allow_set(bit [255:0] words, int id);
      candidate_sets.push_back(words);
      candidate_ids.push_back(id);
    endfunction

    // samples from this time on belong to a new FIFO restart
    function void restart(longint at_ps);
      earliest_ps = at_ps;
      grid = -1;
    endfunction

    function int run_count();
      return runs.size();
    endfunction

    function bit [31:0] advance(channel_reference reference, ref int next, output bit ok);
      bit [31:0] y;
      ok = 0;
      while (next < samples.size()) begin
        if (reference.push(samples.raw[next], samples.core[next], y)) begin
          next++;
          ok = 1;
          return y;
        end
        next++;
      end
      return 0;
    endfunction

    function bit [31:0] next_prediction(output bit ok);
      if (predicted.size() > 0) begin
        ok = 1;
        return predicted.pop_front();
      end
      return advance(model, next_sample, ok);
    endfunction

    function void start_search(longint cycle);
      int low;
      int high;
      bit grid_fits;
      channel_reference reference;

      hypotheses.delete();
      hypothesis_start.delete();
      hypothesis_set.delete();
      hypothesis_next.delete();
      pending.delete();
      pending_cycle.delete();

      high = samples.size() - 4;
      low = high;
      while (low > 0 && samples.capture_cycle[low - 1] >= cycle - search_cycles)
        low--;
      if (low < earliest_index)
        low = earliest_index;
      for (int index = low; index <= high; index++) begin
        if (samples.capture_ps[index] < earliest_ps)
          continue;
        grid_fits = grid >= 0 ? (index % 4 == grid) : (samples.core[index] == 0);
        if (!grid_fits)
          continue;
        foreach (candidate_sets[set]) begin
          reference = new(taps, gain[0], gain[1], candidate_sets[set]);
          hypotheses.push_back(reference);
          hypothesis_start.push_back(index);
          hypothesis_set.push_back(candidate_ids[set]);
          hypothesis_next.push_back(index);
        end
      end
      state = STATE_SEARCH;
    endfunction

    function void account(longint cycle, int position, bit [31:0] data);
      longint latency;
      int last_sample;
      if (current.outputs > 0 && position == current.outputs + current.drops) begin
        if (current.min_interval < 0 || cycle - current.last_cycle < current.min_interval)
          current.min_interval = cycle - current.last_cycle;
      end
      last_sample = current.start + 4 * position + 3;
      latency = cycle - samples.capture_cycle[last_sample];
      if (current.outputs == 0 || latency < current.latency_min)
        current.latency_min = latency;
      if (current.outputs == 0 || latency > current.latency_max)
        current.latency_max = latency;
      current.latency_sum += latency;
      if (current.outputs == 0)
        current.first_cycle = cycle;
      current.last_cycle = cycle;
      current.outputs++;
      log_data.push_back(data);
      log_run.push_back(runs.size());
    endfunction

    function void commit(int choice);
      model = hypotheses[choice];
      next_sample = hypothesis_next[choice];
      predicted.delete();
      current.start = hypothesis_start[choice];
      current.set_id = hypothesis_set[choice];
      current.outputs = 0;
      current.drops = 0;
      current.gain0 = gain[0];
      current.gain1 = gain[1];
      current.start_ps = samples.capture_ps[current.start];
      current.min_interval = -1;
      current.latency_sum = 0;
      grid = current.start % 4;
      foreach (pending[k])
        account(pending_cycle[k], k, pending[k]);
      hypotheses.delete();
      pending.delete();
      pending_cycle.delete();
      state = STATE_RUN;
    endfunction

    function void search_step(bit [31:0] data, longint cycle);
      bit [31:0] y;
      bit ok;
      int next;
      pending.push_back(data);
      pending_cycle.push_back(cycle);
      for (int h = hypotheses.size() - 1; h >= 0; h--) begin
        next = hypothesis_next[h];
        y = advance(hypotheses[h], next, ok);
        hypothesis_next[h] = next;
        if (!ok || y !== data) begin
          hypotheses.delete(h);
          hypothesis_start.delete(h);
          hypothesis_set.delete(h);
          hypothesis_next.delete(h);
        end
      end
      if (hypotheses.size() == 0) begin
        fail($sformatf("%s: no sample of count 0 starts a run that gives the outputs seen (first %08h at cycle %0d, %0d outputs)",
                       name, pending[0], pending_cycle[0], pending.size()));
        state = STATE_LOST;
      end else if (hypotheses.size() == 1) begin
        commit(0);
      end
    endfunction

    function void run_step(bit [31:0] data, longint cycle);
      bit [31:0] expected;
      bit ok;
      int skipped;
      int position;

      position = current.outputs + current.drops;
      expected = next_prediction(ok);
      if (ok && data === expected) begin
        account(cycle, position, data);
        return;
      end

      // samples dropped at the FIFO leave a gap in the run
      if (drops_allowed && ok) begin
        predicted.push_front(expected);
        while (predicted.size() < 48) begin
          expected = advance(model, next_sample, ok);
          if (!ok)
            break;
          predicted.push_back(expected);
        end
        for (skipped = 1; skipped < predicted.size(); skipped++)
          if (predicted[skipped] === data)
            break;
        if (skipped < predicted.size()) begin
          for (int k = 0; k <= skipped; k++)
            void'(predicted.pop_front());
          current.drops += skipped;
          account(cycle, position + skipped, data);
          return;
        end
        predicted.pop_front();
      end

      if (restarts_allowed > 0) begin
        restarts_allowed--;
        earliest_index = current.start + 4 * (current.outputs + current.drops);
        runs.push_back(current);
        start_search(cycle);
        search_step(data, cycle);
        return;
      end

      fail($sformatf("%s: output %0d of the run from sample %0d is %08h, expected %08h",
                     name, position, current.start, data, expected));
      account(cycle, position, data);
    endfunction

    function void receive(bit [31:0] data, longint cycle);
      received++;
      case (state)
        STATE_IDLE: begin
          start_search(cycle);
          search_step(data, cycle);
        end
        STATE_SEARCH: search_step(data, cycle);
        STATE_RUN: run_step(data, cycle);
        default: ;
      endcase
    endfunction

    // the run has ended, so the next output starts a new one
    function void close_run();
      int set_id;
      if (state == STATE_SEARCH && hypotheses.size() > 0) begin
        set_id = hypothesis_set[0];
        foreach (hypothesis_set[h])
          if (hypothesis_set[h] != hypothesis_set[0]) begin
            set_id = -1;
            $display("%s: a run from sample %0d fits sets %0d and %0d alike", name, hypothesis_start[0],
                     hypothesis_set[0], hypothesis_set[h]);
          end
        commit(0);
        current.set_id = set_id;
      end
      if (state == STATE_RUN) begin
        earliest_index = current.start + 4 * (current.outputs + current.drops);
        runs.push_back(current);
      end
      predicted.delete();
      state = STATE_IDLE;
    endfunction

    // HB2 words and raw sums of the first groups of a finished run
    function void run_hb2(int run, int groups, ref bit [31:0] words [$]);
      channel_reference reference;
      bit [31:0] y;
      words.delete();
      reference = new(taps, runs[run].gain0, runs[run].gain1, 0);
      for (int index = runs[run].start; words.size() < groups; index++)
        if (reference.push(samples.raw[index], samples.core[index], y))
          words.push_back(reference.hb2_word);
    endfunction

    function void run_mav(int run, int groups, output longint sums [2], output longint counts [2]);
      int index;
      sums[0] = 0;
      sums[1] = 0;
      counts[0] = 0;
      counts[1] = 0;
      for (int k = 0; k < 4 * groups; k++) begin
        index = runs[run].start + k;
        sums[samples.core[index]] += samples.raw[index] < 0 ? -samples.raw[index] : samples.raw[index];
        counts[samples.core[index]]++;
      end
    endfunction
  endclass

endpackage
