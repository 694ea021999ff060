VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 70000 ) ;
COMPONENTS 4 ;
    - buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - rf_wr_valid + NET rf_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -24 0 ) ( 24 200 )
        + PLACED ( 10000 70000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -300 0 ) ( 300 70000 )
        + FIXED ( 5000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 70000 )
      NEW M6 600 + SHAPE STRIPE ( 5000 0 ) ( 5000 70000 ) ;
END SPECIALNETS
NETS 1 ;
    - rf_wr_valid ( PIN rf_wr_valid ) ( buffer1 Y ) + USE SIGNAL
      + ROUTED M2 ( 2100 1200 ) ( 2100 5000 )
      NEW M7 ( 2100 5000 ) ( 10000 5000 ) ;
END NETS
END DESIGN
