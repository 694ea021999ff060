VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN segment_lsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 130000 ) ;
COMPONENTS 6 ;
    - u_memory_port memory_port + FIXED ( 12000 0 ) N ;
    - u_slice0 lane_slice + FIXED ( 12000 60000 ) N ;
    - u_slice1 lane_slice + FIXED ( 65000 60000 ) N ;
    - u_slice2 lane_slice + FIXED ( 130000 60000 ) MY ;
    - u_slice3 lane_slice + FIXED ( 182000 60000 ) MY ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 130000 ) ;
END SPECIALNETS
NETS 1 ;
    - fill_ready ( u_memory_port fill_ready ) ( buffer0 A ) + USE SIGNAL
      + ROUTED M8 ( 1000 1200 ) ( 20000 1200 ) ;
END NETS
END DESIGN
