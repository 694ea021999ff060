# FLOORPLAN
set die_size [list $die_width $die_height]
# The rows stop one row short of the north and south edges, where the port
# pins would block the via stacks of the outermost rail.
set core_margin_y 0.27
set partition_masters {lane_slice memory_port}
set macro_lefs {}
set macro_libs {}
foreach partition $partition_masters {
  lappend macro_lefs [file join $::env(BUILD) $partition views $partition.lef]
  lappend macro_libs [file join $::env(BUILD) $partition views ${partition}_slow.lib]
}
set slice_orientations {R0 R0 MY MY}  ;# slices 2 and 3 face the band centre
set macro_halo 0.54
set row_halo_x $macro_halo          ;# the channels between slices have rows
set band_region_height 5.4         ;# rows of the band that hold each slice's exchange registers
set channel_row_height 90.0        ;# channel rows reach this far above the band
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
set vertical_strap {0.544 0.224 1.0}    ;# M7: width, spacing, offset of each VDD and VSS pair
set upper_strap {1.6 1.0 2.0}          ;# M8 and M9
set upper_strap_pitch 10.8
# The analysis draws a partition's current at the middle and the ends of
# each of its M6 straps, so the memory port, which draws most of the
# current, gets M7 pairs at half the pitch, the first and last 0.3 um in
# from its edges. At the full pitch its VDD drop was 4.04 %.
set partition_straps {lane_slice {} memory_port {5.4 0.3}}   ;# M7 pitch and offset over each partition

# PLACEMENT
set place_density 0.85             ;# keeps the cells near the band and the column

# SCAN
set scan_band_height 2.7
set scan_chains {{scan_in[10] scan_out[10] clk} {scan_in[11] scan_out[11] axi_aclk}}

# CLOCK TREE
# clk runs as a trunk up the control column and along the band to its
# centre, where the balanced tree to the partitions and the top's own
# registers starts. axi_aclk gets its own tree, delayed at its root to the
# latency of the clk registers.
set clock_wire_layer M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
# Scan links and band paths that cross from one leaf to the next carry the
# skew between the two, and hold repair pays for each such crossing with
# delay cells in the crowded band, so the leaves are large.
set clock_cluster_size 32
set clock_max_skew 40
set balance_tree_on_routes 1      ;# again on the global routes, before repair
set partition_pin_lead 5.0        ;# partition clock pins at most this far ahead of the top's registers
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 40.0
set trunk_layers M6-M7
set macro_clock_pins {}
set latency_limit 595
set skew_limit 100

# TIMING REPAIR
set crosstalk_buffering 0           ;# wires over the partitions drew thousands of buffers
set setup_margin 10
set hold_margin 10
# scan_en feeds both the scan enables of the column, which need hold delay,
# and the slices' clock gates, whose setup is tight in the flat timing, so
# hold repair leaves the net behind its port buffer alone.
set hold_free_ports {scan_en}

# ROUTING
set routing_adjustment {M2 0.3 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# The routed top keeps the 10 ps of hold it was given before routing, since
# the flat timing of the assembly reads hold a little worse than the top's own.
set eco_setup_margin 5
set eco_hold_margin 10
