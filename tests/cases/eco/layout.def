VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
- hold_a HB3xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 500 0 ) N ;
- logic AND2x2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- hold_b HB4xp67_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
- hold_c HB3xp67_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- reg SDFHx1_ASAP7_75t_R + PLACED ( 2500 0 ) N ;
- spare_1 HB3xp67_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- spare_2 HB4xp67_ASAP7_75t_R + PLACED ( 3500 0 ) N ;
- spare_3 HB2xp67_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- spare_4 HB1xp67_ASAP7_75t_R + PLACED ( 4500 0 ) N ;
END COMPONENTS
NETS 6 ;
- w_in ( PIN w_in ) ( hold_a A ) ;
- n1 ( hold_a Y ) ( input1 A ) ;
- n2 ( input1 Y ) ( logic A ) ;
- n3 ( logic Y ) ( hold_b A ) ;
- n4 ( hold_b Y ) ( hold_c A ) ;
- n5 ( hold_c Y ) ( reg D ) ;
END NETS
END DESIGN
