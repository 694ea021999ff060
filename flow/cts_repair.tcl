source [file join [file dirname [info script]] common.tcl]

# The constraints are read with the tree built, so the port budgets count
# from the registers' mean clock arrival at each corner.
load_checkpoint cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
report_placed_timing cts_tree
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SETUP AND HOLD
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
optimize_mirroring
global_connect
check_placement -verbose

# REPORTS
report_placed_timing cts_repair
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results cts_repair.limits.rpt]
report_clock_arrivals cts_repair
report_design_area
save_checkpoint cts_repair
