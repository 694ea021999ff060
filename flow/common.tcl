set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)

source [file join $flow_dir outline.tcl]
source [file join $flow_dir $level.tcl]

set_thread_count $::env(THREADS)

# Cell and macro views, at the slow corner but for partition views. Macro
# views come last, so the standard cells set the units.
proc read_timing_views {{corner SS}} {
  global platform macro_libs
  foreach vt {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach file $macro_libs {
    read_liberty $file
  }
}

proc read_physical_views {} {
  global platform macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file $macro_lefs {
    read_lef $file
  }
}

# Object queries are watched while the constraints are read, and a pattern
# that matches nothing stops the stage.
proc read_constraints {} {
  global platform
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  set ::unmatched_patterns {}
  foreach query $queries {
    rename $query ::flow_plain_$query
    proc $query {args} "strict_query $query {*}\$args"
  }
  set failed [catch {read_sdc $::env(SDC)} message]
  foreach query $queries {
    rename $query {}
    rename ::flow_plain_$query $query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched_patterns] > 0} {
    error "constraints name objects that do not exist: [join $::unmatched_patterns {, }]"
  }
  source $platform/setRC.tcl
}

proc strict_query {query args} {
  set options {}
  set patterns {}
  set check 1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -glob -- $word {
      -quiet { set check 0 }
      -of_objects { set check 0; incr i }
      -filter - -hsc { lappend options $word [lindex $args [incr i]] }
      -* { lappend options $word }
      default { lappend patterns {*}$word }
    }
  }
  if {$check} {
    foreach pattern $patterns {
      if {[llength [::flow_plain_$query -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched_patterns "$query $pattern"
      }
    }
  }
  return [::flow_plain_$query {*}$args]
}

proc load_checkpoint {stage} {
  global results
  read_db [file join $results $stage.odb]
  read_timing_views
  read_constraints
}

proc save_checkpoint {stage} {
  global results
  write_db [file join $results $stage.odb]
  write_def [file join $results $stage.def]
}

proc report_placed_timing {tag} {
  global results
  estimate_parasitics -placement
  set file [file join $results $tag.timing.rpt]
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
