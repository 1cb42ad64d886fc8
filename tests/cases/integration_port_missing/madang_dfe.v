module madang_dfe (adc0_core,
    adc1_core,
    anc_in_valid,
    anc_out_valid,
    clk_adc0,
    clk_adc1,
    clk_core,
    clk_reg,
    out0_ready,
    out0_valid,
    out1_ready,
    out1_valid,
    radar_cal_pulse,
    radar_rx_window,
    reg_ack,
    reg_req,
    reg_write,
    rst_adc0_n,
    rst_adc1_n,
    rst_core_n,
    rst_reg_n,
    scan_en,
    test_mode,
    adc0_data,
    adc1_data,
    anc_in_data,
    anc_out_data,
    out0_data,
    out1_data,
    reg_addr,
    reg_rdata,
    reg_wdata,
    scan_in,
    scan_out);
 input adc0_core;
 input adc1_core;
 input anc_in_valid;
 output anc_out_valid;
 input clk_adc0;
 input clk_adc1;
 input clk_core;
 input clk_reg;
 input out0_ready;
 output out0_valid;
 input out1_ready;
 output out1_valid;
 input radar_cal_pulse;
 input radar_rx_window;
 output reg_ack;
 input reg_req;
 input reg_write;
 input rst_adc0_n;
 input rst_adc1_n;
 input rst_core_n;
 input rst_reg_n;
 input scan_en;
 input test_mode;
 input [11:0] adc0_data;
 input [11:0] adc1_data;
 input [127:0] anc_in_data;
 output [127:0] anc_out_data;
 output [31:0] out0_data;
 output [31:0] out1_data;
 input [7:0] reg_addr;
 output [31:0] reg_rdata;
 input [31:0] reg_wdata;
 input [8:0] scan_in;
 output [8:0] scan_out;
endmodule
