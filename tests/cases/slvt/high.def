VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 16 ;
    - g0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - g1 INVx1_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - g2 NOR2xp33_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - g3 AND2x2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - g4 INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - g5 XOR2xp5_ASAP7_75t_L + PLACED ( 3500 1080 ) N ;
    - g6 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - g7 OR2x2_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - g8 INVx1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - out_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 2160 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6500 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 7000 1080 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 7500 1080 ) N ;
END COMPONENTS
END DESIGN
