# FLOORPLAN
set die_size [list $slice_width $slice_height]
set macro_master fakeregfile_64x64
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib]
set macro_order {*u_low* *u_high*}  ;# west to east, low bits west
set logic_column_width 12.0       ;# between the two staging macros
set macro_grid {0.054 2.16}        ;# sites across, rows and M4 pin tracks up
set macro_halo 1.0
set row_halo_x $macro_halo
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Signals stay on M2 to M5. M6 carries only the straps, so that the top can
# run its east-west nets over the slice row between them.
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layers {M6}          ;# left open to the top in the abstract
set top_routing_edge 1.08            ;# but closed this far from the south and north edges
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set grid_kind block
set grid_pin_layer M6
set strap_layers {M5 M6}
set strap_pitch 5.4
set vertical_strap {0.12 0.072 0.3}     ;# width, spacing, offset of each VDD and VSS pair
set horizontal_strap {0.288 0.096 0.513}
set macro_strap_pitch 2.16

# PLACEMENT
set place_density 0.62

# SCAN
set scan_band_height 2.7
set scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}

# CLOCK TREE
# The tree is estimated on M5, the low-resistance layer that it is routed
# on, and built to a fixed latency so that both partitions reach the top
# alike. The staging macros' clock pins hang on the register tree.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 30
set clock_latency_target 200       ;# mean register latency at the slow corner, ps
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L

# TIMING REPAIR
# Hold inside a partition reads a few ps worse in flat timing than alone.
set setup_margin 10
set hold_margin 10

# ROUTING
set routing_adjustment {M2 0.3 M3 0.3 M4 0.25 M5 0.25}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
set eco_setup_margin 5
set eco_hold_margin 5
