source [file join [file dirname [info script]] common.tcl]

load_checkpoint global_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose

# DETAILED ROUTE
# The router cures antenna violations itself at the end of the route.
# A call that ends with violations is followed by another one, which goes
# on from its wires, while the count keeps falling. The stage fails on any
# violation that is left.
set drc_file [file join $results route.drc.rpt]
set route_calls 4
proc route_and_count {file} {
  file delete -force $file
  detailed_route -output_drc $file -verbose 1
  if {![file exists $file]} {
    error "the router wrote no violation report"
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set markers [route_and_count $drc_file]
for {set call 2} {$markers > 0 && $call <= $route_calls} {incr call} {
  puts "router violations after call [expr {$call - 1}]: $markers"
  set left [route_and_count $drc_file]
  if {$left >= $markers} {
    set markers $left
    break
  }
  set markers $left
}
puts "router violations: $markers"

# CHECKS
set antennas [check_antennas -report_file [file join $results route.antenna.rpt]]
puts "antenna violations: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"
if {$antennas > 0} {
  repair_antennas -iterations 3
  set markers [route_and_count $drc_file]
  puts "router violations after antenna repair: $markers"
}
if {$markers > 0 || $faults > 0} {
  write_db [file join $results route.failed.odb]
  error "$level: $markers router violations and $faults wiring faults are left; see $drc_file"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_checkpoint route
