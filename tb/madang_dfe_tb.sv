`timescale 1ns/1ps

module madang_dfe_tb;

  import dfe_reference_pkg::*;
`ifdef DFE_PROBES
  import dfe_probe_pkg::*;
`endif

  // REGISTER MAP
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONFIG = 8'h01;
  localparam bit [7:0] REG_CONTROL = 8'h02;
  localparam bit [7:0] REG_COMMAND = 8'h03;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_GAIN = 8'h08;
  localparam bit [7:0] REG_SET_REQUEST = 8'h10;
  localparam bit [7:0] REG_SET_ACTIVE = 8'h11;
  localparam bit [7:0] REG_LMS_SET = 8'h12;
  localparam bit [7:0] REG_MARK_SET = 8'h13;
  localparam bit [7:0] REG_MARKS = 8'h14;
  localparam bit [7:0] REG_CH_STATUS = 8'h18;
  localparam bit [7:0] REG_DROP_COUNT = 8'h19;
  localparam bit [7:0] REG_FIRST_CYCLE = 8'h1A;
  localparam bit [7:0] REG_CAPTURE_COUNT = 8'h1B;
  localparam bit [7:0] REG_SUM = 8'h1C;
  localparam bit [7:0] REG_COUNT = 8'h1D;
  localparam bit [7:0] REG_MEM_ADDR = 8'h30;
  localparam bit [7:0] REG_MEM_DATA = 8'h31;
  localparam bit [7:0] REG_CYCLE = 8'h32;

  localparam bit [31:0] ID_VALUE = 32'h4D44_4645;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0806;

  localparam int LMS_BUSY = 0;
  localparam int LMS_DONE = 1;
  localparam int LMS_ABORTED = 2;
  localparam int LMS_COLLISION = 3;
  localparam int WRITE_DROPPED = 4;

  localparam int OVERFLOW = 0;
  localparam int PHASE_LOST = 1;
  localparam int CORE_MISMATCH = 2;
  localparam int RUNNING = 8;

  localparam int MEMORY_CAPTURE = 4;
  localparam int MEMORY_REPLICA = 6;
  localparam int MEMORY_NONE = 7;

  localparam int BASE_SET = 2;
  localparam int REG_TIMEOUT = 2000;

  // PORTS
  logic         clk_adc [2] = '{1'b0, 1'b0};
  logic         rst_adc_n [2] = '{1'b0, 1'b0};
  logic [11:0]  adc_data [2] = '{12'd0, 12'd0};
  logic         adc_core [2] = '{1'b0, 1'b0};
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         radar_rx_window = 1'b0;
  logic         radar_cal_pulse = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [127:0] anc_in_data = 128'd0;
  logic         anc_in_valid = 1'b0;
  logic [127:0] anc_out_data;
  logic         anc_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = 9'd0;
  logic [8:0]   scan_out;
  logic [31:0]  out_data [2];
  logic         out_valid [2];
  logic         out_ready [2] = '{1'b1, 1'b1};

  madang_dfe dut (
      .clk_adc0(clk_adc[0]),
      .rst_adc0_n(rst_adc_n[0]),
      .adc0_data(adc_data[0]),
      .adc0_core(adc_core[0]),
      .clk_adc1(clk_adc[1]),
      .rst_adc1_n(rst_adc_n[1]),
      .adc1_data(adc_data[1]),
      .adc1_core(adc_core[1]),
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .radar_rx_window(radar_rx_window),
      .radar_cal_pulse(radar_cal_pulse),
      .clk_reg(clk_reg),
      .rst_reg_n(rst_reg_n),
      .reg_req(reg_req),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .anc_in_data(anc_in_data),
      .anc_in_valid(anc_in_valid),
      .anc_out_data(anc_out_data),
      .anc_out_valid(anc_out_valid),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .out0_data(out_data[0]),
      .out0_valid(out_valid[0]),
      .out0_ready(out_ready[0]),
      .out1_data(out_data[1]),
      .out1_valid(out_valid[1]),
      .out1_ready(out_ready[1])
  );

  // SETTINGS
  string test_name = "workload";
  string cases = "tests/cases";
  int unsigned seed = 1;
  real core_period = 11.111;
  real adc_period = 12.5;
  real reg_period = 40.0;
  real watchdog_us = 0;
  int taps = 8;
  int sets_per_channel = 64;
  int window_cycles = 0;

  // RANDOM NUMBERS
  bit [31:0] random_state = 32'h1234_5678;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [31:0] hash32(bit [31:0] value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  // CLOCKS
  bit clocks_on = 0;
  real adc_offset [2] = '{0.0, 0.0};
  real reg_offset = 0.0;

  initial begin : core_clock
    longint period_ps;
    real high_ns;
    real low_ns;
    wait (clocks_on);
    period_ps = longint'(core_period * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : converter_clock
    initial begin
      wait (clocks_on);
      #(adc_offset[channel]);
      forever begin
        #(adc_period / 2.0) clk_adc[channel] = ~clk_adc[channel];
      end
    end
  end

  initial begin : register_clock
    wait (clocks_on);
    #(reg_offset);
    forever begin
      #(reg_period / 2.0) clk_reg = ~clk_reg;
    end
  end

  // A monitor at a clk_core edge sees the number of earlier edges.
  longint core_cycle = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // CONVERTER STIMULUS
  localparam int SOURCE_TONES = 0;
  localparam int SOURCE_BURST = 1;

  sample_record records [2];
  int source_mode [2] = '{SOURCE_TONES, SOURCE_TONES};
  int burst_begin [2] = '{0, 0};
  int burst_length [2] = '{0, 0};
  real tone_amplitude [2] = '{1100.0, 1100.0};
  real tone_frequency [2] = '{23.1, 21.3};
  real second_amplitude [2] = '{900.0, 950.0};
  real second_frequency [2] = '{14.7, 9.9};
  real core1_scale [2] = '{1.01, 0.985};
  int core_phase [2] = '{0, 0};
  int glitch_index [2] = '{-1, -1};

  function automatic int source_value(int channel, int index, bit core);
    real time_samples;
    real value;
    int noise;
    int rounded;
    if (source_mode[channel] == SOURCE_BURST) begin
      if (index < burst_begin[channel] || index >= burst_begin[channel] + burst_length[channel])
        return 0;
      time_samples = real'(index - burst_begin[channel]);
    end else begin
      time_samples = real'(index);
    end
    value = tone_amplitude[channel] * $cos(2.0 * 3.14159265358979 * tone_frequency[channel] * time_samples / 80.0 + 0.3)
          + second_amplitude[channel] * $cos(2.0 * 3.14159265358979 * second_frequency[channel] * time_samples / 80.0 + 1.9);
    if (core)
      value = value * core1_scale[channel];
    noise = int'(hash32(32'(int'(time_samples)) * 2 + 32'(channel)) % 13) - 6;
    rounded = int'(value) + noise;
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded;
  endfunction

  for (genvar channel = 0; channel < 2; channel++) begin : converter
    always @(negedge clk_adc[channel]) begin
      int index;
      int value;
      bit core;
      if (records[channel] != null) begin
        index = records[channel].size();
        core = bit'((index + core_phase[channel]) & 1);
        if (index == glitch_index[channel])
          core = ~core;
        value = source_value(channel, index, core);
        adc_data[channel] = value[11:0];
        adc_core[channel] = core;
        records[channel].add(value, core, now_ps() + longint'(adc_period * 500.0), core_cycle);
      end
    end
  end

  // RESET TRACKING
  bit monitors_on = 0;
  longint core_high_edges = 100;
  longint core_fall_ps = -1;
  longint core_release_ps = 0;
  longint adc_release_ps [2] = '{0, 0};
  int reg_edges_in_core_reset = 0;
  int reg_edges_in_reg_reset = 0;

  // OUTPUT STREAMS
  stream_checker checkers [2];
  bit previous_valid [2] = '{1'b0, 1'b0};
  bit previous_ready [2] = '{1'b0, 1'b0};
  logic [31:0] previous_data [2] = '{32'd0, 32'd0};
  longint transfers [2] = '{0, 0};
  longint last_transfer_cycle [2] = '{0, 0};
  longint stall_edges [2] = '{0, 0};

  // ANCILLARY BUS
  logic [127:0] anc_data_delay [2] = '{128'd0, 128'd0};
  logic         anc_valid_delay [2] = '{1'b0, 1'b0};
  longint       anc_checked = 0;

  function automatic void check_core_edge();
    bit in_reset;
    bit reset_acted;
    bit valid_expected;

    // The core reset asserts at once, so the valid outputs must already be low at the first edge after the
    // pin falls. An edge in the same instant as the fall is not judged.
    in_reset = rst_core_n !== 1'b1;
    reset_acted = in_reset && now_ps() > core_fall_ps;
    if (in_reset)
      core_high_edges = 0;
    else
      core_high_edges++;

    if (monitors_on) begin
      // outputs
      for (int channel = 0; channel < 2; channel++) begin
        if (in_reset) begin
          if (reset_acted && out_valid[channel] !== 1'b0)
            fail($sformatf("out%0d_valid is %b during the core reset", channel, out_valid[channel]));
        end else if ($isunknown(out_valid[channel])) begin
          fail($sformatf("out%0d_valid is unknown", channel));
        end else begin
          if (core_high_edges > 1 && previous_valid[channel] && !previous_ready[channel]) begin
            if (out_valid[channel] !== 1'b1)
              fail($sformatf("out%0d_valid fell without a transfer", channel));
            else if (out_data[channel] !== previous_data[channel])
              fail($sformatf("out%0d_data changed from %08h to %08h while ready was low", channel,
                             previous_data[channel], out_data[channel]));
          end
          if (out_valid[channel] === 1'b1 && out_ready[channel] === 1'b0)
            stall_edges[channel]++;
          if (out_valid[channel] === 1'b1 && out_ready[channel] === 1'b1) begin
            transfers[channel]++;
            last_transfer_cycle[channel] = core_cycle;
            checkers[channel].receive(out_data[channel], core_cycle);
          end
        end
      end

      // ancillary bus, two edges behind its input
      if (anc_out_data !== anc_data_delay[1])
        fail($sformatf("anc_out_data %032h, expected %032h", anc_out_data, anc_data_delay[1]));
      valid_expected = anc_valid_delay[1];
      if (reset_acted || (!in_reset && core_high_edges <= 2)) begin
        if (anc_out_valid !== 1'b0)
          fail($sformatf("anc_out_valid is %b within two cycles of the core reset", anc_out_valid));
      end else if (core_high_edges <= 5) begin
        if (anc_out_valid !== 1'b0 && anc_out_valid !== valid_expected)
          fail($sformatf("anc_out_valid is %b after the core reset, input was %b", anc_out_valid, valid_expected));
      end else if (anc_out_valid !== valid_expected) begin
        fail($sformatf("anc_out_valid is %b, expected %b", anc_out_valid, valid_expected));
      end
      anc_checked++;
    end

    for (int channel = 0; channel < 2; channel++) begin
      previous_valid[channel] = out_valid[channel] === 1'b1 && !in_reset;
      previous_ready[channel] = out_ready[channel] === 1'b1;
      previous_data[channel] = out_data[channel];
    end
    anc_data_delay[1] = anc_data_delay[0];
    anc_valid_delay[1] = anc_valid_delay[0];
    anc_data_delay[0] = anc_in_data;
    anc_valid_delay[0] = anc_in_valid;
  endfunction

  always @(negedge rst_core_n)
    core_fall_ps = now_ps();

  always @(posedge clk_core) begin
    check_core_edge();
    core_cycle <= core_cycle + 1;
  end

  // core-domain inputs change one nanosecond after the edge
  bit anc_traffic = 1;
  int ready_random [2] = '{0, 0};

  always @(posedge clk_core) begin
    #1;
    if (anc_traffic) begin
      anc_in_data = {random32(), random32(), random32(), random32()};
      anc_in_valid = random32() % 3 != 0;
    end
    for (int channel = 0; channel < 2; channel++)
      if (ready_random[channel] > 0)
        out_ready[channel] = random32() % 100 >= ready_random[channel];
  end

  // REGISTER PORT
  bit previous_ack = 0;
  bit previous_req = 0;

  always @(posedge clk_reg) begin
    if (rst_core_n !== 1'b1)
      reg_edges_in_core_reset++;
    else
      reg_edges_in_core_reset = 0;
    if (rst_reg_n !== 1'b1)
      reg_edges_in_reg_reset++;
    else
      reg_edges_in_reg_reset = 0;
    if (monitors_on) begin
      if (rst_reg_n !== 1'b1) begin
        if (reg_edges_in_reg_reset > 1 && reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b during the register reset", reg_ack));
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else begin
        if (reg_ack && !previous_ack && !previous_req)
          fail("reg_ack rose with no request");
        if (reg_edges_in_core_reset >= 4 && reg_ack !== 1'b0)
          fail("reg_ack is high during the core reset");
      end
    end
    previous_ack = reg_ack === 1'b1;
    previous_req = reg_req === 1'b1;
  end

  // ACTIVITY SEEN AT THE PORTS
  // The settle times cover the channel's latency from its last admitted sample, plus the capture's 63-cycle
  // tail for the calibration clock.
  localparam int CHANNEL_SETTLE = 128;
  localparam int CALIBRATION_SETTLE = 256;
  localparam int REGISTER_SETTLE = 16;
  localparam int OUTPUT_SETTLE = 4;

  longint strobe_seen_cycle = 0;
  longint pulse_seen_cycle = -1000;
  longint register_seen_cycle = 0;
  longint bank_register_cycle = 0;
  bit bank_register_open = 0;              // a register access that may reach a bank
  longint output_seen_cycle [2] = '{0, 0};
  longint command_cycle = 0;
  bit lms_may_run = 0;
  bit lms_auto = 0;
  int reset_events = 0;

  // Training may run from LMS_START, or from a pulse with LMS_AUTO set, until STATUS shows LMS_BUSY low.
  function automatic void note_request(bit write, bit [7:0] address, bit [31:0] data);
    if (write && address == REG_COMMAND && data[0]) begin
      lms_may_run = 1;
      command_cycle = core_cycle;
    end
    if (write && address == REG_CONTROL)
      lms_auto = data[0];
  endfunction

  function automatic void note_status(longint request_cycle, bit [31:0] status);
    if (status[LMS_BUSY] === 1'b0 && request_cycle > command_cycle
        && (!lms_auto || request_cycle > pulse_seen_cycle + CALIBRATION_SETTLE))
      lms_may_run = 0;
  endfunction

  function automatic bit calibration_settled();
    return !lms_may_run && core_cycle > pulse_seen_cycle + CALIBRATION_SETTLE;
  endfunction

  always @(negedge rst_core_n or negedge rst_reg_n)
    reset_events++;

  // GATED CLOCKS
  // A gate whose enable terms are all low passes no edge. The terms are read from the ports: no strobe, no
  // register access, no training and, for a channel, no output for the settle times above.
  bit gate_quiet [3] = '{0, 0, 0};

  always @(posedge clk_core) begin
    bit ports_quiet;
    if (radar_rx_window === 1'b1 || radar_cal_pulse === 1'b1)
      strobe_seen_cycle = core_cycle;
    if (radar_cal_pulse === 1'b1) begin
      pulse_seen_cycle = core_cycle;
      if (lms_auto)
        lms_may_run = 1;
    end
    if (reg_req !== 1'b0 || reg_ack !== 1'b0)
      register_seen_cycle = core_cycle;
    if (bank_register_open)
      bank_register_cycle = core_cycle;
    for (int channel = 0; channel < 2; channel++)
      if (out_valid[channel] !== 1'b0)
        output_seen_cycle[channel] = core_cycle;

    ports_quiet = monitors_on && core_high_edges > 4 && !lms_may_run
                  && core_cycle > register_seen_cycle + REGISTER_SETTLE;
    for (int channel = 0; channel < 2; channel++)
      gate_quiet[channel] = ports_quiet && core_cycle > strobe_seen_cycle + CHANNEL_SETTLE
                            && core_cycle > output_seen_cycle[channel] + OUTPUT_SETTLE;
    gate_quiet[2] = ports_quiet && core_cycle > pulse_seen_cycle + CALIBRATION_SETTLE;
  end

`ifdef DFE_PROBES
  longint gate_edges_seen [3] = '{0, 0, 0};
  longint bank_accesses_seen = 0;
  int lms_edges_due = 0;

  // The gates' edges of a clk_core edge are all counted by the falling edge after it. A bank access that
  // the register port cannot have made is the LMS's, which takes its done two edges later, so the
  // calibration clock must pass both, after an abort too.
  always @(negedge clk_core) begin
    bit passed [3];
    for (int gate = 0; gate < 3; gate++) begin
      passed[gate] = gate_edges[gate] != gate_edges_seen[gate];
      if (gate_quiet[gate] && passed[gate])
        fail($sformatf("%s passed an edge at cycle %0d with all its enable terms low",
                       gate == 2 ? "u_gate_cal" : $sformatf("u_gate_ch%0d", gate), core_cycle - 1));
      gate_edges_seen[gate] = gate_edges[gate];
    end
    if (core_high_edges <= 4) begin
      lms_edges_due = 0;
    end else if (lms_edges_due > 0) begin
      if (!passed[GATE_CAL])
        fail($sformatf("u_gate_cal passed no edge at cycle %0d, before the LMS took the done of its bank access",
                       core_cycle - 1));
      lms_edges_due--;
    end
    if (bank_accesses != bank_accesses_seen && monitors_on && core_high_edges > 4
        && core_cycle > bank_register_cycle + REGISTER_SETTLE)
      lms_edges_due = 2;
    bank_accesses_seen = bank_accesses;
  end
