VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 10800 ) ;
COMPONENTS 17 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - data_q SDFHx1_ASAP7_75t_R + PLACED ( 8100 2700 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 810 270 ) FS ;
    - gate NAND2xp5_ASAP7_75t_R + PLACED ( 2160 8640 ) N ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - out_inverter INVx2_ASAP7_75t_R + PLACED ( 18900 10260 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 10800 8100 ) N ;
    - spare_lane_slice_g00_dff_0 SDFHx1_ASAP7_75t_R + FIXED ( 4698 5400 ) N ;
    - spare_lane_slice_g00_inv_x2 INVx2_ASAP7_75t_L + FIXED ( 4482 5400 ) N ;
    - spare_lane_slice_g00_tie TIELOx1_ASAP7_75t_R + FIXED ( 4320 5400 ) N ;
    - spare_lane_slice_g00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 6048 5400 ) N ;
    - spare_lane_slice_g01_dff_0 SDFHx1_ASAP7_75t_R + FIXED ( 14742 5400 ) N ;
    - spare_lane_slice_g01_inv_x2 INVx2_ASAP7_75t_L + FIXED ( 14526 5400 ) N ;
    - spare_lane_slice_g01_tie TIELOx1_ASAP7_75t_R + FIXED ( 14364 5400 ) N ;
    - spare_lane_slice_g01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 16092 5400 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 270 ) FS ;
END COMPONENTS
NETS 12 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock ( clock_buffer Y ) ( data_q CLK ) + USE CLOCK ;
    - data ( in_buffer Y ) ( gate A ) + USE SIGNAL ;
    - gated ( gate Y ) ( data_q D ) + USE SIGNAL ;
    - held ( data_q QN ) ( gate B ) ( out_inverter A ) ( scan_buffer A ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( in_buffer A ) + USE SIGNAL ;
    - out_data ( PIN out_data ) ( out_inverter Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( data_q SE ) + USE SCAN ;
    - scan_in ( PIN scan_in ) ( data_q SI ) + USE SCAN ;
    - scan_out ( PIN scan_out ) ( scan_buffer Y ) + USE SCAN ;
    - spare_lane_slice_g00_low ( spare_lane_slice_g00_tie L ) ( spare_lane_slice_g00_inv_x2 A ) ( spare_lane_slice_g00_dff_0 CLK ) ( spare_lane_slice_g00_dff_0 D ) ( spare_lane_slice_g00_dff_0 SE ) ( spare_lane_slice_g00_dff_0 SI ) + USE SIGNAL ;
    - spare_lane_slice_g01_low ( spare_lane_slice_g01_tie L ) ( spare_lane_slice_g01_inv_x2 A ) ( spare_lane_slice_g01_dff_0 CLK ) ( spare_lane_slice_g01_dff_0 D ) ( spare_lane_slice_g01_dff_0 SE ) ( spare_lane_slice_g01_dff_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
