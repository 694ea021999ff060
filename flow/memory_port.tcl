# FLOORPLAN
set die_size [list $port_width $port_height]
set macro_master fakeregfile_64x64
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib]
set logic_column_width 12.0       ;# between the two line-buffer macros of a slice column
set macro_grid {0.054 2.16}        ;# sites across, rows and M4 pin tracks up
set macro_halo 1.0
set row_halo_x $macro_halo
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M6
set clock_layers M4-M6
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set grid_kind block
set grid_pin_layer M6
set strap_layers {M5 M6}
set strap_pitch 5.4
set macro_strap_pitch 2.16

# PLACEMENT
set place_density 0.55

# SCAN
set scan_band_height 2.7
set scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
