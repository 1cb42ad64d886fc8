module madang_dfe(clk_core, scan_en, d, q);
  input clk_core;
  input scan_en;
  input d;
  output [3:0] q;
  wire clk_ch0;
  wire clk_buffered;
  wire enable;
  sky130_fd_sc_hd__buf_1 _1_ (
    .A(d),
    .X(enable)
  );
  sky130_fd_sc_hd__sdlclkp_4 \u_clkctl.u_gate_ch0.u_cell  (
    .CLK(clk_core),
    .GATE(enable),
    .GCLK(clk_ch0),
    .SCE(scan_en)
  );
  sky130_fd_sc_hd__clkbuf_4 _2_ (
    .A(clk_core),
    .X(clk_buffered)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_ch0.sample$_DFF_P_  (
    .CLK(clk_ch0),
    .D(d),
    .Q(q[0])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_regs.control[0]$_DFF_P_  (
    .CLK(clk_core),
    .D(d),
    .Q(q[1])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_regs.control[1]$_DFF_P_  (
    .CLK(clk_buffered),
    .D(d),
    .Q(q[2])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_anc.stage1[0]$_DFF_P_  (
    .CLK(clk_core),
    .D(d),
    .Q(q[3])
  );
endmodule
