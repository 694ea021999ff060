# Words: TOP OUT_DIR SDC BLACK_BOXES LIBRARIES MACRO_LIBRARY DONT_USE LEFS FILES..
lassign $argv top out_dir sdc black_boxes libraries macro_library dont_use lefs
set files [lrange $argv 8 end]

file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# The kit's libraries come first because the first file sets the units (ps, fF); the macro's is in ns.
read_liberty {*}$libraries
read_liberty $macro_library
set_dont_use $dont_use
read_lef {*}$lefs

# SOURCES
set rtl_options {}
foreach box $black_boxes {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$files

# REGISTERS
# Registers keep their names and polarity so that the layout and the sign-off checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the registers' mean clock arrival, so every clock reaches its registers at 0 here.
set_clock_latency 0 [all_clocks]

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
