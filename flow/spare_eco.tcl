source [file join [file dirname [info script]] common.tcl]

# START
# Release 2.0's routed and filled top, as its own build left it, with the
# partitions as that build's views. No cell is added, moved or resized, so
# the base layers stay as they are and only metal and vias change.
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

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set start [cell_places $block]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  return $inst
}

# PLAN
# Rows of instance, pin and the net that the pin lies on after the ECO.
set plan {}
set handle [open $::env(ECO_PLAN)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[lindex $fields 0] eq "instance"} {
    continue
  }
  if {[llength $fields] != 4} {
    error "eco: plan line not understood: $line"
  }
  lappend plan [lrange $fields 0 2]
}
close $handle
puts "eco: [llength $plan] connections in the plan"

# Every spare that the plan names must still be tied and unloaded, so that
# a plan made for another start fails here.
set spares {}
foreach row $plan {
  set name [lindex $row 0]
  if {[string match spare_* $name] && $name ni $spares} {
    lappend spares $name
  }
}
foreach name $spares {
  set inst [find_instance $block $name]
  if {![$inst isFixed]} {
    error "eco: spare $name is [$inst getPlacementStatus], not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        error "eco: spare $name pin [[$iterm getMTerm] getName] is not on its group's tie net"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco: spare $name pin [[$iterm getMTerm] getName] is already connected"
    }
  }
}

# CONNECTIONS
# The spares are freed for their new connections and held again after
# them. Fill stays, so the global router works incrementally on the nets
# that change and the detailed router lays them between the kept wires.
foreach name $spares {
  [find_instance $block $name] setDoNotTouch 0
}
global_route -start_incremental
set touched {}
set created {}
set held_nets {}
foreach row $plan {
  lassign $row name pin net_name
  set inst [find_instance $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco: net $net_name is not in the database, and only nets named eco_* are new"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      $held setDoNotTouch 0
      lappend held_nets [$held getName]
    }
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net_name
}
set touched [lsort -unique $touched]
foreach name $spares {
  [find_instance $block $name] setDoNotTouch 1
}
foreach name [lsort -unique $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "eco: [llength $touched] nets with other pins, [llength $created] of them new"

# The wires of each changed net are taken up, so that the router lays the
# whole net again from its new pins.
foreach net_name $touched {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open [file join $results eco_nets.rpt] w]
puts $report [join $touched \n]
close $report

# ROUTE
global_route -end_incremental
set drc_file [file join $results eco_route.drc.rpt]
detailed_route -output_drc $drc_file -verbose 1

# CHECKS
set markers 0
if {[file exists $drc_file]} {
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

# CELLS
# Any cell added, removed, resized or moved stops the stage: the ECO is
# made in metal and vias alone.
set now [cell_places $block]
set changes {}
dict for {name place} $now {
  if {![dict exists $start $name]} {
    lappend changes "added $name"
  } elseif {[dict get $start $name] ne $place} {
    lappend changes "changed $name: [dict get $start $name] -> $place"
  }
}
dict for {name place} $start {
  if {![dict exists $now $name]} {
    lappend changes "removed $name"
  }
}
if {[llength $changes] > 0} {
  write_db [file join $results eco_route.failed.odb]
  error "eco: [llength $changes] cells changed: [join [lrange $changes 0 9] {; }]"
}
puts "eco: no cell added, removed, moved or resized"

# HAND-OFF
set final [file join $results final]
file mkdir $final
save_checkpoint final
write_def [file join $final $level.def]
write_verilog [file join $final $level.v]

# REPORTS
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
write_spef [file join $final $level.spef]
set file [file join $results final.timing.rpt]
report_worst_slack -max -digits 1 > $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
set file [file join $results eco_paths.timing.rpt]
report_checks -through [get_nets eco_*] -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $file
report_checks -through [get_nets eco_*] -path_delay min -group_path_count 20 -digits 1 >> $file
report_checks -to [get_pins -of_objects [get_cells [lsearch -all -inline $spares *dff*]] -filter "direction == input"] \
  -path_delay min_max -digits 1 >> $file
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_arrivals final
report_design_area
report_cell_usage > [file join $results final.cells.rpt]
