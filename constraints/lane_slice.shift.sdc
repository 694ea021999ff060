# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds scan_en high, which selects the scan data of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The staging macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ELECTRICAL
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The top loads the band outputs with up to 20 fF of wire and gates.
set_load 20 [get_ports {out_data[*] wb_pop sq_push ev_rf_stall}]

# BUDGETS
# Every port takes the unit's 3 ns shift budget and 150 ps across the top. Register-file and scan
# data may change 20 ps early, as in functional mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3150 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_input_delay {*}$core -min -20 [get_ports {rf_wr_ready rf_rd_valid rf_rd_data[*] scan_in[*]}]
set_output_delay {*}$core -max 3150 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