`endif

  function automatic bit [7:0] channel_register(int channel, bit [7:0] offset);
    return offset + 8'(16 * channel);
  endfunction

  // MEMORY SHADOW
  bit [11:0] pointer = 12'd0;            // MEM_ADDR as the bench last set it
  bit pointer_known = 0;
  bit [31:0] shadow [7][512];
  bit known [7][512];
  int active_set [2] = '{0, 0};
  int gain_value [2][2] = '{'{'h8000, 'h8000}, '{'h8000, 'h8000}};

  function automatic int memory_words(int memory);
    return memory < 4 ? 256 : 512;
  endfunction

  function automatic int bank_memory(int channel, int set, int word);
    if (taps == 4)
      return 2 * channel + (set >> 6);
    return 2 * channel + (word >> 2);
  endfunction

  function automatic int bank_address(int set, int word);
    return ((set & 63) << 2) | (word & 3);
  endfunction

  function automatic int word_set(int memory, int word);
    if (taps == 4)
      return ((memory & 1) << 6) | ((word >> 2) & 63);
    return (word >> 2) & 63;
  endfunction

  function automatic bit write_is_dropped(int memory, int word);
    return memory < 4 && word_set(memory, word) == active_set[memory / 2];
  endfunction

  function automatic bit [255:0] shadow_set(int channel, int set);
    bit [255:0] words;
    words = 0;
    for (int word = 0; word < taps; word++)
      words[32 * word +: 32] = shadow[bank_memory(channel, set, word)][bank_address(set, word)];
    return words;
  endfunction

  function automatic bit mark_bit(bit [31:0] marks [4], int set);
    return marks[set / 32][set % 32];
  endfunction

  // state that a core reset returns to
  function automatic void core_reset_state();
    for (int channel = 0; channel < 2; channel++) begin
      active_set[channel] = 0;
      for (int core = 0; core < 2; core++) begin
        gain_value[channel][core] = 'h8000;
        checkers[channel].gain[core] = 'h8000;
      end
    end
  endfunction

  // RESETS
  localparam int PIN_CORE = 0;
  localparam int PIN_ADC0 = 1;
  localparam int PIN_ADC1 = 2;
  localparam int PIN_REG = 3;

  // Module processes drive the reset pins. Written straight from a class method, a pin reached an asynchronous
  // reset behind logic only at the next clock edge in the Verilator build of the mutant check.
  logic reset_level [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(reset_level[PIN_CORE])
    rst_core_n <= reset_level[PIN_CORE];

  always @(reset_level[PIN_ADC0])
    rst_adc_n[0] <= reset_level[PIN_ADC0];

  always @(reset_level[PIN_ADC1])
    rst_adc_n[1] <= reset_level[PIN_ADC1];

  always @(reset_level[PIN_REG])
    rst_reg_n <= reset_level[PIN_REG];

  // REFERENCE SETS
  bit [255:0] base_set;
  bit [255:0] other_set;

  function automatic bit [255:0] words_from(bit [31:0] data [$], int count);
    bit [255:0] words;
    words = 0;
    for (int word = 0; word < count && word < data.size(); word++)
      words[32 * word +: 32] = data[word];
    return words;
  endfunction

  function automatic int last_set(int channel);
    return checkers[channel].runs[checkers[channel].run_count() - 1].set_id;
  endfunction

  // SEQUENCES
  // Timed sequences are methods of a class, so that the simulator builds each one once.
  class bench_sequences;

    task core_wait(int cycles);
      repeat (cycles) @(posedge clk_core);
      #1;
    endtask

    // A test that raises MEM_ADDR or MEM_DATA itself may cut it with a reset, so the copy of MEM_ADDR is dropped.
    task reg_start(bit write, bit [7:0] address, bit [31:0] data);
      if (address == REG_MEM_ADDR || address == REG_MEM_DATA)
        pointer_known = 0;
      reg_raise(write, address, data);
    endtask

    task reg_raise(bit write, bit [7:0] address, bit [31:0] data);
      @(negedge clk_reg);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      bank_register_open = address == REG_MEM_DATA && !(pointer_known && pointer[11]);
      note_request(write, address, data);
    endtask

    task reg_finish(output bit [31:0] rdata, output bit acknowledged);
      int waited;
      bit seen;
      waited = 0;
      seen = 0;
      while (!seen && waited < REG_TIMEOUT) begin
        @(posedge clk_reg);
        waited++;
        seen = reg_ack === 1'b1;
      end
      acknowledged = seen;
      rdata = seen ? reg_rdata : 32'd0;
      @(negedge clk_reg);
      reg_req = 1'b0;
      waited = 0;
      seen = 0;
      while (!seen && waited < REG_TIMEOUT) begin
        @(posedge clk_reg);
        waited++;
        seen = reg_ack === 1'b0;
      end
      if (!seen)
        fail("reg_ack did not fall after reg_req fell");
      bank_register_open = 0;
    endtask

    task reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata);
      bit acknowledged;
      bit watched;
      int memory;
      int word;
      int hits;
      int resets_before;
      longint request_cycle;
      memory = int'(pointer[11:9]);
      word = pointer[11] ? int'(pointer[8:0]) : int'(pointer[7:0]);
      watched = address == REG_MEM_DATA && pointer_known && memory != MEMORY_NONE;
      hits = 0;
`ifdef DFE_PROBES
      if (watched)
        watch_open(memory, write, word, data);
