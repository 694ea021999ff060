# LINE-BUFFER MACROS
# Macro m holds bits 64m to 64m+63 of every line. The eight stand in bit
# order west to east, a pair under each slice column, with their pin edges
# facing the column between them, where the rotator output and the fill
# registers of that slice sit. The west macro of each pair is mirrored.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "memory_port: expected 8 $macro_master macros, found [llength $macros]"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
lassign $macro_grid grid_x grid_y
set macro_y [expr {round(($port_height - $macro_height) / 2.0 / $grid_y) * $grid_y}]

for {set lane 0} {$lane < 4} {incr lane} {
  set centre_x [expr {[slice_column_x $lane] + $slice_width / 2.0}]
  set west_x [expr {round(($centre_x - $logic_column_width / 2.0 - $macro_width) / $grid_x) * $grid_x}]
  set east_x [expr {round(($centre_x + $logic_column_width / 2.0) / $grid_x) * $grid_x}]
  place_macro -macro_name [lindex $macros [expr {2 * $lane}]] -orientation MY -location [list $west_x $macro_y]
  place_macro -macro_name [lindex $macros [expr {2 * $lane + 1}]] -orientation R0 -location [list $east_x $macro_y]
}

# PINS
# The fill row and the store row of slice l cross the band straight below
# that slice, and the L2 bits of macro m leave the south edge below it.
# Micro-op descriptors, grants, credits, events, reset and scan come from
# the control column on the west edge. The clock enters at the middle of
# the north edge.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$port_width / 2.0}] $port_height] \
  -force_to_die_boundary

# The scan enable reaches every register and clock gate of the port within
# the band budget, so it enters beside the clock in the middle of the north
# edge rather than at the far west end.
place_pin -pin_name scan_en -layer $pin_layer_vertical \
  -location [list [expr {$port_width / 2.0 + 3.0}] $port_height] -force_to_die_boundary

for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [slice_column_x $lane]
  set x1 [expr {$x0 + $slice_width}]
  set names {}
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend names "fill_data\[$bit\]" "st_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports $names] -region top:$x0-$x1
}

# Each macro's L2 bits spread over its eighth of the south edge, so that
# the pins leave enough horizontal tracks along the edge between them.
set share [expr {$port_width / [llength $macros]}]
for {set index 0} {$index < [llength $macros]} {incr index} {
  set names {}
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend names "l2_rd_data\[$bit\]" "l2_req_wdata\[$bit\]"
  }
  for {set bit [expr {8 * $index}]} {$bit < 8 * ($index + 1)} {incr bit} {
    lappend names "l2_req_wmask\[$bit\]"
  }
  set x0 [format %.3f [expr {$index * $share}]]
  set x1 [format %.3f [expr {($index + 1) * $share}]]
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:$x0-$x1
}

set_io_pin_constraint -pin_names [get_ports {l2_rd_valid l2_rd_credit l2_req_valid l2_req_ready l2_req_write l2_req_addr*}] \
  -region bottom:*
set_io_pin_constraint -pin_names [get_ports {op_* fill_ready fill_pop st_valid st_credit st_done cfg_* ev_* rst_n scan_in* scan_out*}] \
  -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 {*}[strap_exclusions]
