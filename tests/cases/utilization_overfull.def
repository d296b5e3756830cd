# Overfilled core for the utilization check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 15120 ) ;
ROW row_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 71 ;
    - clock_buffer sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 6240 0 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 19200 0 ) N ;
    - gate_0 sg13g2_nand2_1 + PLACED ( 32160 0 ) N ;
    - gate_1 sg13g2_nand2_1 + PLACED ( 34080 0 ) N ;
    - gate_2 sg13g2_nand2_1 + PLACED ( 36000 0 ) N ;
    - gate_3 sg13g2_nand2_1 + PLACED ( 37920 0 ) N ;
    - gate_4 sg13g2_nand2_1 + PLACED ( 39840 0 ) N ;
    - gate_5 sg13g2_nand2_1 + PLACED ( 41760 0 ) N ;
    - gate_6 sg13g2_nand2_1 + PLACED ( 43680 0 ) N ;
    - gate_7 sg13g2_nand2_1 + PLACED ( 45600 0 ) N ;
    - gate_8 sg13g2_nand2_1 + PLACED ( 0 3780 ) FS ;
    - gate_9 sg13g2_nand2_1 + PLACED ( 1920 3780 ) FS ;
    - gate_10 sg13g2_nand2_1 + PLACED ( 3840 3780 ) FS ;
    - gate_11 sg13g2_nand2_1 + PLACED ( 5760 3780 ) FS ;
    - gate_12 sg13g2_nand2_1 + PLACED ( 7680 3780 ) FS ;
    - gate_13 sg13g2_nand2_1 + PLACED ( 9600 3780 ) FS ;
    - gate_14 sg13g2_nand2_1 + PLACED ( 11520 3780 ) FS ;
    - gate_15 sg13g2_nand2_1 + PLACED ( 13440 3780 ) FS ;
    - gate_16 sg13g2_nand2_1 + PLACED ( 15360 3780 ) FS ;
    - gate_17 sg13g2_nand2_1 + PLACED ( 17280 3780 ) FS ;
    - gate_18 sg13g2_nand2_1 + PLACED ( 19200 3780 ) FS ;
    - gate_19 sg13g2_nand2_1 + PLACED ( 21120 3780 ) FS ;
    - gate_20 sg13g2_nand2_1 + PLACED ( 23040 3780 ) FS ;
    - gate_21 sg13g2_nand2_1 + PLACED ( 24960 3780 ) FS ;
    - gate_22 sg13g2_nand2_1 + PLACED ( 26880 3780 ) FS ;
    - gate_23 sg13g2_nand2_1 + PLACED ( 28800 3780 ) FS ;
    - gate_24 sg13g2_nand2_1 + PLACED ( 30720 3780 ) FS ;
    - gate_25 sg13g2_nand2_1 + PLACED ( 32640 3780 ) FS ;
    - gate_26 sg13g2_nand2_1 + PLACED ( 34560 3780 ) FS ;
    - gate_27 sg13g2_nand2_1 + PLACED ( 36480 3780 ) FS ;
    - gate_28 sg13g2_nand2_1 + PLACED ( 38400 3780 ) FS ;
    - gate_29 sg13g2_nand2_1 + PLACED ( 40320 3780 ) FS ;
    - gate_30 sg13g2_nand2_1 + PLACED ( 42240 3780 ) FS ;
    - gate_31 sg13g2_nand2_1 + PLACED ( 44160 3780 ) FS ;
    - gate_32 sg13g2_nand2_1 + PLACED ( 46080 3780 ) FS ;
    - gate_33 sg13g2_nand2_1 + PLACED ( 0 7560 ) N ;
    - gate_34 sg13g2_nand2_1 + PLACED ( 1920 7560 ) N ;
    - gate_35 sg13g2_nand2_1 + PLACED ( 3840 7560 ) N ;
    - gate_36 sg13g2_nand2_1 + PLACED ( 5760 7560 ) N ;
    - gate_37 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - gate_38 sg13g2_nand2_1 + PLACED ( 9600 7560 ) N ;
    - gate_39 sg13g2_nand2_1 + PLACED ( 11520 7560 ) N ;
    - gate_40 sg13g2_nand2_1 + PLACED ( 13440 7560 ) N ;
    - gate_41 sg13g2_nand2_1 + PLACED ( 15360 7560 ) N ;
    - gate_42 sg13g2_nand2_1 + PLACED ( 17280 7560 ) N ;
    - gate_43 sg13g2_nand2_1 + PLACED ( 19200 7560 ) N ;
    - gate_44 sg13g2_nand2_1 + PLACED ( 21120 7560 ) N ;
    - gate_45 sg13g2_nand2_1 + PLACED ( 23040 7560 ) N ;
    - gate_46 sg13g2_nand2_1 + PLACED ( 24960 7560 ) N ;
    - gate_47 sg13g2_nand2_1 + PLACED ( 26880 7560 ) N ;
    - gate_48 sg13g2_nand2_1 + PLACED ( 28800 7560 ) N ;
    - gate_49 sg13g2_nand2_1 + PLACED ( 30720 7560 ) N ;
    - buffer_0 sg13g2_buf_1 + PLACED ( 32640 7560 ) N ;
    - buffer_1 sg13g2_buf_1 + PLACED ( 34560 7560 ) N ;
    - buffer_2 sg13g2_buf_1 + PLACED ( 36480 7560 ) N ;
    - buffer_3 sg13g2_buf_1 + PLACED ( 38400 7560 ) N ;
    - buffer_4 sg13g2_buf_1 + PLACED ( 40320 7560 ) N ;
    - buffer_5 sg13g2_buf_1 + PLACED ( 42240 7560 ) N ;
    - buffer_6 sg13g2_buf_1 + PLACED ( 44160 7560 ) N ;
    - buffer_7 sg13g2_buf_1 + PLACED ( 46080 7560 ) N ;
    - filler_0 sg13g2_fill_8 + PLACED ( 0 11340 ) FS ;
    - filler_1 sg13g2_fill_8 + PLACED ( 3840 11340 ) FS ;
    - filler_2 sg13g2_fill_8 + PLACED ( 7680 11340 ) FS ;
    - filler_3 sg13g2_fill_8 + PLACED ( 11520 11340 ) FS ;
    - filler_4 sg13g2_fill_8 + PLACED ( 15360 11340 ) FS ;
    - filler_5 sg13g2_fill_8 + PLACED ( 19200 11340 ) FS ;
    - filler_6 sg13g2_fill_8 + PLACED ( 23040 11340 ) FS ;
    - filler_7 sg13g2_fill_8 + PLACED ( 26880 11340 ) FS ;
    - filler_8 sg13g2_fill_8 + PLACED ( 30720 11340 ) FS ;
    - filler_9 sg13g2_fill_8 + PLACED ( 34560 11340 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 3780 ) E ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clk_leaf ( clock_buffer X ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
