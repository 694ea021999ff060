set check_name slice_budgets
source [file join [file dirname [info script]] flat_session.tcl]

# BUDGETS
# The slice's own constraints are read by a stub interpreter that records
# the clock, the setup uncertainty and every -max port delay.
set budget_file [setting BUDGET_SDC [file join $root constraints lane_slice.func.sdc]]
set reader [interp create]
$reader eval {
  set period ""
  set uncertainty ""
  set delays {}
  proc value_of {words option} {
    set index [lsearch -exact $words $option]
    return [expr {$index < 0 ? "" : [lindex $words $index+1]}]
  }
  proc create_clock {args} {
    set ::period [value_of $args -period]
  }
  proc set_clock_uncertainty {args} {
    if {"-setup" in $args} {
      set ::uncertainty [value_of $args -setup]
    }
  }
  proc record {direction words} {
    set delay [value_of $words -max]
    if {$delay ne ""} {
      foreach pattern [lindex $words end] {
        lappend ::delays $direction $pattern $delay
      }
    }
  }
  proc set_input_delay {args} {
    record input $args
  }
  proc set_output_delay {args} {
    record output $args
  }
  proc get_ports {patterns} {
    return $patterns
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  foreach command {source all_clocks current_design get_lib_cells set_timing_derate set_max_transition
                   set_max_fanout set_driving_cell set_load all_inputs all_outputs} {
    proc $command {args} {}
  }
}
set failed [catch {
  set handle [open $budget_file]
  $reader eval [read $handle]
  close $handle
} message]
set period [$reader eval {set period}]
set uncertainty [$reader eval {set uncertainty}]
set delays [$reader eval {set delays}]
if {$failed || $period eq "" || $uncertainty eq "" || [llength $delays] == 0} {
  result 0 "budgets: [file tail $budget_file] unreadable ([expr {$failed ? $message : {no clock or port delays}}])"
  finish
}

# As in the constraints, the last delay set on a port holds.
proc port_delay {direction port} {
  global delays
  set found ""
  foreach {kind pattern delay} $delays {
    if {$kind eq $direction && [string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} {
      set found $delay
    }
  }
  return $found
}

# MEAN CLOCK ARRIVAL
# Budgets count from the mean arrival at the slice's own flops, at each
# placement.
set mean {}
foreach row [flop_clock_arrivals [flop_clock_pins]] {
  lassign $row pin clock early late
  set instance [lindex [split $pin /] 0]
  if {$clock eq "clk" && [string match u_slice* $instance]} {
    dict lappend mean $instance [expr {($early + $late) / 2.0}]
  }
}

# TIMES AT THE PORTS
# Worst late arrival and slack over every path through a pin, for a rising
# and a falling signal. A pin without a constrained path gives none.
proc late {pin kind edge} {
  if {[sta::object_type $pin] eq "Port"} {
    # Ports have no such property, so an input port's arrival is read from its report.
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set value ""
    foreach {-> rise fall} [regexp -all -inline {\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $text] {
      set time [set $edge]
      if {[string is double -strict $time] && ($value eq "" || $time > $value)} {
        set value $time
      }
    }
    return $value
  }
  set value [get_property $pin ${kind}_max_$edge]
  return [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}]
}

# The leaf pins on the net that a partition pin joins, outside or inside
# it. A net that runs straight between two partitions is driven from inside
# the other one.
proc outside_driver {pin} {
  set net [get_nets -of_objects $pin]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports] > 0} {
    return [lindex $ports 0]
  }
  foreach other [get_pins -of_objects $net -filter "direction == output"] {
    if {[sta::Pin_is_hierarchical $other]} {
      return [inside_pins $other output]
    }
    return $other
  }
  return ""
}

proc inside_pins {pin direction} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {[llength $net] == 0} {
    return ""
  }
  return [get_pins -of_objects $net -filter "direction == $direction"]
}

# The part of the worst path inside the slice. An input's time is taken
# from the driver of the net, as timing reports give it for a hierarchical
# pin, so the wire across the boundary counts inside the slice; an output's
# runs to its driver inside, so that wire counts outside.
proc inside_time {pin direction reference delay allowed} {
  set worst ""
  if {$direction eq "input"} {
    set driver [outside_driver $pin]
    if {$driver eq ""} {
      return ""
    }
    foreach load [inside_pins $pin input] {
      foreach edge {rise fall} {
        set slack [late $load slack $edge]
        set start [late $driver arrival $edge]
        if {$slack eq "" || $start eq ""} {
          continue
        }
        # The budget's margin is the path's slack with the part outside
        # replaced by the input delay.
        set time [expr {$allowed - ($slack + $start - $reference - $delay)}]
        if {$worst eq "" || $time > $worst} {
          set worst $time
        }
      }
    }
  } else {
    foreach driver [inside_pins $pin output] {
      foreach edge {rise fall} {
        set arrival [late $driver arrival $edge]
        if {$arrival eq "" || [late $driver slack $edge] eq ""} {
          continue
        }
        set time [expr {$arrival - $reference}]
        if {$worst eq "" || $time > $worst} {
          set worst $time
        }
      }
    }
  }
  return $worst
}

set table [open [file join $out slice_budgets.tsv] w]
puts $table "instance\tport\tdirection\tinside_ps\tallowed_ps\tspare_ps"
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $mean $instance]} {
    result 0 "$instance: no flop clock arrivals"
    continue
  }
  set values [dict get $mean $instance]
  set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach direction {input output} {
    set checked 0
    set untimed {}
    set over 0
    set worst ""
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk"} {
        continue
      }
      set delay [port_delay $direction $port]
      if {$delay eq ""} {
        result 0 "$instance $port: no budget in [file tail $budget_file]"
        continue
      }
      set allowed [expr {$period - $uncertainty - $delay}]
      set time [inside_time $pin $direction $reference $delay $allowed]
      if {$time eq ""} {
        lappend untimed $port
        continue
      }
      incr checked
      set spare [expr {$allowed - $time}]
      puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $instance $port $direction $time $allowed $spare]
      if {$spare < 0} {
        incr over
      }
      if {$worst eq "" || $spare < [lindex $worst 2]} {
        set worst [list $port $time $spare $allowed]
      }
    }
    if {$worst eq ""} {
      result 0 "$instance ${direction}s: no timed path through any port"
      continue
    }
    lassign $worst port time spare allowed
    result [expr {$over == 0}] [format "%s %ss: %d ports, worst %s %.1f ps inside against %.1f ps allowed (%.1f ps spare), %d ports over budget, %d ports without a timed path%s" \
      $instance $direction $checked $port $time $allowed $spare $over [llength $untimed] \
      [expr {[llength $untimed] ? " ([join [lrange $untimed 0 3] {, }])" : ""}]]
  }
}
close $table

finish
