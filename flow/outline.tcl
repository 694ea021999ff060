# SYNTHESIZED AREAS
# Standard-cell area of each partition's synthesized netlist in um2, at
# QUEUE_DEPTH = 14, without its macros, whose area comes from their LEF.
set slice_cell_area 1632.5
set port_cell_area 3945.3
set macro_area [expr {8.36 * 28.0}]
set slice_utilization 0.54
set port_utilization 0.46

# TOP OUTLINE
set column_width 11.664
set band_height 11.880
# The channels between the slices take the full 12 um that the plan allows,
# less a site pitch, so that the top's own cells have rows beside the band:
# the band and the control column alone came out 96 % full at placement.
set slice_gap 11.880
set aspect_ratio 1.5
# Rows along the north and south edges hold the top's buffers of the
# register-file and L2 ports, between each port and its partition pin.
set edge_strip 2.16

# PARTITION OUTLINES
# The slice width is chosen so that the die comes out 1.5 times as wide as
# it is tall. Widths keep the sites (0.054) and, for the MY copies, the M5
# pin tracks (0.048) in step at the top: a slice is 0.432 n + 0.216 wide,
# and every slice pitch is a multiple of 0.432. Heights are whole rows.
set slice_core [expr {($slice_cell_area + 2 * $macro_area) / $slice_utilization}]
set port_core [expr {($port_cell_area + 8 * $macro_area) / $port_utilization}]
proc rows_for {area width} {
  expr {ceil($area / $width / 0.27) * 0.27}
}
set best_error 1.0
for {set n 60} {$n < 200} {incr n} {
  set width [expr {0.432 * $n + 0.216}]
  set row [expr {4 * $width + 3 * $slice_gap}]
  set height [expr {[rows_for $slice_core $width] + $band_height + [rows_for $port_core $row] + 2 * $edge_strip}]
  set error [expr {abs(($column_width + $row) / $height - $aspect_ratio)}]
  if {$error < $best_error} {
    set best_error $error
    set slice_width $width
  }
}
set row_width [expr {4 * $slice_width + 3 * $slice_gap}]
set slice_height [rows_for $slice_core $slice_width]
set port_width $row_width
set port_height [rows_for $port_core $port_width]
set die_width [expr {$column_width + $row_width}]
set die_height [expr {$edge_strip + $port_height + $band_height + $slice_height + $edge_strip}]
set port_y $edge_strip
set band_y [expr {$port_y + $port_height}]

# slice l column, in the memory port and in the top
proc slice_column_x {lane} {
  global slice_width slice_gap
  expr {$lane * ($slice_width + $slice_gap)}
}
