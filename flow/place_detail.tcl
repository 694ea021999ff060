source [file join [file dirname [info script]] common.tcl]

load_checkpoint scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches gets a buffer of its own, scan outputs included
# now that the chains are stitched. Legalizing puts the buffers of the
# register-file and L2 ports in the edge rows beside their pins.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# REPAIR AND LEGALIZE
# The chains add a load to every flop output, so slew and fanout are
# repaired once more before legalizing.
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
report_placed_timing placed
report_design_area
report_cell_usage > [file join $results placed.cells.rpt]
save_checkpoint placed
write_verilog [file join $results placed.v]
