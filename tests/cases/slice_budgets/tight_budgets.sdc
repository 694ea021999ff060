create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]

# Every port takes 1000 ps outside, which leaves 34.67 ps inside the slice.
set_input_delay -clock clk -max 1000 [get_ports {*}]
set_output_delay -clock clk -max 1000 [get_ports {*}]
