source [file join [file dirname [info script]] common.tcl]

# PARTITION VIEWS
# One corner a session, or the models take the slow corner's delays. The
# timing model is written without the SDC's driving cell on the inputs,
# which would otherwise be counted into every arc and again by the top.
set corner $::env(VIEW_CORNER)
read_db [file join $results placed.odb]
read_timing_views [dict get {slow SS typical TT fast FF} $corner]
set views [file join $results views]
file mkdir $views
set source [open $::env(SDC)]
set copy [open [file join $views $level.$corner.sdc] w]
foreach line [split [read $source] "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(SDC) [file join $views $level.$corner.sdc]
read_constraints
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
write_timing_model -library_name ${level}_$corner [file join $views ${level}_$corner.lib]
