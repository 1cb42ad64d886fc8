module madang_dfe(clk_core, scan_en, d, q);
  input clk_core;
  input scan_en;
  input d;
  output [3:0] q;
  wire clk_ch0;
  wire clk_line;
  wire clk_stray;
  sky130_fd_sc_hd__sdlclkp_4 \u_clkctl.u_gate_ch0.u_cell  (
    .CLK(clk_core),
    .GATE(d),
    .GCLK(clk_ch0),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__sdlclkp_4 \u_ch0.u_downconverter.u_hb2.u_load_gate_odd_line.u_cell  (
    .CLK(clk_ch0),
    .GATE(d),
    .GCLK(clk_line),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__sdlclkp_4 \u_anc.u_load_gate_stage.u_cell  (
    .CLK(clk_core),
    .GATE(d),
    .GCLK(clk_stray),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ch0.u_downconverter.u_hb2.odd_line[0][0]$_DFF_P_  (
    .CLK(clk_line),
    .D(d),
    .Q(q[0])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ch0.u_downconverter.u_hb2.odd_line[0][1]$_DFF_P_  (
    .CLK(clk_line),
    .D(d),
    .Q(q[1])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ch0.u_stream.out_data[0]$_DFF_P_  (
    .CLK(clk_ch0),
    .D(d),
    .Q(q[2])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_anc.stage_data[0]$_DFF_P_  (
    .CLK(clk_stray),
    .D(d),
    .Q(q[3])
  );
endmodule
