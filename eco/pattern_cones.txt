# Registers and clock gates whose data input the RTL patch changes. Registers
# that the patch adds are found by name, since they are missing from the layout.
u_ch0.u_stream.out_data[*]      # pattern or FIFO word
u_ch1.u_stream.out_data[*]
u_regs.core_rdata[12]           # CONTROL read-back
u_regs.core_rdata[13]
u_clkctl.u_gate_ch0.u_cell      # pattern_write joins ch_access
u_clkctl.u_gate_ch1.u_cell
