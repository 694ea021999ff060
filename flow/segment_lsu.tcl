# FLOORPLAN
set die_size [list $die_width $die_height]
set partition_masters {lane_slice memory_port}
set macro_lefs {}
set macro_libs {}
foreach partition $partition_masters {
  lappend macro_lefs [file join $::env(BUILD) $partition views $partition.lef]
  lappend macro_libs [file join $::env(BUILD) $partition views ${partition}_slow.lib]
}
set slice_orientations {R0 R0 MY MY}  ;# slices 2 and 3 face the band centre
set macro_halo 0.54
set row_halo_x [expr {$slice_gap / 2.0 + 0.054}]  ;# no rows between slices
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set grid_kind top
set grid_pin_layer M9
set strap_layers {M7 M8 M9}
set strap_pitch 10.8
set upper_strap_pitch 21.6

# PLACEMENT
set place_density 0.60

# SCAN
set scan_band_height 2.7
set scan_chains {{scan_in[10] scan_out[10] clk} {scan_in[11] scan_out[11] axi_aclk}}
