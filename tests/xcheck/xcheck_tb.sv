`timescale 1ns/1ps

module xcheck_tb;

  localparam int IDLE_CYCLES = 600;
  localparam int WINDOW_CYCLES = 36;
  localparam int DRAIN_CYCLES = 400;
  localparam int RESET_CYCLES = 16;    // clk_reg cycles with every reset pin low

  // PORTS
  logic        clk_adc0 = 1'b0;
  logic        clk_adc1 = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_adc0_n = 1'b1;
  logic        rst_adc1_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [11:0] adc0_data = '0;
  logic [11:0] adc1_data = '0;
  logic        adc0_core = 1'b0;
  logic        adc1_core = 1'b0;
  logic        radar_rx_window = 1'b0;

  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [127:0] anc_out_data;
  wire         anc_out_valid;
  wire [8:0]   scan_out;
  wire [31:0]  out0_data;
  wire         out0_valid;
  wire [31:0]  out1_data;
  wire         out1_valid;

  madang_dfe dut (
      .clk_adc0(clk_adc0),
      .rst_adc0_n(rst_adc0_n),
      .adc0_data(adc0_data),
      .adc0_core(adc0_core),
      .clk_adc1(clk_adc1),
      .rst_adc1_n(rst_adc1_n),
      .adc1_data(adc1_data),
      .adc1_core(adc1_core),
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .radar_rx_window(radar_rx_window),
      .radar_cal_pulse(1'b0),
      .clk_reg(clk_reg),
      .rst_reg_n(rst_reg_n),
      .reg_req(1'b0),
      .reg_write(1'b0),
      .reg_addr(8'd0),
      .reg_wdata(32'd0),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .anc_in_data(128'd0),
      .anc_in_valid(1'b0),
      .anc_out_data(anc_out_data),
      .anc_out_valid(anc_out_valid),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out),
      .out0_data(out0_data),
      .out0_valid(out0_valid),
      .out0_ready(1'b1),
      .out1_data(out1_data),
      .out1_valid(out1_valid),
      .out1_ready(1'b1)
  );

  // CLOCKS
  // Functional periods, started at odd offsets so that no two domains share
  // an edge.
  initial begin
    #1.3;
    forever #5.5555 clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #6.25 clk_adc0 = ~clk_adc0;
  end

  initial begin
    #4.7;
    forever #6.25 clk_adc1 = ~clk_adc1;
  end

  initial begin
    #7.1;
    forever #20.0 clk_reg = ~clk_reg;
  end

  // CONVERTERS
  // Cores alternate at every sample. Data is 0 until the window, then a ramp.
  logic [11:0] ramp = '0;

  always @(posedge clk_adc0) begin
    #2;
    adc0_core = ~adc0_core;
    adc0_data = radar_rx_window ? ramp : '0;
  end

  always @(posedge clk_adc1) begin
    #2;
    adc1_core = ~adc1_core;
    adc1_data = radar_rx_window ? ~ramp : '0;
  end

  always @(posedge clk_adc0)
    ramp <= ramp + 12'd37;

  // UNKNOWN OUTPUTS
  // Each output is read at the falling edge of its own clock, half a period
  // clear of its flops.
  localparam int OUTPUTS = 13;
  string output_name [OUTPUTS];
  int    unknown_count [OUTPUTS];
  int    sample_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  real   last_unknown [OUTPUTS];
  bit    checking = 0;
  int    valid_cycles [2] = '{0, 0};

  initial begin
    output_name[0] = "reg_ack";
    output_name[1] = "out0_valid";
    output_name[2] = "out1_valid";
    output_name[3] = "anc_out_valid";
    for (int index = 0; index < 9; index++)
      output_name[4 + index] = $sformatf("scan_out[%0d]", index);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      sample_count[index] = 0;
    end
  end

  function automatic void sample(int index, logic value);
    if (!checking)
      return;
    sample_count[index]++;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      unknown_count[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    sample(1, out0_valid);
    sample(2, out1_valid);
    sample(3, anc_out_valid);
    for (int index = 0; index < 6; index++)
      sample(4 + index, scan_out[index]);
    if (checking && out0_valid === 1'b1)
      valid_cycles[0]++;
    if (checking && out1_valid === 1'b1)
      valid_cycles[1]++;
  end

  always @(negedge clk_adc0)
    sample(10, scan_out[6]);

  always @(negedge clk_adc1)
    sample(11, scan_out[7]);

  always @(negedge clk_reg) begin
    sample(0, reg_ack);
    sample(12, scan_out[8]);
  end

  // SEQUENCE
  // The design's assertions are off until the resets have acted, since the
  // state they judge is unknown before.
  initial begin
    real reset_start;

    $assertoff(0);
    repeat (8) @(posedge clk_reg);

    // Every reset pin falls between edges, and rises again at its own time.
    #3;
    rst_core_n = 1'b0;
    #5;
    rst_adc0_n = 1'b0;
    #4;
    rst_adc1_n = 1'b0;
    #6;
    rst_reg_n = 1'b0;
    reset_start = $realtime;

    // After four clk_reg edges in reset every domain has seen four edges of its own clock.
    repeat (4) @(posedge clk_reg);
    checking = 1;
    $asserton(0);
    $display("checking from %0.1f ns, %0.1f ns after the reset pins fell", $realtime, $realtime - reset_start);

    repeat (RESET_CYCLES - 4) @(posedge clk_reg);
    #9;
    rst_reg_n = 1'b1;
    #13;
    rst_adc1_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    #11;
    rst_adc0_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    #3;
    radar_rx_window = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk_core);
    #3;
    radar_rx_window = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    report();
    $finish;
  end

  // RESULT
  task automatic report();
    int failed = 0;
    $display("output          samples  unknown  first unknown (ns)  last unknown (ns)");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("%-14s  %7d  %7d  %18.1f  %17.1f", output_name[index], sample_count[index],
                 unknown_count[index], first_unknown[index], last_unknown[index]);
        failed++;
      end else begin
        $display("%-14s  %7d  %7d", output_name[index], sample_count[index], 0);
      end
    end
    $display("out0_valid high in %0d cycles, out1_valid in %0d", valid_cycles[0], valid_cycles[1]);
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        $display("%s unknown in %0d of %0d samples", output_name[index], unknown_count[index], sample_count[index]);

    // A window that gives no output has not exercised the data path.
    if (failed > 0)
      $error("XCHECK FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    else if (valid_cycles[0] == 0 || valid_cycles[1] == 0)
      $error("XCHECK FAIL: the receive window gave no output on one channel");
    else
      $display("XCHECK PASS: %0d control outputs known from reset on", OUTPUTS);
  endtask

endmodule
