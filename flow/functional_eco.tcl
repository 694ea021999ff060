source [file join [file dirname [info script]] common.tcl]

# START
# Release 1.0's routed top, as its own build left it. The partitions are
# read as that build's views, so they are not rebuilt.
read_db $::env(ECO_START)
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
apply_tool_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# Places of every cell but the fill, which the final stage puts back.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start [cell_places $block]

# NETLIST
# Every cell of the start is held where it is; fill cells may give way to
# the new cells.
open_edit_session
set status [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set unread {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend unread [$bterm getName]
  }
}
set changed_nets [take_netlist $::env(ECO_NETLIST) $level]
puts "eco: nets with other pins: $changed_nets"

# PORT BUFFERS
# Inputs that the frozen netlist left unread had no buffer. Each of them
# that now meets logic gets one, of the kind that the placement stage put
# on the others.
set port_buffer BUFx2_ASAP7_75t_R
set buffered {}
foreach name $unread {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_eco -net_name input_eco
  lappend buffered $name
}
puts "eco: [llength $buffered] of [llength $unread] unread inputs are read now and buffered: $buffered"

# CLOCKS OF THE NEW FLOPS
# Each new flop must hang on a leaf of its own domain's tree, beside the
# other registers of u_config.
set new_flops {}
set handle [open $::env(ECO_FLOPS)]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] kind name
  if {$kind eq "new"} {
    lappend new_flops $name
  }
}
close $handle
set clock_report [open [file join $results eco_clocks.rpt] w]
foreach name $new_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: new flop $name is not in the database"
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [[$pin getInst] getName]
    }
  }
  puts $clock_report [format "%-40s %-28s %s" $name [$net getName] $driver]
  if {![string match *axi_aclk* [$net getName]] || $driver eq ""} {
    close $clock_report
    error "eco: new flop $name is clocked by [$net getName], not by a leaf of the axi_aclk tree"
  }
}
close $clock_report

# SIZE THE NEW LOGIC
# The new gates come at their smallest sizes. They are sized and buffered
# on placement estimates before they are routed, to twice the timing ECO's
# setup margin, because the estimates read the new selects behind the old
# incrementers a few ps too fast.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [expr {2 * $eco_setup_margin}]
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLACE AND ROUTE THE EDIT
set route_args [list -output_drc [file join $results eco_route.drc.rpt] -verbose 1]
set result [place_and_route_edits $route_args]
puts "eco: place and route of the edit: $result"

# SETUP ON THE ROUTES
# The new cones end in a select behind the old incrementers, which the
# placement estimates read a few ps too fast. They are mended here with
# the new cells alone, to twice the timing ECO's margin, so that the timing
# ECO finds nothing to repair, as on release 1.0.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
if {[sta::worst_slack_cmd max] < 2 * $eco_setup_margin} {
  repair_timing -setup -setup_margin [expr {2 * $eco_setup_margin}]
  set result [place_and_route_edits $route_args]
  puts "eco: place and route after setup repair: $result"
}
global_route -end_incremental -allow_congestion
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}

# CHECKS
set drc_file [file join $results eco_route.drc.rpt]
set markers 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {$markers > 0} {
  detailed_route -output_drc $drc_file -verbose 1
  set handle [open $drc_file]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file [file join $results eco_route.antenna.rpt]]
set faults [wiring_faults]
puts "eco: router violations $markers, antenna violations $antennas, wiring faults $faults"
if {$markers > 0 || $faults > 0 || $antennas > 0} {
  write_db [file join $results eco_route.failed.odb]
  error "eco: $markers router violations, $antennas antenna violations and $faults wiring faults are left"
}
check_placement -verbose

# CHANGES
# Cells added, removed, resized and moved against the start, for the run
# record and the sign-off's frozen table.
set now [cell_places $block]
set report [open [file join $results eco_changes.tsv] w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name place} $now {
  if {![dict exists $start $name]} {
    puts $report "added\t$name\t[lindex $place 0]"
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {[lindex $place 0] ne $master} {
    puts $report "resized\t$name\t$master\t[lindex $place 0]"
    dict incr counts resized
  }
  if {[lrange $place 1 3] ne [list $x $y $orient]} {
    puts $report "moved\t$name\t[lindex $place 0]"
    dict incr counts moved
  }
}
dict for {name place} $start {
  if {![dict exists $now $name]} {
    puts $report "removed\t$name\t[lindex $place 0]"
    dict incr counts removed
  }
}
close $report
puts "eco: cells $counts"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_checkpoint route
