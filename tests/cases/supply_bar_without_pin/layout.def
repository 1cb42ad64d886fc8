VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 600000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10120 40800 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10120 43520 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10120 46240 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 10120 48960 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 10120 51680 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 10120 54400 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 10120 57120 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 10120 59840 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 10120 62560 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 10120 65280 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 10120 68000 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 10120 70720 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 10120 73440 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 10120 76160 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 10120 78880 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 10120 81600 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 10120 84320 FS DO 300 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 10120 87040 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 10120 89760 FS DO 300 BY 1 STEP 460 0 ;
VIAS 3 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 61 ;
    - u_bank.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 40000 160000 ) N ;
    - u_load_0_0 sky130_fd_sc_hd__buf_2 + PLACED ( 19320 10880 ) N ;
    - u_load_0_1 sky130_fd_sc_hd__buf_2 + PLACED ( 40020 10880 ) N ;
    - u_load_0_2 sky130_fd_sc_hd__buf_2 + PLACED ( 60720 10880 ) N ;
    - u_load_0_3 sky130_fd_sc_hd__buf_2 + PLACED ( 81420 10880 ) N ;
    - u_load_0_4 sky130_fd_sc_hd__buf_2 + PLACED ( 102120 10880 ) N ;
    - u_load_0_5 sky130_fd_sc_hd__buf_2 + PLACED ( 122820 10880 ) N ;
    - u_load_3_0 sky130_fd_sc_hd__buf_2 + PLACED ( 28980 19040 ) FS ;
    - u_load_3_1 sky130_fd_sc_hd__buf_2 + PLACED ( 49680 19040 ) FS ;
    - u_load_3_2 sky130_fd_sc_hd__buf_2 + PLACED ( 70380 19040 ) FS ;
    - u_load_3_3 sky130_fd_sc_hd__buf_2 + PLACED ( 91080 19040 ) FS ;
    - u_load_3_4 sky130_fd_sc_hd__buf_2 + PLACED ( 111780 19040 ) FS ;
    - u_load_3_5 sky130_fd_sc_hd__buf_2 + PLACED ( 132480 19040 ) FS ;
    - u_load_6_0 sky130_fd_sc_hd__buf_2 + PLACED ( 22540 27200 ) N ;
    - u_load_6_1 sky130_fd_sc_hd__buf_2 + PLACED ( 43240 27200 ) N ;
    - u_load_6_2 sky130_fd_sc_hd__buf_2 + PLACED ( 63940 27200 ) N ;
    - u_load_6_3 sky130_fd_sc_hd__buf_2 + PLACED ( 84640 27200 ) N ;
    - u_load_6_4 sky130_fd_sc_hd__buf_2 + PLACED ( 105340 27200 ) N ;
    - u_load_6_5 sky130_fd_sc_hd__buf_2 + PLACED ( 126040 27200 ) N ;
    - u_load_9_0 sky130_fd_sc_hd__buf_2 + PLACED ( 32200 35360 ) FS ;
    - u_load_9_1 sky130_fd_sc_hd__buf_2 + PLACED ( 52900 35360 ) FS ;
    - u_load_9_2 sky130_fd_sc_hd__buf_2 + PLACED ( 73600 35360 ) FS ;
    - u_load_9_3 sky130_fd_sc_hd__buf_2 + PLACED ( 94300 35360 ) FS ;
    - u_load_9_4 sky130_fd_sc_hd__buf_2 + PLACED ( 115000 35360 ) FS ;
    - u_load_9_5 sky130_fd_sc_hd__buf_2 + PLACED ( 135700 35360 ) FS ;
    - u_load_12_0 sky130_fd_sc_hd__buf_2 + PLACED ( 25760 43520 ) N ;
    - u_load_12_1 sky130_fd_sc_hd__buf_2 + PLACED ( 46460 43520 ) N ;
    - u_load_12_2 sky130_fd_sc_hd__buf_2 + PLACED ( 67160 43520 ) N ;
    - u_load_12_3 sky130_fd_sc_hd__buf_2 + PLACED ( 87860 43520 ) N ;
    - u_load_12_4 sky130_fd_sc_hd__buf_2 + PLACED ( 108560 43520 ) N ;
    - u_load_12_5 sky130_fd_sc_hd__buf_2 + PLACED ( 129260 43520 ) N ;
    - u_load_15_0 sky130_fd_sc_hd__buf_2 + PLACED ( 19320 51680 ) FS ;
    - u_load_15_1 sky130_fd_sc_hd__buf_2 + PLACED ( 40020 51680 ) FS ;
    - u_load_15_2 sky130_fd_sc_hd__buf_2 + PLACED ( 60720 51680 ) FS ;
    - u_load_15_3 sky130_fd_sc_hd__buf_2 + PLACED ( 81420 51680 ) FS ;
    - u_load_15_4 sky130_fd_sc_hd__buf_2 + PLACED ( 102120 51680 ) FS ;
    - u_load_15_5 sky130_fd_sc_hd__buf_2 + PLACED ( 122820 51680 ) FS ;
    - u_load_18_0 sky130_fd_sc_hd__buf_2 + PLACED ( 28980 59840 ) N ;
    - u_load_18_1 sky130_fd_sc_hd__buf_2 + PLACED ( 49680 59840 ) N ;
    - u_load_18_2 sky130_fd_sc_hd__buf_2 + PLACED ( 70380 59840 ) N ;
    - u_load_18_3 sky130_fd_sc_hd__buf_2 + PLACED ( 91080 59840 ) N ;
    - u_load_18_4 sky130_fd_sc_hd__buf_2 + PLACED ( 111780 59840 ) N ;
    - u_load_18_5 sky130_fd_sc_hd__buf_2 + PLACED ( 132480 59840 ) N ;
    - u_load_21_0 sky130_fd_sc_hd__buf_2 + PLACED ( 22540 68000 ) FS ;
    - u_load_21_1 sky130_fd_sc_hd__buf_2 + PLACED ( 43240 68000 ) FS ;
    - u_load_21_2 sky130_fd_sc_hd__buf_2 + PLACED ( 63940 68000 ) FS ;
    - u_load_21_3 sky130_fd_sc_hd__buf_2 + PLACED ( 84640 68000 ) FS ;
    - u_load_21_4 sky130_fd_sc_hd__buf_2 + PLACED ( 105340 68000 ) FS ;
    - u_load_21_5 sky130_fd_sc_hd__buf_2 + PLACED ( 126040 68000 ) FS ;
    - u_load_24_0 sky130_fd_sc_hd__buf_2 + PLACED ( 32200 76160 ) N ;
    - u_load_24_1 sky130_fd_sc_hd__buf_2 + PLACED ( 52900 76160 ) N ;
    - u_load_24_2 sky130_fd_sc_hd__buf_2 + PLACED ( 73600 76160 ) N ;
    - u_load_24_3 sky130_fd_sc_hd__buf_2 + PLACED ( 94300 76160 ) N ;
    - u_load_24_4 sky130_fd_sc_hd__buf_2 + PLACED ( 115000 76160 ) N ;
    - u_load_24_5 sky130_fd_sc_hd__buf_2 + PLACED ( 135700 76160 ) N ;
    - u_load_27_0 sky130_fd_sc_hd__buf_2 + PLACED ( 25760 84320 ) FS ;
    - u_load_27_1 sky130_fd_sc_hd__buf_2 + PLACED ( 46460 84320 ) FS ;
    - u_load_27_2 sky130_fd_sc_hd__buf_2 + PLACED ( 67160 84320 ) FS ;
    - u_load_27_3 sky130_fd_sc_hd__buf_2 + PLACED ( 87860 84320 ) FS ;
    - u_load_27_4 sky130_fd_sc_hd__buf_2 + PLACED ( 108560 84320 ) FS ;
    - u_load_27_5 sky130_fd_sc_hd__buf_2 + PLACED ( 129260 84320 ) FS ;
