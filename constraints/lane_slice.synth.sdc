# Read by synthesis in place of lane_slice.func.sdc, which the layout flow, sign-off and the hand-off
# read. Release 2.0's netlist was synthesized with 280 ps from a band input pin to a register and
# 4 fF on every output, and its layout closes the budgets of lane_slice.func.sdc. Synthesis keeps the
# two earlier figures so that the released netlist, and with it the released layout, rebuild
# unchanged; a new implementation of the slice drops this file.
source constraints/lane_slice.func.sdc
set_load 4 [get_ports {out_data[*] wb_pop sq_push ev_rf_stall}]
set_input_delay {*}$core -max 754.67 $band_inputs
