kind = "block"
kit = "sky130hd"
cells = 74000                      # a ceiling, twice the estimate of 37,000 instances

[limits]
ir_drop_pct = 3                    # per rail, at the SRAMs' 12 mW each

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 12.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 12.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.111                 # 90 MHz
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["clk_adc0", "clk_adc1"]
modes = ["func"]
period_ns = 12.5                   # 80 MHz, forwarded by each converter
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock port
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.33]

# PORTS
[[timing.port]]
name = ["adc0_*", "adc1_*"]
modes = ["func"]
input_ns = [1.0, 6.2]
against = "pin"                    # source-synchronous, counted from the forwarded clock at its pin

[[timing.port]]
name = ["radar_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["anc_in_*"]
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = ["anc_out_*"]
modes = ["func"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["out0_*", "out1_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk_*"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.5

[[goal]]
figure = "bench_equalizer_cycles"
max = 4

# OUTLINE
# Fixed at RTL freeze: 3052.00 x 1526.00 um, 2:1, from 45% starting utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
min = 4657352
max = 4657352
