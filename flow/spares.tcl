# SPARE CELLS
# Groups of spare gates and flops on the grid of flow/spares/<level>.tsv,
# each cell named spare_<level>_g<NN>_<kind>. Inputs go to the group's own
# tie-low cell and outputs stay open. They are placed FIXED and kept from
# the resizer before global placement, so no later stage moves, sizes or
# uses them, and the flops stay off the clock tree and the chains.

proc read_table {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

set block [ord::get_db_block]
set spare_dir [file join $flow_dir spares]
set kinds [read_table [file join $spare_dir kinds.tsv]]
if {![info exists spare_plan]} {
  set spare_plan [file join $spare_dir $level.tsv]
}
set regions [read_table $spare_plan]

# FREE SITES
# Intervals taken on each row height by fixed cells, macros and hard
# blockages. Rows are cut around macros, so a row segment bounds a group too.
set row_height 0
array set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  set row_origin [$box xMin]
}
set row_ys [lsort -integer [array names row_segments]]

array set taken {}
proc take {xmin ymin xmax ymax} {
  global taken row_height row_ys
  foreach y $row_ys {
    if {$y < $ymax && $y + $row_height > $ymin} {
      lappend taken($y) [list $xmin $xmax]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc is_free {y xmin xmax} {
  global taken row_segments
  set inside 0
  foreach segment $row_segments($y) {
    lassign $segment low high
    if {$xmin >= $low && $xmax <= $high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists taken($y)]} {
    foreach interval $taken($y) {
      lassign $interval low high
      if {$xmin < $high && $low < $xmax} {
        return 0
      }
    }
  }
  return 1
}

# GROUPS
# A group's cells fill two rows next to its centre, each about half of the
# group's width, at the first free place found moving out from the centre.
set db [ord::get_db]
set masters {}
set total_width 0
foreach kind $kinds {
  set master [$db findMaster [dict get $kind master]]
  if {$master eq "NULL"} {
    error "$level: no master [dict get $kind master] for the spare [dict get $kind kind]"
  }
  lappend masters [list [dict get $kind kind] $master]
  incr total_width [$master getWidth]
}
set first_row {}
set second_row {}
set width 0
foreach entry $masters {
  if {$width < $total_width / 2} {
    lappend first_row $entry
    incr width [[lindex $entry 1] getWidth]
  } else {
    lappend second_row $entry
  }
}
set span $width
set search [expr {round([ord::microns_to_dbu 20.0]) / $site_width}]

set group 0
set placed 0
foreach area $regions {
  dict with area {
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set name [format "spare_%s_g%02d" $level $group]
        set centre_x [expr {round([ord::microns_to_dbu [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]])}]
        set centre_y [expr {round([ord::microns_to_dbu [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]])}]

        set pairs {}
        foreach y $row_ys {
          if {[info exists row_segments([expr {$y + $row_height}])]} {
            lappend pairs [list [expr {abs($y + $row_height - $centre_y)}] $y]
          }
        }
        set start_x [expr {$row_origin + ($centre_x - $span / 2 - $row_origin) / $site_width * $site_width}]
        set found {}
        foreach pair [lsort -integer -index 0 $pairs] {
          set y [lindex $pair 1]
          for {set step 0} {$step <= 2 * $search && $found eq ""} {incr step} {
            set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
            set x [expr {$start_x + $offset}]
            if {[is_free $y $x [expr {$x + $span}]] && [is_free [expr {$y + $row_height}] $x [expr {$x + $span}]]} {
              set found [list $x $y]
            }
          }
          if {$found ne ""} {
            break
          }
        }
        if {$found eq ""} {
          error "$level: no free place for $name near ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y])"
        }
        lassign $found x y

        set low [odb::dbNet_create $block ${name}_low]
        $low setSigType SIGNAL
        foreach cells [list $first_row $second_row] row_y [list $y [expr {$y + $row_height}]] {
          set cell_x $x
          set orient [lindex [lindex $row_segments($row_y) 0] 2]
          foreach entry $cells {
            lassign $entry kind master
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            foreach mterm [$master getMTerms] {
              if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
              }
              if {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} {
                [$inst findITerm [$mterm getName]] connect $low
              }
            }
            $inst setDoNotTouch 1
            incr cell_x [$master getWidth]
            incr placed
          }
          take $x $row_y $cell_x [expr {$row_y + $row_height}]
        }
        $low setDoNotTouch 1
        puts [format "spare group %s at (%.3f, %.3f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr group
      }
    }
  }
}
puts "spares: $placed cells in $group groups"
global_connect
