# PARTITIONS
# The slices fill the north edge in lane order, the memory port the south
# edge under the same span, and the band between them holds the top's own
# exchange, store and grant registers. The control column runs up the
# west edge.
set block [ord::get_db_block]
set slices {}
set ports {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lane_slice { lappend slices [$inst getName] }
    memory_port { lappend ports [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || [llength $ports] != 1} {
  error "segment_lsu: expected 4 lane_slice and 1 memory_port, found [llength $slices] and [llength $ports]"
}

place_macro -macro_name [lindex $ports 0] -orientation R0 -location [list $column_width $port_y] -exact
set slice_y [expr {$band_y + $band_height}]
for {set lane 0} {$lane < 4} {incr lane} {
  place_macro -macro_name [lindex $slices $lane] -orientation [lindex $slice_orientations $lane] \
    -location [list [expr {$column_width + [slice_column_x $lane]}] $slice_y] -exact
}

# CHANNELS
# The channels between the slices take the top's cells only near the band.
# Higher up, a cell would pull its nets over the slices, so the rest of
# each channel is left to the wires.
# The blockages are soft, so that the taps stay and later repairs may still
# legalize a buffer at their edge.
set channel_y [expr {$slice_y + $channel_row_height}]
if {$channel_y < [lindex $die_size 1]} {
  for {set lane 1} {$lane < 4} {incr lane} {
    set x0 [expr {$column_width + [slice_column_x $lane] - $slice_gap}]
    set x1 [expr {$column_width + [slice_column_x $lane]}]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $channel_y] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu [lindex $die_size 1]]]
    $blockage setSoft
  }
}

# BAND COLUMNS
# The exchange keeps each slice's hold, zip and store registers below the
# slice itself, so that only the cross-slice part of a pass runs along the
# band. Each group is held to the lower rows of the band under its slice
# column. The placer closes a region to all other cells, so the upper rows
# stay free for the muxes, buffers and clock cells around them. The grant
# registers stay free: their inputs close the one-cycle issue loop, so they
# belong near the sequencer, and their outputs have the rest of the cycle
# to reach the slices.
set band_y0 [ord::microns_to_dbu $band_y]
set band_y1 [ord::microns_to_dbu [expr {$band_y + $band_region_height}]]
set groups {}
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [expr {max($column_width, $column_width + [slice_column_x $lane] - $slice_gap / 2.0)}]
  set x1 [expr {min([lindex $die_size 0], $column_width + [slice_column_x $lane] + $slice_width + $slice_gap / 2.0)}]
  set region [odb::dbRegion_create $block band_lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] $band_y0 [ord::microns_to_dbu $x1] $band_y1
  dict set groups $lane [odb::dbGroup_create $region band_lane$lane]
}
set grouped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set lane ""
  regexp {^u_exchange\.g_cell\\?\[(\d)\\?\]\.} $name -> lane
  if {$lane ne ""} {
    [dict get $groups $lane] addInst $inst
    incr grouped
  }
}
if {$grouped == 0} {
  error "segment_lsu: no exchange register matches a band column"
}
puts "band registers held below their slice: $grouped"

# PORTS BESIDE PARTITION PINS
# A register-file or L2 port whose net ends on a partition pin at the
# partition's edge toward the die edge stands on the die edge straight
# across from that pin. Its port buffer goes in the edge rows between them.
set die [$block getDieArea]
set promoted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$iterm getBBox]
  set partition [$inst getBBox]
  if {[$box yMax] == [$partition yMax] && [$partition yMax] + [ord::microns_to_dbu $edge_strip] == [$die yMax]} {
    set y [ord::dbu_to_microns [$die yMax]]
  } elseif {[$box yMin] == [$partition yMin] && [$partition yMin] - [ord::microns_to_dbu $edge_strip] == [$die yMin]} {
    set y [ord::dbu_to_microns [$die yMin]]
  } else {
    continue
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $y] \
    -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]] -force_to_die_boundary
  lappend promoted [$bterm getName]
}
puts "ports across from partition pins: [llength $promoted]"

# OTHER PINS
# Both clocks enter at the south-west corner, below the control column.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$column_width / 3.0}] 0] -force_to_die_boundary
place_pin -pin_name axi_aclk -layer $pin_layer_vertical -location [list [expr {2 * $column_width / 3.0}] 0] \
  -force_to_die_boundary

proc unplaced {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend names $name
    }
  }
  return $names
}

set north [unplaced rf_*]
set south [unplaced l2_*]
set west [unplaced {uop_* axi_a* axi_w* axi_b* axi_r* rst_n scan_*}]
if {[llength $north] > 0} {
  set_io_pin_constraint -pin_names $north -region top:*
}
if {[llength $south] > 0} {
  set_io_pin_constraint -pin_names $south -region bottom:*
}
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 {*}[strap_exclusions]
