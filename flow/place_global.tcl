source [file join [file dirname [info script]] common.tcl]

load_checkpoint grid
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join $flow_dir spares.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
global_connect
report_placed_timing place_global

# STAGE CHECKS
# Unconstrained endpoints, misplaced macros and cells off the supplies stop
# the flow here, before any time goes into the later stages.
set block [ord::get_db_block]
set faults {}

# Scan inputs stay open until the chains are stitched, so they are left out.
set file [file join $results place_global.setup.rpt]
check_setup -verbose -unconstrained_endpoints > $file
set handle [open $file]
set unconstrained {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match */SI $pin]} {
    lappend unconstrained $pin
  }
}
close $handle
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0] (see $file)"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getName] < [$other getName]
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "stage check: $fault"
  }
  error "$level: [llength $faults] faults after global placement"
}

save_checkpoint place_global
