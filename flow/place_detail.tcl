source [file join [file dirname [info script]] common.tcl]

load_checkpoint scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches gets a buffer of its own, scan outputs included
# now that the chains are stitched. A top port that lies on its partition's
# pin keeps no buffer: the partition's own port buffer stands right behind
# it, and a buffer in the band would draw the wire down and back again.
set block [ord::get_db_block]
set on_partitions {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set only_blocks 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      set only_blocks 0
    }
  }
  if {$only_blocks} {
    lappend on_partitions [$bterm getName]
  }
}
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers {}
foreach name $on_partitions {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      lappend port_buffers [$inst getName]
    }
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}
# Repairs leave these nets alone: a hold buffer on one would stand in the
# band or the column, far from both of its pins.
foreach name $on_partitions {
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}
puts "ports on partition pins left without a buffer: [llength $on_partitions]"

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
