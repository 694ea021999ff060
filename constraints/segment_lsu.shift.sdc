# CLOCKS
# Both clock ports run at the 100 MHz shift rate from one tester source.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_aclk -period 10000 [get_ports axi_aclk]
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

# ELECTRICAL
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival axi_aclk]

# Every port of the configuration domain, scan chain 11 included
set config_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[11]}]
set config_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[11]}]
set_input_delay {*}$config -max 3000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 3000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# Every other port, on the core clock
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] l2_rd_valid l2_rd_data[*] l2_req_ready rf_wr*_ready rf_rd*_valid rf_rd*_data[*] uop_issue_valid uop_issue_data[*] uop_done_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] l2_rd_credit l2_req_valid l2_req_write l2_req_addr[*] l2_req_wdata[*] l2_req_wmask[*] rf_wr*_valid rf_wr*_data[*] rf_wr*_strb[*] rf_rd*_ready uop_issue_ready uop_done_valid uop_done_data[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
