# STEPS WITH THE ROUTER'S OWN COMMANDS
# The flow's scripts call these procedures by their generic names; another
# place-and-route tool would give its own file with the same procedures.

# Settings kept in the design database. A level that sets
# crosstalk_buffering to 0 has no buffers inserted against switching
# neighbours, which no limit of the sign-off asks for: at the top, wires
# over the partitions drew some 8,000 of them at global routing.
proc apply_tool_settings {} {
  if {[info exists ::crosstalk_buffering] && !$::crosstalk_buffering} {
    set_signoff_parts -noise_cures 0
  }
}

# Routing layers kept by the routers and repairs for the given nets.
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# 1 where the global route can close in detailed routing; the crowded
# places go to the report.
proc global_route_closes {report} {
  check_routability -allow_congestion -report_file $report
}

# Count of open or shorted routed nets.
proc wiring_faults {} {
  check_wiring
}

# Setup and hold repair on the routed database, with extraction and
# incremental routing after each round.
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -verbose 0]
}

# Clock trees evened out again on the present parasitics, judged by skew.
proc balance_clock_trees {} {
  repair_clock_tree -judge_by skew
}
