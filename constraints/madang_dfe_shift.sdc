# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc0 -period 40.0 [get_ports clk_adc0]
create_clock -name clk_adc1 -period 40.0 [get_ports clk_adc1]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds the scan enable and test mode high, so the gates pass the clock and each reset comes straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_adc0 clk_adc1 clk_reg}]
set_load 0.020 [all_outputs]

# SLEW
# The SRAM address and mask pins ask for 0.04 ns, which no cell meets. This limit binds there in its place
# and on every other net, at half the cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
# Every port takes 20 ns each way against its own clock. The scan ports follow their chains: scan_in[5:0] and
# scan_out[5:0] on clk_core, then one chain each on clk_adc0, clk_adc1 and clk_reg.
source /opt/signoff/sdc.tcl

# CORE PORTS
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n radar_* anc_in_* out0_ready out1_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {anc_out_* out0_data* out0_valid out1_data* out1_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# CONVERTER PORTS
set adc0 [at_mean_arrival clk_adc0]
set_input_delay {*}$adc0 -max 20.0 [get_ports {rst_adc0_n adc0_data* adc0_core scan_in[6]}]
set_input_delay {*}$adc0 -min 0.0 [get_ports {rst_adc0_n adc0_data* adc0_core scan_in[6]}]
set_output_delay {*}$adc0 -max 20.0 [get_ports scan_out[6]]
set_output_delay {*}$adc0 -min 0.0 [get_ports scan_out[6]]

set adc1 [at_mean_arrival clk_adc1]
set_input_delay {*}$adc1 -max 20.0 [get_ports {rst_adc1_n adc1_data* adc1_core scan_in[7]}]
set_input_delay {*}$adc1 -min 0.0 [get_ports {rst_adc1_n adc1_data* adc1_core scan_in[7]}]
set_output_delay {*}$adc1 -max 20.0 [get_ports scan_out[7]]
set_output_delay {*}$adc1 -min 0.0 [get_ports scan_out[7]]

# REGISTER PORTS
set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {rst_reg_n reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$register -max 20.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 20.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# CONVERTER FIFO CROSSINGS
# Every crossing is bounded at 11.111 ns, the shortest period, with clock latencies left out and no hold check.
# The Gray pointers, the stop request and the acknowledge each enter a sync_2ff. In shift the converter
# reset state comes straight from its pin, which keeps its 20 ns port budget, so it has no bound here.
set_max_delay 11.111 -ignore_clock_latency -to [get_pins {
    u_ch*.u_receiver.u_write_pointer_sync.meta*/D
    u_ch*.u_receiver.u_read_pointer_sync.meta*/D
    u_ch*.u_receiver.u_stop_sync.meta*/D
    u_ch*.u_receiver.u_ack_sync.meta*/D
}]
set_false_path -hold -to [get_pins {
    u_ch*.u_receiver.u_write_pointer_sync.meta*/D
    u_ch*.u_receiver.u_read_pointer_sync.meta*/D
    u_ch*.u_receiver.u_stop_sync.meta*/D
    u_ch*.u_receiver.u_ack_sync.meta*/D
}]

# FIFO words reach the read register through the read mux, whose select follows the synchronised write pointer.
set_max_delay 11.111 -ignore_clock_latency -from [get_cells u_ch*.u_receiver.fifo_word*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_ch*.u_receiver.fifo_word*] -to [get_clocks clk_core]

# REGISTER PORT CROSSINGS
# The request, done and busy levels each enter a sync_2ff.
set_max_delay 11.111 -ignore_clock_latency -to [get_pins {
    u_regs.u_request_sync.meta*/D
    u_regs.u_frontend.u_done_sync.meta*/D
    u_regs.u_frontend.u_busy_sync.meta*/D
}]
set_false_path -hold -to [get_pins {
    u_regs.u_request_sync.meta*/D
    u_regs.u_frontend.u_done_sync.meta*/D
    u_regs.u_frontend.u_busy_sync.meta*/D
}]

# In shift the front end's hold pairs, and from release 2.2 its reg_ack and reg_rdata registers, are cleared
# straight from the rst_core_n pin, which the tester holds still while it shifts. Those paths keep their 20 ns
# port budget against clk_reg and need no crossing bound.

# The held address, write data and write flag are stable from before the request edge that loads them.
set_max_delay 11.111 -ignore_clock_latency -from [get_cells u_regs.u_frontend.held_*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_regs.u_frontend.held_*] -to [get_clocks clk_core]

# The held read data is stable from before the done level that the front end waits for until the next access,
# unless a core reset clears it. From release 2.2 that reset also clears reg_ack and reg_rdata at once and holds
# them clear until the front end has seen it, so a word taken under the clear never reaches the port.
set_max_delay 11.111 -ignore_clock_latency -from [get_cells u_regs.core_rdata*] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells u_regs.core_rdata*] -to [get_clocks clk_reg]
