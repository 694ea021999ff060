set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

# The script that sources this file names its check in check_name.
proc result {passed text} {
  global check_name mode corner failures
  puts [format "%s %s %s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $check_name $mode $corner $text]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# INPUTS
set mode [setting MODE func]
set corner [setting CORNER slow]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set out [setting OUT_DIR [file join $root build checks flat $mode.$corner]]
file mkdir $out
set top segment_lsu
set partitions {u_slice0 lane_slice u_slice1 lane_slice u_slice2 lane_slice u_slice3 lane_slice u_memory_port memory_port}
set netlists {}
set parasitics {}
foreach level {segment_lsu lane_slice memory_port} {
  dict set netlists $level [setting NETLIST_$level [file join $root build $level final $level.v]]
  dict set parasitics $level [setting SPEF_$level [file join $root build $level final $level.spef]]
}
set sdc [setting SDC [file join $root constraints $top.$mode.sdc]]
set corner_codes {slow SS fast FF}
set missing {}
if {![dict exists $corner_codes $corner] || $mode ni {func shift}} {
  lappend missing "mode $mode or corner $corner (func or shift, slow or fast)"
}
foreach file [concat [dict values $netlists] [dict values $parasitics] [list $sdc]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  result 0 "inputs: missing [join $missing {, }]"
  finish
}

# LIBRARIES
set code [dict get $corner_codes $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# NETLISTS AND PARASITICS
# The top's parasitics go first: each partition's are then joined to them at
# its pins. Read the other way round, the nets that cross a partition's
# boundary lose the wires inside it.
foreach level {segment_lsu lane_slice memory_port} {
  read_verilog [dict get $netlists $level]
}
with_output_to_variable link_report [list link_design $top]
set unknown {}
foreach {-> cell} [regexp -all -inline {module (\S+) not found} $link_report] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend unknown $cell
  }
}
if {[llength $unknown] > 0} {
  result 0 "netlists: no timing view for [join [lsort -unique $unknown] {, }]"
  finish
}

proc read_parasitics {} {
  global parasitics partitions top
  read_spef [dict get $parasitics $top]
  foreach {instance level} $partitions {
    read_spef -path $instance [dict get $parasitics $level]
  }
}
read_parasitics

# CONSTRAINTS
# The clock trees are built, so the budgets count from the registers' mean
# arrival, which the constraints take from the flat design.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which leaves the registers behind every gate untimed in shift mode.
# There scan_en is left free instead, so the session times every path at the
# shift period, the functional ones too, which asks more than shift needs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
# The partitions' constraints derate their typical-only macros by 10 %,
# which the top's leave out because the top holds none itself.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
# Port loads set by the constraints count only once the parasitics are read again.
read_parasitics

# CLOCK ARRIVALS
# Clock pins of every flop, macros and clock gates left out, and the early
# and late arrival of the rising clock at each.
# Spare flops have their clock pins tied low, so they are counted apart,
# but for those that an ECO plan (ECO_PLAN) puts to use.
proc used_spares {} {
  set used {}
  if {![info exists ::env(ECO_PLAN)] || $::env(ECO_PLAN) eq ""} {
    return $used
  }
  set handle [open $::env(ECO_PLAN)]
  foreach line [split [read $handle] \n] {
    set name [lindex [split $line \t] 0]
    if {[string match spare_* $name]} {
      lappend used $name
    }
  }
  close $handle
  if {[llength $used] == 0} {
    error "ECO plan $::env(ECO_PLAN) names no spare"
  }
  return [lsort -unique $used]
}

proc flop_clock_pins {} {
  set pins {}
  set ::spare_flops 0
  set used [used_spares]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    if {[string match spare_* [get_name $instance]] && [get_name $instance] ni $used} {
      incr ::spare_flops
    } elseif {![string match fakeregfile_* $cell] && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc flop_clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      lappend arrivals [list [get_full_name $pin] $clock $early $late]
    }
  }
  return $arrivals
}
