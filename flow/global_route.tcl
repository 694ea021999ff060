source [file join [file dirname [info script]] common.tcl]

load_checkpoint cts_repair {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file [file join $results global_route.congestion.rpt] -allow_congestion -verbose

# REPAIR ON ROUTES
# The tree was balanced on placement estimates. On the global routes the
# deep branches to the top's gated band registers gain more delay than the
# shallow ones to the partitions' clock pins, and hold repair would pay for
# that skew with delay cells in the band.
estimate_parasitics -global_routing
if {[info exists balance_tree_on_routes] && $balance_tree_on_routes} {
  report_clock_arrivals global_route_tree
  balance_clock_trees
  estimate_parasitics -global_routing
}

# PARTITION CLOCK PINS
# On the global routes the top's deep register branches gain more delay
# than the short branches to the partitions' clock pins, so a partition
# ends up ahead of the band registers that capture its outputs, and hold
# repair pays for every bit of it with delay cells in the band. A
# partition pin more than partition_pin_lead ahead of the mean of the
# top's own registers at the fast corner gets delay buffers in front of it.
if {[info exists partition_pin_lead]} {
  for {set round 0} {$round < 3} {incr round} {
    set sinks [clock_sinks clk fast]
    set own {}
    dict for {pin time} $sinks {
      if {![string match */clk $pin]} {
        lappend own $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set early {}
    dict for {pin time} $sinks {
      if {[string match */clk $pin] && $mean - $time > $partition_pin_lead} {
        lappend early $pin
        puts [format "partition pin %s at %.1f ps, %.1f ps ahead of the registers' mean" $pin $time [expr {$mean - $time}]]
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach pin $early {
      set name [string map {/ _} $pin]_delay_$round
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $clock_delay_buffer -buffer_name $name -net_name ${name}_net
    }
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  report_clock_arrivals global_route_pins
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_free_ports]} {
  set trunks [port_trunks $hold_free_ports]
  set_dont_touch $trunks
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_free_ports]} {
  unset_dont_touch $trunks
}
detailed_placement
global_connect
check_placement -verbose
global_route -allow_congestion -verbose

# REPORTS
estimate_parasitics -global_routing
set file [file join $results global_route.timing.rpt]
report_worst_slack -max -digits 1 > $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_arrivals global_route
report_design_area

# Detailed routing starts only where the global route shows that it can
# close. Otherwise the stage fails, and leaves its database under another
# name for a look at the crowded places.
set crowded [file join $results global_route.crowded.rpt]
if {![global_route_closes $crowded]} {
  write_db [file join $results global_route.crowded.odb]
  error "$level: the global route will not close in detailed routing; see $crowded"
}
save_checkpoint global_route
