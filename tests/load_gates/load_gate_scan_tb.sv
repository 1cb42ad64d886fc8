`timescale 1ns/1ps

module load_gate_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam int SHIFT_CYCLES = 200;

  // PORTS
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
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

  // Shift mode as the scan check drives it, but with the resets held for the
  // first cycles, so that every load condition is low and only scan_en can
  // open a gate.
  madang_dfe dut (
      .clk_adc0(clk),
      .rst_adc0_n(rst_n),
      .adc0_data(12'd0),
      .adc0_core(1'b0),
      .clk_adc1(clk),
      .rst_adc1_n(rst_n),
      .adc1_data(12'd0),
      .adc1_core(1'b0),
      .clk_core(clk),
      .rst_core_n(rst_n),
      .radar_rx_window(1'b0),
      .radar_cal_pulse(1'b0),
      .clk_reg(clk),
      .rst_reg_n(rst_n),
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

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 9'($urandom);
    end
    $display("SHIFT DONE %0d cycles", RESET_CYCLES + SHIFT_CYCLES);
    $finish;
  end

endmodule
