VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN madang_dfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3138000 1569000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 6778 BY 1 STEP 460 0 ;
ROW ROW_568 unithd 10120 1555840 N DO 6778 BY 1 STEP 460 0 ;
COMPONENTS 7 ;
    - u_cal.u_capture0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30000 1095360 ) FS ;
    - u_cal.u_capture1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50140 53460 ) N ;
    - u_cal.u_replica.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 793500 53460 ) N ;
    - u_ch0.u_equalizer.u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2068160 1114400 ) FS ;
    - u_ch0.u_equalizer.u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2608200 1114400 ) FS ;
    - u_ch1.u_equalizer.u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2068160 51800 ) N ;
    - u_ch1.u_equalizer.u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2608200 51800 ) N ;
END COMPONENTS
END DESIGN
