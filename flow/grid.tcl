source [file join [file dirname [info script]] common.tcl]

load_checkpoint scan_swap
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$grid_kind eq "block"} {
  # PARTITION GRID
  # M1 and M2 rails, M5 and M6 straps, M6 as the block's supply pins. The M5
  # straps run on over the macros and drop onto their M4 supply stripes.
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  lassign $strap_layers vertical horizontal
  lassign $vertical_strap width spacing offset
  add_pdn_stripe -grid core -layer $vertical -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
  lassign $horizontal_strap width spacing offset
  add_pdn_stripe -grid core -layer $horizontal -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers [list M2 $vertical]
  add_pdn_connect -grid core -layers [list $vertical $horizontal]

  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo $macro_halo
  lassign $vertical_strap width spacing
  add_pdn_stripe -grid macros -layer $vertical -width $width -spacing $spacing -pitch $macro_strap_pitch -offset 0.5
  add_pdn_connect -grid macros -layers [list M4 $vertical]
  add_pdn_connect -grid macros -layers [list $vertical $horizontal]
} else {
  # TOP GRID
  # Rails in the band and the control column reach M7 by via stacks. M7
  # straps cross every partition and land on its M6 supply pins, and M8 and
  # M9 carry the supply over the whole die.
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  lassign $strap_layers drop horizontal vertical
  lassign $vertical_strap width spacing offset
  add_pdn_stripe -grid core -layer $drop -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
  lassign $upper_strap width spacing offset
  add_pdn_stripe -grid core -layer $horizontal -width $width -spacing $spacing -pitch $upper_strap_pitch -offset $offset
  add_pdn_stripe -grid core -layer $vertical -width $width -spacing $spacing -pitch $upper_strap_pitch -offset $offset
  # Wider cut pitches keep the V6 and V8 arrays within the via spacing rules.
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers [list M2 $drop] -cut_pitch 0.078
  add_pdn_connect -grid core -layers [list $drop $horizontal]
  add_pdn_connect -grid core -layers [list $horizontal $vertical] -cut_pitch 0.114

  foreach {master straps} $partition_straps {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master
    if {[llength $straps] > 0} {
      lassign $straps pitch offset
      lassign $vertical_strap width spacing
      add_pdn_stripe -grid $master -layer $drop -width $width -spacing $spacing -pitch $pitch -offset $offset
      add_pdn_connect -grid $master -layers [list $drop $horizontal]
    }
    add_pdn_connect -grid $master -layers [list M6 $drop] -cut_pitch 0.078
  }
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint grid
