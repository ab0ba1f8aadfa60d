VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;
COMPONENTS 3 ;
    - u_mem.g_full\[0\].u_sram.u_ram fakeram_256x128 + FIXED ( 2160 8000 ) N ;
    - u_mem.g_full\[1\].u_sram.u_ram fakeram_256x128 + FIXED ( 60000 8000 ) FN ;
    - u_in.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -74000 -144 ) ( 74000 144 )
        + FIXED ( 75000 50000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 149904 50004 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 149904 40020 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 1080 50000 ) ( 148920 50000 ) ;
END SPECIALNETS
NETS 2 ;
    - in_valid ( PIN in_valid ) ( u_in.valid_q D ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_in.valid_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
