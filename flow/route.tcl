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
set drc_file [file join $results route.drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set markers [detailed_route -check_only -output_drc $drc_file]
puts "router violations: $markers"

# CHECKS
set antennas [check_antennas -report_file [file join $results route.antenna.rpt]]
puts "antenna violations: $antennas"
set faults [check_wiring]
puts "wiring faults: $faults"
if {$antennas > 0} {
  repair_antennas -iterations 3
  detailed_route -output_drc $drc_file -verbose 1
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_checkpoint route
