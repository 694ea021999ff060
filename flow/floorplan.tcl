source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints
apply_tool_settings

# DIE, ROWS AND TRACKS
set die [list 0 0 {*}$die_size]
set margin [expr {[info exists core_margin_y] ? $core_margin_y : 0.0}]
set core [list 0 $margin [lindex $die_size 0] [expr {[lindex $die_size 1] - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS AND PINS
source [file join $flow_dir floorplan $level.tcl]

# KEEP-OUTS
# The rows are cut around each macro and its halo. A hard blockage over the
# same area also counts the halo as full in global placement, so that few
# cells land there only to be moved out again by legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
      [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $row_halo_x)}] \
      [expr {max(0.0, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}] \
      [expr {min([lindex $die_size 0], [ord::dbu_to_microns [$box xMax]] + $row_halo_x)}] \
      [expr {min([lindex $die_size 1], [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]]
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $macro_halo

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_checkpoint floorplan
