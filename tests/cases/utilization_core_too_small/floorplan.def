VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN madang_dfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 500000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2130 BY 1 STEP 460 0 ;
ROW ROW_175 unithd 10120 486880 N DO 2130 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_ch0.u_equalizer.u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50140 51800 ) N ;
    - u_ch0.u_equalizer.u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 500000 51800 ) N ;
    - u_anc.stage1_valid sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20240 10880 ) N ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 10880 ) N ;
END COMPONENTS
END DESIGN
