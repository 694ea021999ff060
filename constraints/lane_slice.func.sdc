# CLOCKS
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Register-file ports take the unit's 430 ps and 60 ps for the top's port buffer and wire. Their
# data may change 20 ps before the slice's mean clock arrival, because they come almost straight from
# the top's ports while the slice's clock passes the top's tree and its derate.
set rf_inputs [get_ports {rf_wr_ready rf_rd_valid rf_rd_data[*]}]
set rf_outputs [get_ports {rf_wr_valid rf_wr_data[*] rf_wr_strb[*] rf_rd_ready}]
set_input_delay {*}$core -max 490 $rf_inputs
set_input_delay {*}$core -min -20 $rf_inputs
set_output_delay {*}$core -max 490 $rf_outputs
set_output_delay {*}$core -min 0 $rf_outputs

# Band ports give the slice 200 ps from its clock to an output pin and 270 ps from an input pin to a
# register: the top's last wire into the slice counts on the slice's side of the pin in the assembly.
set band_inputs [get_ports {rst_n rd_valid rd_row[*] rd_unzip rd_eew[*] rd_wb rd_strb[*] wr_valid wr_row[*] wr_queue wr_data[*]}]
set band_outputs [get_ports {out_data[*] wb_pop sq_push ev_rf_stall}]
set_input_delay {*}$core -max 764.67 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs
set_output_delay {*}$core -max 834.67 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# Scan ports come from the west edge at the unit's 580 and 530 ps, with 150 ps across the top. Scan
# data may change 20 ps early, as register-file data may. The enable passes the top's buffer tree and
# arrives well after the slice's clock, so it keeps 0.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 730 $scan_inputs
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 680 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
