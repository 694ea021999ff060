source [file join [file dirname [info script]] common.tcl]

load_checkpoint eco {slow fast}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# HAND-OFF
# Database and DEF are written ahead of extraction, which drops the
# router's patches.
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
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_arrivals final
report_design_area
report_cell_usage > [file join $results final.cells.rpt]
