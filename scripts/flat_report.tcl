set check_name flat_report
source [file join [file dirname [info script]] flat_session.tcl]

# FIGURES FROM THE FLAT ASSEMBLY
# A report, not a check: it prints the figures that the port budgets and the
# integration notes quote, and fails only when it cannot measure one.
#
# 1. Partition inputs. For each partition instance and group of its input
#    pins: the earliest arrival at the cells behind the pins, counted from
#    the instance's mean flop clock arrival (the reference of its budgets),
#    and the least hold slack of the flat paths through the pins.
# 2. Register-to-register paths between clk and axi_aclk, each way: least
#    setup and hold slack.

set groups {
  lane_slice {
    rf_inputs {rf_wr_ready rf_rd_valid rf_rd_data*}
    scan_in {scan_in*}
    scan_en {scan_en}
    band_inputs {rst_n rd_* wr_*}
  }
  memory_port {
    l2_inputs {l2_rd_valid l2_rd_data* l2_req_ready}
    scan_in {scan_in*}
    scan_en {scan_en}
    band_inputs {rst_n op_* fill_pop st_* cfg_read_limit*}
  }
}

proc fail {text} {
  result 0 $text
  finish
}

# Mean clock arrival of each instance's own flops.
set sums {}
foreach row [flop_clock_arrivals [flop_clock_pins]] {
  lassign $row pin clock early late
  set instance [lindex [split $pin /] 0]
  if {$clock eq "clk"} {
    dict lappend sums $instance [expr {($early + $late) / 2.0}]
  }
}

# Leaf input pins on the net inside the instance that a partition pin joins.
proc inside_loads {pin} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {[llength $net] == 0} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc report {text} {
  global mode corner
  puts "REPORT flat_report $mode $corner $text"
}

proc least {values} {
  return [tcl::mathfunc::min {*}$values]
}

set table [open [file join $out flat_report.tsv] w]
puts $table "section\titem\tgroup\tpins\tearliest_ps\tearliest_pin\thold_slack_ps\tsetup_slack_ps"
foreach {instance level} $partitions {
  if {![dict exists $sums $instance]} {
    fail "$instance: no flop clock arrivals"
  }
  set values [dict get $sums $instance]
  set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach {group patterns} [dict get $groups $level] {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern -filter "direction == input"] {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      fail "$instance $group: no pins match $patterns"
    }
    set earliest ""
    set earliest_pin ""
    set loads {}
    foreach pin $pins {
      foreach load [inside_loads $pin] {
        lappend loads $load
        foreach edge {rise fall} {
          set value [get_property $load arrival_min_$edge]
          if {[string is double -strict $value] && abs($value) < 1e9
              && ($earliest eq "" || $value < $earliest)} {
            set earliest $value
            set earliest_pin [get_full_name $pin]
          }
        }
      }
    }
    set ends [find_timing_paths -path_delay min -through $loads -group_path_count 1 -sort_by_slack]
    if {$earliest eq "" || [llength $ends] == 0} {
      fail "$instance $group: no timed path through [llength $pins] pins"
    }
    set hold [least [lmap end $ends {get_property -object_type path_end $end slack}]]
    set early [expr {$earliest - $reference}]
    puts $table [format "inputs\t%s\t%s\t%d\t%.1f\t%s\t%.1f\t" $instance $group [llength $pins] $early $earliest_pin $hold]
    report [format "%s %s: %d pins, earliest arrival %.1f ps from the mean clock (%s), least hold slack %.1f ps" \
      $instance $group [llength $pins] $early $earliest_pin $hold]
  }
}

if {$mode eq "func"} {
  foreach {from to} {clk axi_aclk axi_aclk clk} {
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
                  -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        fail "$from to $to: no $side path"
      }
      set end [lindex $ends 0]
      foreach candidate $ends {
        if {[get_property -object_type path_end $candidate slack] < [get_property -object_type path_end $end slack]} {
          set end $candidate
        }
      }
      dict set slacks $side [get_property -object_type path_end $end slack]
      dict set paths $side "[get_full_name [get_property -object_type path_end $end startpoint]] -> [get_full_name [get_property -object_type path_end $end endpoint]]"
      report_checks -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay $side -digits 1 \
        -fields {slew cap fanout} > [file join $out crossing_${from}_${to}_$side.rpt]
    }
    puts $table [format "crossing\t%s -> %s\t\t\t\t\t%.1f\t%.1f" $from $to [dict get $slacks min] [dict get $slacks max]]
    report [format "%s to %s: setup slack %.1f ps (%s), hold slack %.1f ps (%s)" $from $to \
      [dict get $slacks max] [dict get $paths max] [dict get $slacks min] [dict get $paths min]]
  }
}
close $table
finish
