set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)

source [file join $flow_dir outline.tcl]
source [file join $flow_dir $level.tcl]

# A trial run may change settings from a file of its own.
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}

set_thread_count $::env(THREADS)

# Procedures for the steps that need the tool's own commands.
source $::env(PNR_HOOKS)

# Cell and macro views of one corner, or of several (slow, typical, fast)
# in one session. Macro views come last, so the standard cells set the
# units. A partition's view is named after its corner; the fakeregfile has
# one view, which serves every corner.
set corner_codes {slow SS typical TT fast FF}

proc read_timing_views {{corners slow}} {
  global platform macro_libs corner_codes
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set code [dict get $corner_codes $corner]
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach vt {R L SL} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$release.lib.gz
      }
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
    }
    foreach file $macro_libs {
      read_liberty {*}$option [string map [list _slow.lib _$corner.lib] $file]
    }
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
  # Margins that only the flow's repairs take, never the views.
  if {[info exists ::flow_constraints] && ![info exists ::writing_views]} {
    read_sdc $::flow_constraints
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

# Stages behind the clock tree read the constraints with the tree built,
# so port budgets count from the registers' mean clock arrival.
proc load_checkpoint {stage {corners slow}} {
  global results
  read_db [file join $results $stage.odb]
  read_timing_views $corners
  if {$stage ni {floorplan scan_swap grid place_global scan_stitch placed}} {
    set ::clock_tree_built 1
  }
  read_constraints
  apply_tool_settings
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

# CLOCK ARRIVALS
# Latency of every register clock pin of a clock at one corner, midway
# between early and late, from the same measure that sets the port budgets.
# A hardened block counts with the latency inside it, which its timing view
# gives as the clock tree path of its clock pin.
proc clock_sinks {clock corner} {
  set ::clock_tree_built 1
  set found [::clock_arrival::sinks $clock]
  set sinks {}
  if {[dict exists $found $corner]} {
    dict for {pin time} [dict get $found $corner] {
      dict set sinks [get_full_name $pin] $time
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set inside [block_clock_latency [$master getName] $corner]
    if {$inside eq ""} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/clk]
    if {[llength $pin] == 0} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\([get_name [get_clocks $clock]] \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      dict set sinks [$inst getName]/clk [expr {($early + $late) / 2.0 + $inside}]
    }
  }
  return $sinks
}

proc block_clock_latency {master corner} {
  global macro_libs
  foreach file $macro_libs {
    if {[file tail $file] ne "${master}_slow.lib"} {
      continue
    }
    set handle [open [string map [list _slow.lib _$corner.lib] $file]]
    set text [read $handle]
    close $handle
    # The views tabulate the clock tree path against the clock pin's slew;
    # the third entry stands for the slews that the top's tree gives.
    set times {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
      if {$at < 0} {
        continue
      }
      if {[regexp {values\(\s*"([^"]+)"} [string range $text $at end] -> row]} {
        set entries [split [string map {" " ""} $row] ,]
        lappend times [lindex $entries [expr {min(2, [llength $entries] - 1)}]]
      }
    }
    if {[llength $times] == 2} {
      return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  return ""
}

# Earliest, mean and latest sink of each clock at each corner, into a
# report of its own and the log.
proc report_clock_arrivals {tag {clocks {}} {corners {slow fast}}} {
  global results
  if {[llength $clocks] == 0} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
  }
  set file [open [file join $results $tag.clock.rpt] w]
  set summary {}
  foreach corner $corners {
    foreach clock $clocks {
      set sinks [clock_sinks $clock $corner]
      if {[dict size $sinks] == 0} {
        continue
      }
      set times [lsort -real [dict values $sinks]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set earliest [lindex [lsort -real -stride 2 -index 1 $sinks] 0]
      set latest [lindex [lsort -real -stride 2 -index 1 $sinks] end-1]
      set line [format "%-8s %-9s sinks %6d  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps  (earliest %s, latest %s)" \
        $corner $clock [llength $times] [lindex $times 0] $mean [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] $earliest $latest]
      puts $file $line
      puts "clock: $line"
      dict set summary $corner $clock [list [lindex $times 0] $mean [lindex $times end]]
      foreach pin [dict keys $sinks] {
        if {[string match */clk $pin]} {
          puts $file [format "    block pin %-24s %6.1f ps with its inner tree" $pin [dict get $sinks $pin]]
        }
      }
    }
  }
  close $file
  return $summary
}

# PINS CLEAR OF THE STRAPS
# The supply straps drop by via stacks onto the rails along the die's
# edges, and a pin beside such a stack leaves the router no legal way in.
# Each pair of vertical straps closes its stretch of the north and south
# edges to pins, and each pair of horizontal straps its stretch of the
# west and east edges.
proc strap_exclusions {} {
  global die_size strap_pitch vertical_strap
  lassign $die_size width height
  set clearance 0.25
  set options {}
  set pairs [list $vertical_strap {top bottom} $width]
  if {[info exists ::horizontal_strap]} {
    lappend pairs $::horizontal_strap {left right} $height
  }
  foreach {strap edges length} $pairs {
    lassign $strap strap_width spacing offset
    for {set at $offset} {$at < $length} {set at [expr {$at + $strap_pitch}]} {
      set begin [format %.3f [expr {max(0.0, $at - $clearance)}]]
      set end [format %.3f [expr {min($length, $at + 2 * $strap_width + $spacing + $clearance)}]]
      foreach edge $edges {
        lappend options -exclude $edge:$begin-$end
      }
    }
  }
  return $options
}

# NETS BEHIND PORT BUFFERS
# The nets that the input buffers of the given ports drive.
proc port_trunks {ports} {
  set nets {}
  foreach port $ports {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets {*}[get_nets -of_objects $output]
      }
    }
  }
  return $nets
}
