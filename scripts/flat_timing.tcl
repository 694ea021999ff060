set check_name flat_timing
source [file join [file dirname [info script]] flat_session.tcl]

# PARASITICS
# A driver that is missing from the parasitics counts only if it has a load
# (unused input ports have none).
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] == 0} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial" || [has_loads $driver]} {
      lappend missing $driver
    }
  }
}
result [expr {[llength $missing] == 0}] [format "parasitics: %d loaded nets not or only partly annotated%s" \
  [llength $missing] [expr {[llength $missing] ? ", such as [join [lrange $missing 0 2] {, }]" : ""}]]

# SLACK
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    result 0 "$check: no constrained path"
    continue
  }
  # Each path group gives its own worst end, so the least slack is taken
  # over all of them. Path ends last only until the next search, so their
  # figures are taken first.
  set slack ""
  foreach candidate $ends {
    set candidate_slack [get_property -object_type path_end $candidate slack]
    if {$slack eq "" || $candidate_slack < $slack} {
      set slack $candidate_slack
      set start [get_full_name [get_property -object_type path_end $candidate startpoint]]
      set end [get_full_name [get_property -object_type path_end $candidate endpoint]]
    }
  }
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set report [file join $out $check.rpt]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
  result [expr {$slack >= 0 && $failing == 0}] [format "%s: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints, worst path %s -> %s (%s)" \
    $check $slack [total_negative_slack -$side] $failing $start $end [file tail $report]]
}

# CLOCK ARRIVALS
# A flop that no clock reaches is left out of every check above. The
# clock targets are judged on the functional sessions from this file.
set pins [flop_clock_pins]
set arrivals [flop_clock_arrivals $pins]
set reached [llength [lsort -unique [lmap row $arrivals {lindex $row 0}]]]
set file [open [file join $out clock_arrivals.tsv] w]
puts $file "pin\tclock\tearly_ps\tlate_ps"
foreach row $arrivals {
  puts $file [join $row "\t"]
}
close $file
result [expr {$reached > 0 && $reached == [llength $pins]}] \
  "clocks: $reached of [llength $pins] flops reached by a clock, arrivals in clock_arrivals.tsv ($::spare_flops spare flops tied off)"

# FUNCTIONAL PATHS
# Functional mode times the scan inputs and the scan links as ordinary
# paths, and one of them can be the worst. The worst path that starts at
# no scan port and ends at no scan input of a flop is given beside it.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in* scan_en}]
  set_false_path -to [get_pins -hierarchical */SI]
  foreach {check side} {setup max hold min} {
    set slack ""
    foreach candidate [find_timing_paths -path_delay $side -group_path_count 1] {
      set candidate_slack [get_property -object_type path_end $candidate slack]
      if {$slack eq "" || $candidate_slack < $slack} {
        set slack $candidate_slack
        set start [get_full_name [get_property -object_type path_end $candidate startpoint]]
        set end [get_full_name [get_property -object_type path_end $candidate endpoint]]
      }
    }
    if {$slack eq ""} {
      result 0 "functional $check: no constrained path"
      continue
    }
    set report [file join $out functional_$check.rpt]
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
    result [expr {$slack >= 0}] [format "functional %s: worst slack %.1f ps, worst path %s -> %s (%s)" \
      $check $slack $start $end [file tail $report]]
  }
}

finish
