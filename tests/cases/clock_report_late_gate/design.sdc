create_clock -name clk_core -period 11.111 [get_ports clk_core]
create_clock -name clk_adc0 -period 12.5 [get_ports clk_adc0]
create_clock -name clk_adc1 -period 12.5 [get_ports clk_adc1]
set_case_analysis 0 [get_ports scan_en]
