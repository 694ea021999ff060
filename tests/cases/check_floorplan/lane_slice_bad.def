VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49896 71820 ) ;
COMPONENTS 4 ;
    - u_store.u_low.u_macro fakeregfile_64x64 + FIXED ( 10584 21600 ) N ;
    - u_store.u_high.u_macro fakeregfile_64x64 + FIXED ( 30942 21600 ) N ;
    - out_data_q SDFHx1_ASAP7_75t_R + PLACED ( 19440 30240 ) N ;
    - wb_pop_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 24948 0 ) N ;
    - rf_wr_valid + NET rf_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 5004 0 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 84 ) + PLACED ( 6012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 7020 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 8028 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 49812 35004 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 9036 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( out_data_q CLK ) ( wb_pop_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( out_data_q SI ) + USE SIGNAL ;
    - out_data[0] ( out_data_q QN ) ( PIN out_data[0] ) + USE SIGNAL ;
    - wb_pop ( wb_pop_q QN ) ( PIN rf_wr_valid ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_in[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
