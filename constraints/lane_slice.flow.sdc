# Read by the layout flow after the functional constraints, never by sign-off.
# In flat timing of the assembly, hold from the top's ports into the slice
# (register file and scan inputs) reads about 15 ps worse than in the slice
# alone: the slice's clock comes through the top's tree, so the derate acts on
# a longer clock path. The flow therefore repairs these inputs for data that
# change 20 ps early.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set rf_inputs [get_ports {rf_wr_ready rf_rd_valid rf_rd_data[*]}]
set_input_delay {*}$core -max 490 $rf_inputs
set_input_delay {*}$core -min -20 $rf_inputs
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 730 $scan_inputs
set_input_delay {*}$core -min -20 $scan_inputs

# The top loads the band outputs with up to 20 fF of wire and gates, against
# the 4 fF of the budget, and the flat check counts the last top wire into an
# input inside the slice. The flow sizes for both, so that every flat path
# through a band port stays within the port's budget.
set band_inputs [get_ports {rst_n rd_valid rd_row[*] rd_unzip rd_eew[*] rd_wb rd_strb[*] wr_valid wr_row[*] wr_queue wr_data[*]}]
set band_outputs [get_ports {out_data[*] wb_pop sq_push ev_rf_stall}]
set_input_delay {*}$core -max 764.67 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs
set_load 20 $band_outputs
