# STAGING MACROS
# The two macros stand side by side in the middle of the slice, their pin
# edges facing the logic column between them, so the west one is mirrored.
set block [ord::get_db_block]
set macros {}
foreach pattern $macro_order {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $pattern [$inst getName]]} {
      lappend macros [$inst getName]
    }
  }
}
if {[llength $macros] != 2} {
  error "lane_slice: expected 2 $macro_master macros matching $macro_order, found [llength $macros]"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
lassign $macro_grid grid_x grid_y
set centre_x [expr {$slice_width / 2.0}]
set west_x [expr {round(($centre_x - $logic_column_width / 2.0 - $macro_width) / $grid_x) * $grid_x}]
set east_x [expr {round(($centre_x + $logic_column_width / 2.0) / $grid_x) * $grid_x}]
set macro_y [expr {round(($slice_height - $macro_height) / 2.0 / $grid_y) * $grid_y}]

place_macro -macro_name [lindex $macros 0] -orientation MY -location [list $west_x $macro_y]
place_macro -macro_name [lindex $macros 1] -orientation R0 -location [list $east_x $macro_y]

# PINS
# Register-file ports face the register file on the north edge. Everything
# from and to the band (fill, exchange, commands, events, reset and scan)
# is on the south edge, with the clock in its middle.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre_x 0] -force_to_die_boundary

set north_pins [get_ports rf_*]
set south_pins [get_ports {rd_* wr_* out_data* wb_pop sq_push ev_* rst_n scan_*}]
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 {*}[strap_exclusions]
