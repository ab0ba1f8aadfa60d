VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 330 BY 1 STEP 54 0 ;
TRACKS X 116 DO 249 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 249 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 249 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 313 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
TRACKS X 12 DO 417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M5 ;
TRACKS X 45 DO 554 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M4 ;
TRACKS X 9 DO 556 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M1 ;
COMPONENTS 11 ;
    - din_buffer BUFx2_ASAP7_75t_R + PLACED ( 9666 1350 ) FS ;
    - dout_buffer BUFx2_ASAP7_75t_R + PLACED ( 11232 1080 ) N ;
    - far_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 9558 1620 ) N ;
    - far_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 9936 1350 ) FS ;
    - far_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 9828 1620 ) N ;
    - far_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 10098 1620 ) N ;
    - far_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 10368 1620 ) N ;
    - far_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 1350 ) FS ;
    - far_root BUFx2_ASAP7_75t_R + PLACED ( 9558 1080 ) N ;
    - near_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 9828 1080 ) N ;
    - near_root BUFx2_ASAP7_75t_R + PLACED ( 9396 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9900 42 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10092 42 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 42 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( near_root A ) ( far_root A ) + USE SIGNAL ;
    - clk_far ( far_reg CLK ) ( far_delay_5 Y ) + USE SIGNAL ;
    - clk_near ( near_root Y ) ( near_reg CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( din_buffer A ) + USE SIGNAL ;
    - din_buffered ( near_reg D ) ( din_buffer Y ) + USE SIGNAL ;
    - dout ( PIN dout ) ( dout_buffer Y ) + USE SIGNAL ;
    - far_1 ( far_root Y ) ( far_delay_1 A ) + USE SIGNAL ;
    - far_2 ( far_delay_2 A ) ( far_delay_1 Y ) + USE SIGNAL ;
    - far_3 ( far_delay_3 A ) ( far_delay_2 Y ) + USE SIGNAL ;
    - far_4 ( far_delay_4 A ) ( far_delay_3 Y ) + USE SIGNAL ;
    - far_5 ( far_delay_5 A ) ( far_delay_4 Y ) + USE SIGNAL ;
    - far_q ( far_reg QN ) ( dout_buffer A ) + USE SIGNAL ;
    - near_q ( near_reg QN ) ( far_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
