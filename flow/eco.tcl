source [file join [file dirname [info script]] common.tcl]

# TIMING ECO
# The routed database is extracted, and the last setup, hold, slew and
# load misses are mended with routing kept where it still serves. Each
# round reroutes and extracts again, and a round that loses is taken back.
load_checkpoint route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# The first look goes by sign-off's own parasitics where a sign-off run of
# this layout left them (ECO_PARASITICS), else by the flow's extraction.
set signoff_parasitics ""
if {[info exists ::env(ECO_PARASITICS)]} {
  set signoff_parasitics $::env(ECO_PARASITICS)
}
if {$signoff_parasitics ne "" && [file exists [file join $signoff_parasitics SS.spef]]} {
  read_spef -corner slow [file join $signoff_parasitics SS.spef]
  read_spef -corner fast [file join $signoff_parasitics FF.spef]
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}

proc report_routed {tag} {
  global results
  set file [file join $results $tag.timing.rpt]
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

report_routed eco_before
repair_routed $eco_setup_margin $eco_hold_margin $rules
report_routed eco
report_clock_arrivals eco
save_checkpoint eco