`endif
      resets_before = reset_events;
      request_cycle = core_cycle;
      reg_raise(write, address, data);
      reg_finish(rdata, acknowledged);
`ifdef DFE_PROBES
      hits = watch_hits;
      watch_close();
`else
      watched = 0;
`endif
      if (!acknowledged)
        fail($sformatf("no reg_ack for the %s of address %02h", write ? "write" : "read", address));
      if (write && rdata !== 0)
        fail($sformatf("reg_rdata is %08h for a write of address %02h", rdata, address));
      if (reset_events != resets_before) begin
        pointer_known = 0;
      end else if (acknowledged) begin
        if (watched)
          check_port_accesses(memory, word, write, hits);
        if (address == REG_MEM_DATA)
          pointer = pointer[11] ? {pointer[11:9], pointer[8:0] + 9'd1} : {pointer[11:9], 1'b0, pointer[7:0] + 8'd1};
        if (write && address == REG_MEM_ADDR) begin
          pointer = data[11:0];
          pointer_known = 1;
        end
        if (!write && address == REG_STATUS)
          note_status(request_cycle, rdata);
      end
    endtask

    // Each register access reaches its SRAM's port 0 once, a write to a bank at most once since a write to
    // the active set is dropped. While the capture or the LMS may use the same port, one of their accesses
    // can match the watched one, so only a missing access is judged then.
    task check_port_accesses(int memory, int word, bit write, int hits);
      string what;
      what = $sformatf("register %s of memory %0d word %0d", write ? "write" : "read", memory, word);
      if (hits == 0 && !(write && memory < MEMORY_CAPTURE))
        fail($sformatf("%s never reached port 0", what));
      if (hits > 1 && calibration_settled())
        fail($sformatf("%s reached port 0 %0d times", what, hits));
    endtask

    task write_register(bit [7:0] address, bit [31:0] data);
      bit [31:0] rdata;
      reg_access(1, address, data, rdata);
    endtask

    task read_register(bit [7:0] address, output bit [31:0] data);
      reg_access(0, address, 0, data);
    endtask

    task expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    endtask

    task mem_address(int memory, int word);
      write_register(REG_MEM_ADDR, {20'd0, 3'(memory), 9'(word)});
    endtask

    // consecutive words, with the shadow following every write outside an active set
    task mem_write_words(int memory, int word, bit [31:0] data [$]);
      int address;
      mem_address(memory, word);
      foreach (data[k]) begin
        address = (word + k) % memory_words(memory);
        write_register(REG_MEM_DATA, data[k]);
        if (memory != MEMORY_NONE && !write_is_dropped(memory, address)) begin
          shadow[memory][address] = data[k];
          known[memory][address] = 1;
        end
      end
    endtask

    task mem_read_words(int memory, int word, int count, ref bit [31:0] data [$]);
      bit [31:0] value;
      data.delete();
      mem_address(memory, word);
      for (int k = 0; k < count; k++) begin
        read_register(REG_MEM_DATA, value);
        data.push_back(value);
      end
    endtask

    task mem_check_words(int memory, int word, int count, string what);
      bit [31:0] data [$];
      int address;
      int wrong;
      mem_read_words(memory, word, count, data);
      wrong = 0;
      foreach (data[k]) begin
        address = (word + k) % memory_words(memory);
        if (known[memory][address] && data[k] !== shadow[memory][address]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: memory %0d word %0d reads %08h, expected %08h", what, memory, address, data[k],
                           shadow[memory][address]));
        end
      end
      if (wrong > 4)
        fail($sformatf("%s: memory %0d has %0d wrong words in all", what, memory, wrong));
    endtask

    task write_set(int channel, int set, bit [255:0] words);
      bit [31:0] data [$];
      int bank_words;
      bank_words = taps == 4 ? 1 : 2;
      for (int bank = 0; bank < bank_words; bank++) begin
        data.delete();
        for (int word = 4 * bank; word < 4 * bank + 4; word++)
          data.push_back(word < taps ? words[32 * word +: 32] : 32'd0);
        mem_write_words(bank_memory(channel, set, 4 * bank), bank_address(set, 0), data);
      end
    endtask

    task read_set(int channel, int set, output bit [255:0] words);
      bit [31:0] data [$];
      words = 0;
      for (int bank = 0; bank < (taps == 4 ? 1 : 2); bank++) begin
        mem_read_words(bank_memory(channel, set, 4 * bank), bank_address(set, 0), 4, data);
        for (int word = 4 * bank; word < 4 * bank + 4; word++)
          if (word < taps)
            words[32 * word +: 32] = data[word - 4 * bank];
      end
    endtask

    task read_marks(int channel, output bit [31:0] marks [4]);
      for (int k = 0; k < 4; k++)
        read_register(channel_register(channel, REG_MARKS + 8'(k)), marks[k]);
    endtask

    task expect_mark(int channel, int set, bit expected, string what);
      bit [31:0] marks;
      read_register(channel_register(channel, REG_MARKS + 8'(set / 32)), marks);
      if (marks[set % 32] !== expected)
        fail($sformatf("%s: channel %0d set %0d mark is %b, expected %b", what, channel, set, marks[set % 32], expected));
    endtask

    task set_gain(int channel, int core, int value);
      write_register(REG_GAIN + 8'(2 * channel + core), 32'(value));
      gain_value[channel][core] = value;
      checkers[channel].gain[core] = value;
    endtask

    task drive_reset(int pin, logic level);
      reset_level[pin] = level;
      if (level == 1'b0 && (pin == PIN_CORE || pin == PIN_REG))
        pointer_known = 0;
    endtask

    // holds a reset for at least low_ns and releases it up to 40 ns later
    task reset_pulse(int pin, real low_ns);
      drive_reset(pin, 1'b0);
      #(low_ns + real'(random_range(0, 40000)) / 1000.0);
      drive_reset(pin, 1'b1);
    endtask

    task core_reset_pulse(real low_ns);
      drive_reset(PIN_CORE, 1'b0);
      for (int channel = 0; channel < 2; channel++)
        checkers[channel].close_run();
      #(low_ns + real'(random_range(0, 40000)) / 1000.0);
      drive_reset(PIN_CORE, 1'b1);
      core_release_ps = now_ps();
      for (int channel = 0; channel < 2; channel++)
        checkers[channel].restart(core_release_ps);
      core_reset_state();
    endtask

    task adc_reset_pulse(int channel, real low_ns);
      reset_pulse(channel == 0 ? PIN_ADC0 : PIN_ADC1, low_ns);
      adc_release_ps[channel] = now_ps();
    endtask

    // VECTORS FROM THE PYTHON MODEL
    task load_hex(string name, int count, ref bit [31:0] data [$]);
      bit [31:0] buffer [4096];
      string path;
      path = {cases, "/", name};
      foreach (buffer[k])
        buffer[k] = 32'hDEAD_BEEF;
      $readmemh(path, buffer, 0, count - 1);
      data.delete();
      for (int k = 0; k < count; k++)
        data.push_back(buffer[k]);
      if (buffer[0] === 32'hDEAD_BEEF || buffer[count - 1] === 32'hDEAD_BEEF)
        fail($sformatf("vector file %s is missing or shorter than %0d lines", path, count));
    endtask

    task check_chain(string input_name, int count, bit [31:0] gains [$], int set_taps, bit [255:0] words,
                               string output_name, string hb2_name);
      bit [31:0] stream [$];
      bit [31:0] expected [$];
      bit [31:0] expected_hb2 [$];
      bit [31:0] y;
      channel_reference reference;
      int outputs;
      int wrong;
      load_hex(input_name, count, stream);
      load_hex(output_name, count / 4, expected);
      if (hb2_name != "")
        load_hex(hb2_name, count / 4, expected_hb2);
      reference = new(set_taps, int'(gains[0]), int'(gains[1]), words);
      outputs = 0;
      wrong = 0;
      foreach (stream[k]) begin
        if (reference.push(int'($signed(stream[k][11:0])), stream[k][12], y)) begin
          if (y !== expected[outputs] || (hb2_name != "" && reference.hb2_word !== expected_hb2[outputs])) begin
            wrong++;
            if (wrong <= 3)
              fail($sformatf("reference differs from %s at output %0d: %08h/%08h against %08h", output_name, outputs, y,
                             reference.hb2_word, expected[outputs]));
          end
          outputs++;
        end
      end
      if (wrong > 0)
        fail($sformatf("reference differs from %s in %0d of %0d outputs", output_name, wrong, outputs));
    endtask

    task check_reference();
      bit [31:0] gains [$];
      bit [31:0] words8 [$];
      bit [31:0] words4 [$];
      bit [31:0] params [$];
      bit [31:0] capture [$];
      bit [31:0] replica [$];
      bit [31:0] initial_words [$];
      bit [31:0] expected [$];
      bit [31:0] pulse [$];
      bit [31:0] mav [$];
      bit [31:0] unity [$];
      bit [255:0] trained;
      longint sums [2];
      longint counts [2];
      int words_per_set [2] = '{8, 4};

      load_hex("chain_gains.hex", 2, gains);
      load_hex("taps8.hex", 8, words8);
      load_hex("taps4.hex", 4, words4);
      check_chain("chain_in.hex", 4096, gains, 8, words_from(words8, 8), "chain_out_taps8.hex", "chain_hb2.hex");
      check_chain("chain_in.hex", 4096, gains, 4, words_from(words4, 4), "chain_out_taps4.hex", "chain_hb2.hex");
      check_chain("corner_in.hex", 2048, gains, 8, words_from(words8, 8), "corner_out_taps8.hex", "");
      check_chain("corner_in.hex", 2048, gains, 4, words_from(words4, 4), "corner_out_taps4.hex", "");

      // capture and MAV of the calibration pulse at unit gain
      load_hex("lms_params.hex", 3, params);
      load_hex("lms_capture.hex", int'(params[0]), capture);
      load_hex("lms_pulse_in.hex", 4 * int'(params[0]), pulse);
      load_hex("lms_mav.hex", 4, mav);
      unity.push_back(32'h8000);
      unity.push_back(32'h8000);
      begin
        channel_reference reference;
        bit [31:0] y;
        int outputs;
        reference = new(4, 'h8000, 'h8000, {224'd0, 32'h4000_0000});
        outputs = 0;
        sums = '{0, 0};
        counts = '{0, 0};
        foreach (pulse[k]) begin
          int raw;
          raw = int'($signed(pulse[k][11:0]));
          sums[pulse[k][12]] += raw < 0 ? -raw : raw;
          counts[pulse[k][12]]++;
          if (reference.push(raw, pulse[k][12], y)) begin
            if (reference.hb2_word !== capture[outputs] && outputs < 4)
              fail($sformatf("reference capture word %0d is %08h, lms_capture.hex has %08h", outputs, reference.hb2_word,
                             capture[outputs]));
            outputs++;
          end
        end
        if (sums[0] != mav[0] || counts[0] != mav[1] || sums[1] != mav[2] || counts[1] != mav[3])
          fail($sformatf("reference MAV %0d/%0d %0d/%0d differs from lms_mav.hex", sums[0], counts[0], sums[1], counts[1]));
      end

      // sign-error LMS
      foreach (words_per_set[k]) begin
        int set_taps;
        set_taps = words_per_set[k];
        load_hex($sformatf("lms_taps%0d_replica.hex", set_taps), int'(params[0]), replica);
        load_hex($sformatf("lms_taps%0d_initial.hex", set_taps), set_taps, initial_words);
        load_hex($sformatf("lms_taps%0d_expected.hex", set_taps), set_taps, expected);
        trained = lms_train(set_taps, capture, replica, int'(params[0]), words_from(initial_words, set_taps),
                            int'(params[1]), int'(params[2]));
        if (trained !== words_from(expected, set_taps))
          fail($sformatf("reference LMS with %0d taps differs from lms_taps%0d_expected.hex", set_taps, set_taps));
      end

      // sets used by the runs
      if (taps == 4) begin
        base_set = words_from(words4, 4);
      end else begin
        base_set = words_from(words8, taps);
        for (int word = taps - 2; word < taps; word++)
          base_set[32 * word +: 32] = words8[6 + word - (taps - 2)];
      end
      other_set = 0;
      for (int word = 0; word < taps; word++) begin
        other_set[32 * word +: 32] = pack_word(real_part(base_set[32 * word +: 32]) / 2 - 40 * word,
                                               -imag_part(base_set[32 * word +: 32]) + 300);
      end
    endtask

    // WINDOWS AND RUNS
    task window(int cycles);
      window_cycles = cycles;
      radar_rx_window = 1'b1;
      core_wait(cycles);
      radar_rx_window = 1'b0;
    endtask

    task pulse(int cycles);
      radar_cal_pulse = 1'b1;
      core_wait(cycles);
      radar_cal_pulse = 1'b0;
    endtask

    // waits until neither stream has moved for a while, then closes the runs
    task finish_runs(int quiet = 150);
      longint seen [2];
      int still;
      int waited;
      still = 0;
      waited = 0;
      seen = transfers;
      while (still < quiet && waited < 20000) begin
        core_wait(1);
        waited++;
        if (transfers == seen && out_valid[0] !== 1'b1 && out_valid[1] !== 1'b1) begin
          still++;
        end else begin
          still = 0;
          seen = transfers;
        end
      end
      if (waited >= 20000)
        fail("the output streams did not go idle");
      for (int channel = 0; channel < 2; channel++)
        checkers[channel].close_run();
    endtask

    task expect_runs(int channel, int runs_before, int added, int min_outputs, string what);
      int count;
      count = checkers[channel].run_count() - runs_before;
      if (count != added) begin
        fail($sformatf("%s: channel %0d gave %0d runs, expected %0d", what, channel, count, added));
        return;
      end
      for (int run = runs_before; run < checkers[channel].run_count(); run++) begin
        if (checkers[channel].runs[run].outputs < min_outputs)
          fail($sformatf("%s: channel %0d run %0d has %0d outputs, expected at least %0d", what, channel, run,
                         checkers[channel].runs[run].outputs, min_outputs));
        if (checkers[channel].runs[run].drops != 0 && !checkers[channel].drops_allowed)
          fail($sformatf("%s: channel %0d run %0d lost %0d outputs", what, channel, run, checkers[channel].runs[run].drops));
      end
    endtask

    // Nine clk_core cycles are eight converter cycles, so a strobe held for a multiple of nine cycles admits
    // two groups for every nine cycles. One more is allowed, because 9 x 11.111 ns falls 1 ps short of
    // 100 ns and the read side's pattern of four and five cycles now and then slips by a cycle.
    task expect_groups(int channel, int run, int cycles, string what);
      int groups;
      if (cycles % 9 != 0 || run >= checkers[channel].run_count())
        return;
      groups = checkers[channel].runs[run].outputs + checkers[channel].runs[run].drops;
      if (groups != 2 * cycles / 9 && groups != 2 * cycles / 9 + 1)
        fail($sformatf("%s: out%0d gave %0d outputs for a strobe of %0d cycles, expected %0d", what, channel, groups,
                       cycles, 2 * cycles / 9));
    endtask

    // one window, after which each channel must have made exactly one run of the right length
    task window_run(int cycles, string what);
      int runs_before [2];
      for (int channel = 0; channel < 2; channel++)
        runs_before[channel] = checkers[channel].run_count();
      window(cycles);
      finish_runs();
      for (int channel = 0; channel < 2; channel++) begin
        expect_runs(channel, runs_before[channel], 1, 1, what);
        expect_groups(channel, runs_before[channel], cycles, what);
      end
    endtask

    task expect_active(int channel, int set, string what);
      expect_register(channel_register(channel, REG_SET_ACTIVE), 32'(set), 32'h7F, what);
      active_set[channel] = set;
    endtask

    task use_set(int channel, int set);
      checkers[channel].use_set(shadow_set(channel, set), set);
    endtask

    // COMMON START
    task bring_up();
      bit [31:0] value;

      // resets released one by one at random phases
      core_wait(4);
      fork
        reset_pulse(PIN_REG, 30.0);
        reset_pulse(PIN_ADC0, 20.0);
        reset_pulse(PIN_ADC1, 20.0);
        reset_pulse(PIN_CORE, 60.0);
      join
      core_release_ps = now_ps();
      adc_release_ps[0] = now_ps();
      adc_release_ps[1] = now_ps();
      for (int channel = 0; channel < 2; channel++)
        checkers[channel].restart(now_ps());
      core_wait(8);
      monitors_on = 1;
`ifdef DFE_PROBES
      for (int memory = 0; memory < MEMORIES; memory++)
        if (memory_probes[memory] != 1)
          fail($sformatf("%0d probes found on the port 0 of memory %0d", memory_probes[memory], memory));
      for (int gate = 0; gate < GATES; gate++)
        if (gate_probes[gate] != 1)
          fail($sformatf("%0d probes found on clock gate %0d", gate_probes[gate], gate));
`endif

      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      read_register(REG_CONFIG, value);
      taps = int'(value[3:0]);
      sets_per_channel = int'(value[15:8]);
      if (taps < 4 || taps > 8 || value[7:4] != 4 || sets_per_channel != (taps == 4 ? 128 : 64)) begin
        fail($sformatf("CONFIG reads %08h", value));
        taps = 8;
      end
      $display("design has TAPS = %0d, %0d sets a channel", taps, sets_per_channel);
      for (int channel = 0; channel < 2; channel++)
        checkers[channel].taps = taps;
      check_reference();
    endtask

    // loads the base set, switches both channels to it with a first run, and loads set 0 alike
    task prime();
      int runs_before [2];
      set_gain(0, 0, 'h8000);
      set_gain(0, 1, 'h7EB8);
      set_gain(1, 0, 'h8000);
      set_gain(1, 1, 'h8300);
      for (int channel = 0; channel < 2; channel++) begin
        write_set(channel, BASE_SET, base_set);
        write_register(channel_register(channel, REG_MARK_SET), BASE_SET);
        write_register(channel_register(channel, REG_SET_REQUEST), BASE_SET);
        use_set(channel, BASE_SET);
        runs_before[channel] = checkers[channel].run_count();
      end
      window(9 * random_range(22, 29));
      finish_runs();
      for (int channel = 0; channel < 2; channel++) begin
        expect_runs(channel, runs_before[channel], 1, 40, "first run");
        expect_groups(channel, runs_before[channel], window_cycles, "first run");
        expect_active(channel, BASE_SET, "first run");
        write_set(channel, 0, base_set);
      end
    endtask

    `include "madang_dfe_tests.svh"

    task run_test();
      bring_up();
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "calibration": test_calibration();
        "memories": test_memories();
        "strobe_phase": test_strobe_phase();
        "collisions": test_collisions();
        "writeback": test_writeback();
        "reset_core": test_reset_core();
        "reset_adc0": test_reset_adc(0);
        "reset_adc1": test_reset_adc(1);
        "reset_reg": test_reset_reg();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask

    task finish_test();
      if (anc_checked == 0)
        fail("the ancillary bus was never checked");
      $display("checked %0d and %0d output samples, %0d ancillary cycles", checkers[0].received, checkers[1].received,
               anc_checked);
      if (error_count != 0) begin
        $display("BENCH FAIL %0d failures", error_count);
        $error("%0d failures", error_count);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

  endclass

  bench_sequences sequences;

  initial begin : watchdog
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the test did not end within %.0f us", watchdog_us));
    sequences.finish_test();
  end

  // MAIN
  initial begin
    int unsigned value;
    real period;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("cases=%s", cases));
    random_state = hash32(seed ^ 32'h5EED_0000) | 1;
    adc_offset[0] = real'(random_range(100, 12400)) / 1000.0;
    adc_offset[1] = real'(random_range(100, 12400)) / 1000.0;
    reg_offset = real'(random_range(100, 39900)) / 1000.0;
    core_phase[0] = random_range(0, 1);
    core_phase[1] = random_range(0, 1);
    for (int channel = 0; channel < 2; channel++) begin
      records[channel] = new();
      checkers[channel] = new($sformatf("out%0d", channel), records[channel]);
    end
    foreach (known[memory, word])
      known[memory][word] = 0;
    $display("test %s, seed %0d, clk_core period %.3f ns", test_name, seed, core_period);
    clocks_on = 1;

    case (test_name)
      "workload": watchdog_us = 400;
      "memories": watchdog_us = 4000;
      default: watchdog_us = 1500;
    endcase

    sequences = new();
    sequences.run_test();
    sequences.finish_test();
  end

endmodule
