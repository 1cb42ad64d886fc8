VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN madang_dfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 14 ;
    - clock_late_0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 60000 70720 ) N ;
    - clock_late_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 70000 70720 ) N ;
    - u_clkctl.u_gate_ch0.u_cell sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 80000 70720 ) N ;
    - u_clkctl.u_gate_ch1.u_cell sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 80000 29920 ) N ;
    - u_clkctl.u_gate_cal.u_cell sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 80000 50320 ) N ;
    - u_clkctl.enable_or sky130_fd_sc_hd__or2_1 + PLACED ( 60000 50320 ) N ;
    - u_clkctl.rx_window sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40000 80240 ) N ;
    - u_clkctl.cal_pulse sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40000 72080 ) N ;
    - u_ch0.sample sky130_fd_sc_hd__dfxtp_1 + PLACED ( 120000 70720 ) N ;
    - u_ch1.sample sky130_fd_sc_hd__dfxtp_1 + PLACED ( 120000 29920 ) N ;
    - u_cal.sample sky130_fd_sc_hd__dfxtp_1 + PLACED ( 120000 50320 ) N ;
    - u_regs.control sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100000 10880 ) N ;
    - u_ch0.u_receiver.pin_core sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5000 70720 ) N ;
    - u_ch1.u_receiver.pin_core sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5000 29920 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 50000 99000 ) N ;
    - clk_adc0 + NET clk_adc0 + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met3 ( 0 -140 ) ( 1000 140 ) + PLACED ( 0 75000 ) N ;
    - clk_adc1 + NET clk_adc1 + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER met3 ( 0 -140 ) ( 1000 140 ) + PLACED ( 0 25000 ) N ;
    - radar_rx_window + NET radar_rx_window + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 40000 99000 ) N ;
    - radar_cal_pulse + NET radar_cal_pulse + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 45000 99000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 100000 0 ) N ;
    - adc0_core + NET adc0_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( 0 -140 ) ( 1000 140 ) + PLACED ( 0 70000 ) N ;
    - adc1_core + NET adc1_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( 0 -140 ) ( 1000 140 ) + PLACED ( 0 30000 ) N ;
END PINS
NETS 16 ;
    - clk_core ( PIN clk_core ) ( clock_late_0 A ) ( u_clkctl.u_gate_ch1.u_cell CLK ) ( u_clkctl.u_gate_cal.u_cell CLK )
      ( u_clkctl.rx_window CLK ) ( u_clkctl.cal_pulse CLK ) ( u_regs.control CLK ) ;
    - clock_late_0 ( clock_late_0 X ) ( clock_late_1 A ) ;
    - clock_late_1 ( clock_late_1 X ) ( u_clkctl.u_gate_ch0.u_cell CLK ) ;
    - clk_ch0 ( u_clkctl.u_gate_ch0.u_cell GCLK ) ( u_ch0.sample CLK ) ;
    - clk_ch1 ( u_clkctl.u_gate_ch1.u_cell GCLK ) ( u_ch1.sample CLK ) ;
    - clk_cal ( u_clkctl.u_gate_cal.u_cell GCLK ) ( u_cal.sample CLK ) ;
    - radar_rx_window ( PIN radar_rx_window ) ( u_clkctl.rx_window D ) ;
    - radar_cal_pulse ( PIN radar_cal_pulse ) ( u_clkctl.cal_pulse D ) ;
    - rx_window ( u_clkctl.rx_window Q ) ( u_clkctl.enable_or A ) ( u_ch0.sample D ) ( u_ch1.sample D ) ;
    - cal_pulse ( u_clkctl.cal_pulse Q ) ( u_clkctl.enable_or B ) ( u_cal.sample D ) ( u_regs.control D ) ;
    - enable ( u_clkctl.enable_or X ) ( u_clkctl.u_gate_ch0.u_cell GATE ) ( u_clkctl.u_gate_ch1.u_cell GATE )
      ( u_clkctl.u_gate_cal.u_cell GATE ) ;
    - scan_en ( PIN scan_en ) ( u_clkctl.u_gate_ch0.u_cell SCE ) ( u_clkctl.u_gate_ch1.u_cell SCE ) ( u_clkctl.u_gate_cal.u_cell SCE ) ;
    - clk_adc0 ( PIN clk_adc0 ) ( u_ch0.u_receiver.pin_core CLK ) ;
    - clk_adc1 ( PIN clk_adc1 ) ( u_ch1.u_receiver.pin_core CLK ) ;
    - adc0_core ( PIN adc0_core ) ( u_ch0.u_receiver.pin_core D ) ;
    - adc1_core ( PIN adc1_core ) ( u_ch1.u_receiver.pin_core D ) ;
END NETS
END DESIGN
