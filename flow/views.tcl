source [file join [file dirname [info script]] common.tcl]

# PARTITION VIEWS
# One corner a session, or the models take the slow corner's delays. The
# timing model is written without the SDC's driving cell on the inputs,
# which would otherwise be counted into every arc and again by the top.
set corner $::env(VIEW_CORNER)
set writing_views 1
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
  set lef [file join $views $level.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The obstructions end at the block's edge. Drawn a little beyond it,
  # they cover the way into every edge pin from the side, and the top's
  # router then reaches the pins from above, through the block's own
  # layers. The block's wires keep half a spacing off its edge.
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  lassign [regexp -inline {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines]] -> width height
  set clipped {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
  # Layers left open to the top keep only the supply straps, which the
  # exact abstract gives as pin shapes and as obstructions over each pair.
  # The stage fails if the partition has anything else on them.
  if {[info exists top_routing_layers]} {
    set exact [file join $views $level.exact.lef]
    write_abstract_lef $exact
    set file [open $exact]
    set exact_lines [split [read $file] "\n"]
    close $file
    file delete $exact
    set section ""
    set layer ""
    set bands {}
    set obstructions {}
    foreach line $exact_lines {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set section $pin }
      if {[regexp {^\s*OBS\s*$} $line]} { set section OBS }
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { continue }
      if {$layer ni $top_routing_layers || ![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        continue
      }
      if {$section in {VDD VSS}} {
        lappend bands [list $y0 $y1]
      } elseif {$section eq "OBS"} {
        lappend obstructions [list $layer $line $y0 $y1]
      } else {
        error "$level: pin $section has a shape on $layer, which the top routes over"
      }
    }
    # Merge the straps of each pair: their gap is one spacing.
    set merged {}
    foreach band [lsort -real -index 0 $bands] {
      lassign $band y0 y1
      if {[llength $merged] > 0 && $y0 <= [lindex $merged end 1] + 0.1} {
        lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
      } else {
        lappend merged [list $y0 $y1]
      }
    }
    set strays 0
    foreach obstruction $obstructions {
      lassign $obstruction layer line y0 y1
      set covered 0
      foreach band $merged {
        if {$y0 >= [lindex $band 0] - 0.05 && $y1 <= [lindex $band 1] + 0.05} { set covered 1 }
      }
      if {!$covered} { incr strays }
    }
    if {$strays > 0} {
      error "$level: $strays shapes besides the supply straps on $top_routing_layers, which the top routes over"
    }
    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
      if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in $top_routing_layers}]
        if {$skip} {
          lappend kept $line
          foreach obstruction $obstructions {
            if {[lindex $obstruction 0] eq $layer} { lappend kept [lindex $obstruction 1] }
          }
          # Near the edges with pins the layer stays closed, so that the
          # top reaches each pin from the side and not from above.
          lappend kept "     RECT  0 0 $width $top_routing_edge ;"
          lappend kept "     RECT  0 [expr {$height - $top_routing_edge}] $width $height ;"
          continue
        }
      }
      if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
      if {!$skip} { lappend kept $line }
    }
    set file [open $lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    puts "abstract: [join $top_routing_layers] open to the top over $level"
  }
}
write_timing_model -library_name ${level}_$corner [file join $views ${level}_$corner.lib]