END COMPONENTS
PINS 2 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met4 ( -800 -41040 ) ( 800 41040 )
        + FIXED ( 23690 51680 ) N
      + PORT
        + LAYER met4 ( -800 -41040 ) ( 800 41040 )
        + FIXED ( 77970 51680 ) N
      + PORT
        + LAYER met4 ( -800 -41040 ) ( 800 41040 )
        + FIXED ( 132250 51680 ) N
      + PORT
        + LAYER met4 ( -870 -197390 ) ( 870 197390 )
        + FIXED ( 42230 358750 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -41040 ) ( 800 41040 )
        + FIXED ( 37260 51680 ) N
      + PORT
        + LAYER met4 ( -800 -41040 ) ( 800 41040 )
        + FIXED ( 91540 51680 ) N
      + PORT
        + LAYER met4 ( -800 -41040 ) ( 800 41040 )
        + FIXED ( 145820 51680 ) N
      + PORT
        + LAYER met4 ( -870 -193990 ) ( 870 193990 )
        + FIXED ( 514150 358750 ) N
      + PORT
        + LAYER met4 ( -870 -193990 ) ( 870 193990 )
        + FIXED ( 45630 358750 ) N ;
END PINS
SPECIALNETS 2 ;
    - VGND ( PIN VGND ) ( * VGND ) ( * VNB ) ( * vssd1 ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 23690 10640 ) ( 23690 92720 )
      NEW met4 1600 + SHAPE STRIPE ( 77970 10640 ) ( 77970 92720 )
      NEW met4 1600 + SHAPE STRIPE ( 132250 10640 ) ( 132250 92720 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 148120 10880 )
      NEW met3 0 + SHAPE STRIPE ( 23690 10880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 10880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 10880 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 10880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 10880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 10880 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 10880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 10880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 10880 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 16320 ) ( 148120 16320 )
      NEW met3 0 + SHAPE STRIPE ( 23690 16320 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 16320 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 16320 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 16320 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 16320 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 16320 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 16320 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 16320 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 16320 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 21760 ) ( 148120 21760 )
      NEW met3 0 + SHAPE STRIPE ( 23690 21760 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 21760 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 21760 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 21760 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 21760 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 21760 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 21760 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 21760 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 21760 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 27200 ) ( 148120 27200 )
      NEW met3 0 + SHAPE STRIPE ( 23690 27200 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 27200 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 27200 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 27200 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 27200 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 27200 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 27200 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 27200 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 27200 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 32640 ) ( 148120 32640 )
      NEW met3 0 + SHAPE STRIPE ( 23690 32640 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 32640 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 32640 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 32640 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 32640 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 32640 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 32640 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 32640 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 32640 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 38080 ) ( 148120 38080 )
      NEW met3 0 + SHAPE STRIPE ( 23690 38080 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 38080 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 38080 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 38080 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 38080 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 38080 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 38080 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 38080 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 38080 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 43520 ) ( 148120 43520 )
      NEW met3 0 + SHAPE STRIPE ( 23690 43520 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 43520 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 43520 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 43520 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 43520 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 43520 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 43520 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 43520 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 43520 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 48960 ) ( 148120 48960 )
      NEW met3 0 + SHAPE STRIPE ( 23690 48960 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 48960 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 48960 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 48960 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 48960 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 48960 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 48960 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 48960 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 48960 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 54400 ) ( 148120 54400 )
      NEW met3 0 + SHAPE STRIPE ( 23690 54400 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 54400 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 54400 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 54400 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 54400 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 54400 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 54400 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 54400 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 54400 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 59840 ) ( 148120 59840 )
      NEW met3 0 + SHAPE STRIPE ( 23690 59840 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 59840 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 59840 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 59840 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 59840 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 59840 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 59840 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 59840 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 59840 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 65280 ) ( 148120 65280 )
      NEW met3 0 + SHAPE STRIPE ( 23690 65280 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 65280 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 65280 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 65280 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 65280 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 65280 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 65280 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 65280 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 65280 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 70720 ) ( 148120 70720 )
      NEW met3 0 + SHAPE STRIPE ( 23690 70720 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 70720 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 70720 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 70720 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 70720 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 70720 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 70720 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 70720 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 70720 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 76160 ) ( 148120 76160 )
      NEW met3 0 + SHAPE STRIPE ( 23690 76160 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 76160 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 76160 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 76160 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 76160 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 76160 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 76160 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 76160 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 76160 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 81600 ) ( 148120 81600 )
      NEW met3 0 + SHAPE STRIPE ( 23690 81600 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 81600 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 81600 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 81600 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 81600 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 81600 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 81600 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 81600 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 81600 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 87040 ) ( 148120 87040 )
      NEW met3 0 + SHAPE STRIPE ( 23690 87040 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 87040 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 87040 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 87040 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 87040 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 87040 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 87040 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 87040 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 87040 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 92480 ) ( 148120 92480 )
      NEW met3 0 + SHAPE STRIPE ( 23690 92480 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 23690 92480 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 23690 92480 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 77970 92480 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 77970 92480 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 77970 92480 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 132250 92480 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 132250 92480 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 132250 92480 ) via2_3_1600_480_1_5_320_320 ;
    - VPWR ( PIN VPWR ) ( * VPB ) ( * VPWR ) ( * vccd1 ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 37260 10640 ) ( 37260 92720 )
      NEW met4 1600 + SHAPE STRIPE ( 91540 10640 ) ( 91540 92720 )
      NEW met4 1600 + SHAPE STRIPE ( 145820 10640 ) ( 145820 92720 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 148120 13600 )
      NEW met3 0 + SHAPE STRIPE ( 37260 13600 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 13600 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 13600 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 13600 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 13600 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 13600 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 13600 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 13600 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 13600 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 19040 ) ( 148120 19040 )
      NEW met3 0 + SHAPE STRIPE ( 37260 19040 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 19040 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 19040 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 19040 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 19040 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 19040 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 19040 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 19040 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 19040 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 24480 ) ( 148120 24480 )
      NEW met3 0 + SHAPE STRIPE ( 37260 24480 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 24480 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 24480 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 24480 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 24480 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 24480 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 24480 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 24480 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 24480 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 29920 ) ( 148120 29920 )
      NEW met3 0 + SHAPE STRIPE ( 37260 29920 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 29920 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 29920 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 29920 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 29920 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 29920 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 29920 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 29920 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 29920 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 35360 ) ( 148120 35360 )
      NEW met3 0 + SHAPE STRIPE ( 37260 35360 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 35360 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 35360 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 35360 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 35360 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 35360 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 35360 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 35360 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 35360 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 40800 ) ( 148120 40800 )
      NEW met3 0 + SHAPE STRIPE ( 37260 40800 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 40800 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 40800 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 40800 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 40800 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 40800 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 40800 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 40800 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 40800 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 46240 ) ( 148120 46240 )
      NEW met3 0 + SHAPE STRIPE ( 37260 46240 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 46240 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 46240 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 46240 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 46240 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 46240 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 46240 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 46240 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 46240 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 51680 ) ( 148120 51680 )
      NEW met3 0 + SHAPE STRIPE ( 37260 51680 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 51680 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 51680 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 51680 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 51680 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 51680 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 51680 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 51680 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 51680 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 57120 ) ( 148120 57120 )
      NEW met3 0 + SHAPE STRIPE ( 37260 57120 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 57120 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 57120 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 57120 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 57120 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 57120 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 57120 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 57120 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 57120 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 62560 ) ( 148120 62560 )
      NEW met3 0 + SHAPE STRIPE ( 37260 62560 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 62560 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 62560 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 62560 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 62560 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 62560 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 62560 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 62560 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 62560 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 68000 ) ( 148120 68000 )
      NEW met3 0 + SHAPE STRIPE ( 37260 68000 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 68000 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 68000 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 68000 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 68000 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 68000 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 68000 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 68000 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 68000 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 73440 ) ( 148120 73440 )
      NEW met3 0 + SHAPE STRIPE ( 37260 73440 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 73440 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 73440 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 73440 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 73440 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 73440 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 73440 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 73440 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 73440 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 78880 ) ( 148120 78880 )
      NEW met3 0 + SHAPE STRIPE ( 37260 78880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 78880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 78880 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 78880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 78880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 78880 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 78880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 78880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 78880 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 84320 ) ( 148120 84320 )
      NEW met3 0 + SHAPE STRIPE ( 37260 84320 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 84320 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 84320 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 84320 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 84320 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 84320 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 84320 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 84320 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 84320 ) via2_3_1600_480_1_5_320_320
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 89760 ) ( 148120 89760 )
      NEW met3 0 + SHAPE STRIPE ( 37260 89760 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 37260 89760 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 37260 89760 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 91540 89760 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 91540 89760 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 91540 89760 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 145820 89760 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 145820 89760 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 145820 89760 ) via2_3_1600_480_1_5_320_320 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
