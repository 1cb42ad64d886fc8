`timescale 1ns/1ps

module reset_trace;

  localparam real TRACE_NS = 60.0;     // after each edge of rst_core_n

  // SIGNALS
  // Netlists keep the register instances by name, so the clock and reset are
  // read at the pins of the valid flops themselves.
`ifdef NETLIST
  wire flop_clock = madang_dfe_tb.dut.\u_anc.out_valid$_DFF_PP0_ .CLK;
  wire meta = madang_dfe_tb.dut.\u_clkctl.u_rst_core.meta$_DFF_PN0_ .Q;
  wire sync = madang_dfe_tb.dut.\u_clkctl.u_rst_core.sync$_DFF_PN0_ .Q;
  wire stage_reset = madang_dfe_tb.dut.\u_anc.stage_valid$_DFF_PP0_ .RESET_B;
  wire out_reset = madang_dfe_tb.dut.\u_anc.out_valid$_DFF_PP0_ .RESET_B;
  wire stage_valid = madang_dfe_tb.dut.\u_anc.stage_valid$_DFF_PP0_ .Q;
`else
  wire flop_clock = madang_dfe_tb.dut.u_anc.clk;
  wire meta = madang_dfe_tb.dut.u_clkctl.u_rst_core.meta;
  wire sync = madang_dfe_tb.dut.u_clkctl.u_rst_core.sync;
  wire stage_reset = madang_dfe_tb.dut.u_anc.rst_n;
  wire out_reset = madang_dfe_tb.dut.u_anc.rst_n;
  wire stage_valid = madang_dfe_tb.dut.u_anc.stage_valid;
`endif
  wire clk_core = madang_dfe_tb.clk_core;
  wire rst_core_n = madang_dfe_tb.rst_core_n;
  wire anc_in_valid = madang_dfe_tb.anc_in_valid;
  wire anc_out_valid = madang_dfe_tb.anc_out_valid;

  // TRACE
  realtime trace_end = -1.0;

  always @(rst_core_n)
    trace_end = $realtime + TRACE_NS;

  always @(clk_core or rst_core_n or flop_clock or meta or sync or stage_reset or out_reset or anc_in_valid
           or stage_valid or anc_out_valid)
    if ($realtime <= trace_end)
      $display("TRACE %12.3f ns  clk_core %b  rst_core_n %b  flop_clk %b  meta %b  sync %b  rst_stage %b  rst_out %b  anc_in_valid %b  stage_valid %b  anc_out_valid %b",
               $realtime, clk_core, rst_core_n, flop_clock, meta, sync, stage_reset, out_reset, anc_in_valid,
               stage_valid, anc_out_valid);

endmodule
