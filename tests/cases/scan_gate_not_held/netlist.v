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

 wire clk_ch0;
 wire clk_entry0;
 wire tie_low;
 wire tie_high;
 wire scan_in_0;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire scan_in_1;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire scan_in_2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire scan_in_3;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire scan_in_4;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain4_scan_data;
 wire scan_in_5;
 wire chain5_q0;
 wire chain5_q1;
 wire scan_in_6;
 wire chain6_q0;
 wire chain6_q1;
 wire scan_in_7;
 wire chain7_q0;
 wire chain7_q1;
 wire scan_in_8;
 wire chain8_q0;
 wire chain8_q1;

 sky130_fd_sc_hd__conb_1 tie (.HI(tie_high),
    .LO(tie_low));
 sky130_fd_sc_hd__sdlclkp_4 \u_clkctl.u_gate_ch0.u_cell  (.GATE(tie_low),
    .GCLK(clk_ch0),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdlclkp_4 \u_ch0.u_stream.u_load_gate_entry0.u_cell  (.GATE(tie_low),
    .GCLK(clk_entry0),
    .SCE(tie_low),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_0 (.A(scan_in[0]),
    .X(scan_in_0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_stream.count[0]$_DFF_P_  (.D(scan_in_0),
    .Q(chain0_q0),
    .SCD(scan_in_0),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_stream.count[1]$_DFF_P_  (.D(chain0_q0),
    .Q(chain0_q1),
    .SCD(chain0_q0),
    .SCE(scan_en),
    .CLK(clk_entry0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_stream.count[2]$_DFF_P_  (.D(chain0_q1),
    .Q(chain0_q2),
    .SCD(chain0_q1),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(chain0_q2),
    .X(scan_out[0]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_1 (.A(scan_in[1]),
    .X(scan_in_1));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_stream.read_pointer[0]$_DFF_P_  (.D(scan_in_1),
    .Q(chain1_q0),
    .SCD(scan_in_1),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_stream.read_pointer[1]$_DFF_P_  (.D(chain1_q0),
    .Q(chain1_q1),
    .SCD(chain1_q0),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_stream.read_pointer[2]$_DFF_P_  (.D(chain1_q1),
    .Q(chain1_q2),
    .SCD(chain1_q1),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_1 (.A(chain1_q2),
    .X(scan_out[1]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_2 (.A(scan_in[2]),
    .X(scan_in_2));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_downconverter.sample[0]$_DFF_P_  (.D(scan_in_2),
    .Q(chain2_q0),
    .SCD(scan_in_2),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_downconverter.sample[1]$_DFF_P_  (.D(chain2_q0),
    .Q(chain2_q1),
    .SCD(chain2_q0),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_downconverter.sample[2]$_DFF_P_  (.D(chain2_q1),
    .Q(chain2_q2),
    .SCD(chain2_q1),
    .SCE(scan_en),
    .CLK(clk_ch0));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_2 (.A(chain2_q2),
    .X(scan_out[2]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_3 (.A(scan_in[3]),
    .X(scan_in_3));
 sky130_fd_sc_hd__sdfxtp_1 \u_regs.gain[0]$_DFF_P_  (.D(scan_in_3),
    .Q(chain3_q0),
    .SCD(scan_in_3),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdfxtp_1 \u_regs.gain[1]$_DFF_P_  (.D(chain3_q0),
    .Q(chain3_q1),
    .SCD(chain3_q0),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdfxtp_1 \u_regs.gain[2]$_DFF_P_  (.D(chain3_q1),
    .Q(chain3_q2),
    .SCD(chain3_q1),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_3 (.A(chain3_q2),
    .X(scan_out[3]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_4 (.A(scan_in[4]),
    .X(scan_in_4));
 sky130_fd_sc_hd__sdfrtp_1 \u_ch1.u_stream.count[0]$_DFF_P_  (.D(scan_in_4),
    .Q(chain4_q0),
    .RESET_B(rst_core_n),
    .SCD(scan_in_4),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdfrtp_1 \u_ch1.u_stream.count[1]$_DFF_P_  (.D(chain4_q0),
    .Q(chain4_q1),
    .RESET_B(rst_core_n),
    .SCD(chain4_q0),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdfrtp_1 \u_ch1.u_stream.count[2]$_DFF_P_  (.D(chain4_q1),
    .Q(chain4_q2),
    .RESET_B(rst_core_n),
    .SCD(chain4_scan_data),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__mux2_2 chain4_mux (.A0(tie_low),
    .A1(chain4_q1),
    .S(reg_req),
    .X(chain4_scan_data));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_4 (.A(chain4_q2),
    .X(scan_out[4]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_5 (.A(scan_in[5]),
    .X(scan_in_5));
 sky130_fd_sc_hd__sdfrtp_1 \u_cal.capture_count[0]$_DFF_P_  (.D(scan_in_5),
    .Q(chain5_q0),
    .RESET_B(rst_core_n),
    .SCD(scan_in_5),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__sdfrtp_1 \u_cal.capture_count[1]$_DFF_P_  (.D(chain5_q0),
    .Q(chain5_q1),
    .RESET_B(rst_core_n),
    .SCD(chain5_q0),
    .SCE(scan_en),
    .CLK(clk_core));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_5 (.A(chain5_q1),
    .X(scan_out[5]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_6 (.A(scan_in[6]),
    .X(scan_in_6));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_receiver.write_gray[0]$_DFF_P_  (.D(scan_in_6),
    .Q(chain6_q0),
    .SCD(scan_in_6),
    .SCE(scan_en),
    .CLK(clk_adc0));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch0.u_receiver.write_gray[1]$_DFF_P_  (.D(chain6_q0),
    .Q(chain6_q1),
    .SCD(chain6_q0),
    .SCE(scan_en),
    .CLK(clk_adc0));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_6 (.A(chain6_q1),
    .X(scan_out[6]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_7 (.A(scan_in[7]),
    .X(scan_in_7));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch1.u_receiver.write_gray[0]$_DFF_P_  (.D(scan_in_7),
    .Q(chain7_q0),
    .SCD(scan_in_7),
    .SCE(scan_en),
    .CLK(clk_adc1));
 sky130_fd_sc_hd__sdfxtp_1 \u_ch1.u_receiver.write_gray[1]$_DFF_P_  (.D(chain7_q0),
    .Q(chain7_q1),
    .SCD(chain7_q0),
    .SCE(scan_en),
    .CLK(clk_adc1));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_7 (.A(chain7_q1),
    .X(scan_out[7]));
 sky130_fd_sc_hd__buf_2 scan_in_buffer_8 (.A(scan_in[8]),
    .X(scan_in_8));
 sky130_fd_sc_hd__sdfrtp_1 \u_regs.u_frontend.state[0]$_DFF_P_  (.D(scan_in_8),
    .Q(chain8_q0),
    .RESET_B(rst_core_n),
    .SCD(scan_in_8),
    .SCE(scan_en),
    .CLK(clk_reg));
 sky130_fd_sc_hd__sdfrtp_1 \u_regs.u_frontend.state[1]$_DFF_P_  (.D(chain8_q0),
    .Q(chain8_q1),
    .RESET_B(rst_core_n),
    .SCD(chain8_q0),
    .SCE(scan_en),
    .CLK(clk_reg));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_8 (.A(chain8_q1),
    .X(scan_out[8]));
endmodule
