source [file join [file dirname [info script]] common.tcl]

# PARTITION VIEWS
# One corner a session, or the models take the slow corner's delays. The
# timing model is written without the SDC's driving cell on the inputs,
# which would otherwise be counted into every arc and again by the top.
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_SOURCE)
read_db [file join $results $source_stage.odb]
read_timing_views $corner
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

# Behind the tree the clock is propagated and the model carries the
# partition's own latency.
if {$source_stage ni {placed}} {
  set ::clock_tree_built 1
}
read_constraints
if {$source_stage in {route eco final}} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
write_timing_model -library_name ${level}_$corner [file join $views ${level}_$corner.lib]
