`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 40.0;
  localparam int MARKER_BITS = 48;
  localparam int CHECKED_BITS = 64;   // on the longest chain

  // PORTS
  logic       clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  wire [31:0]  reg_rdata;
  wire [127:0] anc_out_data;
  wire [31:0]  out0_data;
  wire [31:0]  out1_data;
  wire         reg_ack;
  wire         anc_out_valid;
  wire         out0_valid;
  wire         out1_valid;

  // In shift mode every clock port runs from one 40 ns clock, the reset pins
  // are released and the functional inputs are held at 0.
  madang_dfe dut (
      .clk_adc0(clk),
      .rst_adc0_n(1'b1),
      .adc0_data(12'd0),
      .adc0_core(1'b0),
      .clk_adc1(clk),
      .rst_adc1_n(1'b1),
      .adc1_data(12'd0),
      .adc1_core(1'b0),
      .clk_core(clk),
      .rst_core_n(1'b1),
      .radar_rx_window(1'b0),
      .radar_cal_pulse(1'b0),
      .clk_reg(clk),
      .rst_reg_n(1'b1),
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
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .out0_data(out0_data),
      .out0_valid(out0_valid),
      .out0_ready(1'b0),
      .out1_data(out1_data),
      .out1_valid(out1_valid),
      .out1_ready(1'b0)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // PATTERN
  // A single one in zeros, a single zero in ones, then 0011 repeated. Each
  // chain has its own place for the single bits and its own phase of 0011,
  // so chains that are swapped or joined are told apart even at equal length.
  function automatic logic pattern_bit(int chain, int index);
    if (index < MARKER_BITS / 2)
      return index == 2 * chain + 2;
    if (index < MARKER_BITS)
      return index != MARKER_BITS / 2 + 2 * chain + 2;
    return ((index + chain) % 4) >= 2;
  endfunction

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];

  task automatic read_lengths();
    bit missing = 0;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value) || value < 1) begin
        $display("no length for chain %0d (+chain%0d=N)", chain, chain);
        missing = 1;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    if (missing) begin
      $error("SCAN SHIFT FAIL: chain lengths missing");
      $finish;
    end
  endtask

  // SHIFT
  // scan_in changes at the falling edge. Bit i is taken by the first flop at
  // rising edge i, so scan_out shows it after rising edge i + length - 1 and
  // is read at the falling edge that follows.
  initial begin
    logic expected;
    int bit_index;

    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);

    for (int edge_index = 0; edge_index < longest + CHECKED_BITS - 1; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = edge_index + 1 - length[chain];
        if (bit_index >= 0) begin
          expected = pattern_bit(chain, bit_index);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = bit_index;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      end
    end
    report();
    $finish;
  end

  // RESULT
  task automatic report();
    int failed = 0;
    $display("chain  length  checked  wrong  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %5d  %s", chain, length[chain], checked[chain], wrong[chain],
               wrong[chain] == 0 && checked[chain] > 0 ? "pass" : "FAIL");
      if (wrong[chain] > 0 || checked[chain] == 0)
        failed++;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (wrong[chain] > 0)
        $display("scan_out[%0d] differs from bit %0d on: %b, expected %b", chain, first_wrong[chain],
                 first_seen[chain], first_expected[chain]);
    if (failed > 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, longest + CHECKED_BITS - 1);
  endtask

endmodule
