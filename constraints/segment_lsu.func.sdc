# CLOCKS
# axi_aclk is the core's divide-by-two of clk, delivered on its own port with the same origin, so every
# crossing between the two is timed as an ordinary path.
create_clock -name clk -period 1066.67 [get_ports clk]
create_clock -name axi_aclk -period 2133.34 -waveform {0 1066.67} [get_ports axi_aclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ELECTRICAL
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival axi_aclk]

# L2 read and request, south edge
set l2_inputs [get_ports {l2_rd_valid l2_rd_data[*] l2_req_ready}]
set l2_outputs [get_ports {l2_rd_credit l2_req_valid l2_req_write l2_req_addr[*] l2_req_wdata[*] l2_req_wmask[*]}]
set_input_delay {*}$core -max 580 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 530 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Register-file ports, north edge
set rf_inputs [get_ports {rf_wr*_ready rf_rd*_valid rf_rd*_data[*]}]
set rf_outputs [get_ports {rf_wr*_valid rf_wr*_data[*] rf_wr*_strb[*] rf_rd*_ready}]
set_input_delay {*}$core -max 430 $rf_inputs
set_input_delay {*}$core -min 0 $rf_inputs
set_output_delay {*}$core -max 430 $rf_outputs
set_output_delay {*}$core -min 0 $rf_outputs

# Micro-op issue and completion, west edge
set uop_inputs [get_ports {uop_issue_valid uop_issue_data[*] uop_done_ready}]
set uop_outputs [get_ports {uop_issue_ready uop_done_valid uop_done_data[*]}]
set_input_delay {*}$core -max 480 $uop_inputs
set_input_delay {*}$core -min 0 $uop_inputs
set_output_delay {*}$core -max 480 $uop_outputs
set_output_delay {*}$core -min 0 $uop_outputs

# Reset and scan of the core domain, west edge
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 580 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 530 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite and its reset, west edge
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$config -max 750 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 750 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# Scan chain 11 holds the configuration domain's flops.
set_input_delay {*}$config -max 580 [get_ports {scan_in[11]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$config -max 530 [get_ports {scan_out[11]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[11]}]
