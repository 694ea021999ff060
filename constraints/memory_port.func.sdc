# CLOCKS
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The line-buffer macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ELECTRICAL
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# L2 ports take the unit's 580 and 530 ps and 60 ps for the top's port buffer and wire.
set l2_inputs [get_ports {l2_rd_valid l2_rd_data[*] l2_req_ready}]
set l2_outputs [get_ports {l2_rd_credit l2_req_valid l2_req_write l2_req_addr[*] l2_req_wdata[*] l2_req_wmask[*]}]
set_input_delay {*}$core -max 640 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 590 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Band ports give the memory port 200 ps from its clock to an output pin and 280 ps from an input pin to a register.
# cfg_read_limit starts on axi_aclk, whose edges fall on every other clk edge, so it has the same cycle.
set band_inputs [get_ports {rst_n op_valid op_store op_addr[*] op_vl[*] op_lognf[*] op_eew[*] fill_pop st_valid st_data[*] cfg_read_limit[*]}]
set band_outputs [get_ports {fill_ready fill_data[*] st_credit st_done ev_l2_stall}]
set_input_delay {*}$core -max 754.67 $band_inputs
# Every band input starts at a register of the top, whose clock to output alone is over 30 ps at FF.
set_input_delay {*}$core -min 20 $band_inputs
set_output_delay {*}$core -max 834.67 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# Scan ports come from the west edge at the unit's 580 and 530 ps, with 150 ps across the top.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 730 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 680 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
