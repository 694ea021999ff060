source [file join [file dirname [info script]] common.tcl]

load_checkpoint placed {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]

proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "$name drives no net"
  }
  return $net
}

# Buffers placed in a row after the driver of a net, each one ahead of the
# last, so that the chain runs along the given points. Returns the nets
# that they drive, the last one's at the end.
proc insert_chain {net_name cell points prefix} {
  set block [ord::get_db_block]
  set index 0
  set nets {}
  set insts {}
  foreach point $points {
    set inst [insert_buffer -net $net_name -buffer_cell $cell -location $point \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
    set inst [$block findInst [get_full_name $inst]]
    lappend insts [$inst getName]
    set net_name [[[lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else { continue }
    }] 0] getNet] getName]
    lappend nets $net_name
    incr index
  }
  foreach name $insts {
    set_dont_touch $name
  }
  return $nets
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point just inside the core from a pin on the die edge.
proc inside_point {point {inset 1.5}} {
  global die_size
  lassign $point x y
  lassign $die_size width height
  list [expr {min(max($x, $inset), $width - $inset)}] [expr {min(max($y, $inset), $height - $inset)}]
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which reaches them
# well before the registers. Their clock pins come off the net here and go
# onto the register tree once it is built.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins detached: [llength $detached]"

# TRUNK
# From the clock pin at the south-west corner up the control column to the
# band, then along the band to its centre, a buffer every trunk_step. The
# trunk nets get double width and spacing on the upper layers. Its buffers
# are kept as they stand, so the tree builder starts below the last one.
if {[info exists trunk_buffer]} {
  set start [inside_point [pin_centre [$block findBTerm clk]]]
  set band_y [expr {$port_y + $port_height + $band_height / 2.0}]
  set bend [list [expr {$column_width / 2.0}] $band_y]
  set centre [list [expr {$column_width + $row_width / 2.0}] $band_y]
  set points [list $start]
  set path [list $start $bend $centre]
  set travelled 0.0
  for {set k 0} {$k < [llength $path] - 1} {incr k} {
    lassign [lindex $path $k] x0 y0
    lassign [lindex $path [expr {$k + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along [expr {$trunk_step - $travelled}]} {$along < $length} {set along [expr {$along + $trunk_step}]} {
      set share [expr {$along / $length}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set travelled [expr {fmod($travelled + $length, $trunk_step)}]
  }
  lappend points $centre
  set trunk_nets [insert_chain [[port_net clk] getName] $trunk_buffer $points clock_trunk]
  set tap [lindex $trunk_nets end]
  set trunk_nets [linsert [lrange $trunk_nets 0 end-1] 0 [[port_net clk] getName]]
  puts "clk trunk: [llength $points] buffers, tap net $tap"

  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  keep_nets_on_layers $trunk_layers [get_nets $trunk_nets]
}

# TREE
# Copies of a clock gate, each beside its own share of the registers, let
# the gates see the clock later, nearer the registers' own latency, which
# leaves their enables more of the cycle.
set options {}
if {[info exists clone_clock_gates] && $clone_clock_gates} {
  lappend options -clone_clock_gates
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew {*}$options

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside it, fed from the
# parent net of the leaf driver nearest to the macro, so its clock arrives
# with the registers'. A macro clock pin loads about 25 fF, more than a
# leaf's registers, hence the strong buffer.
proc leaf_drivers {net_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend found [$iterm getInst]
        }
      }
    }
  }
  return $found
}

set by_macro {}
foreach item $detached {
  lassign $item inst_name pin net_name
  dict lappend by_macro $inst_name [list $pin $net_name]
}
dict for {inst_name pins} $by_macro {
  set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
  set inst [$block findInst $inst_name]
  set macro_box [$inst getBBox]
  set first [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$first xMin] + [$first xMax]) / 2}]
  set pin_y [expr {([$first yMin] + [$first yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver [leaf_drivers [lindex $pins 0 1]] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$inst_name: no register leaf on [lindex $pins 0 1]"
  }
  set input [lindex [lmap term [$best getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else { continue }
  }] 0]
  set parent [$input getNet]
  set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  foreach item $pins {
    set pin [lindex $item 0]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
      set x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    set name [string map {. _ \\ {} [ _ ] _} $inst_name]_$pin
    set copy [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $net
    $iterm connect $net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts "$inst_name: clock pins on [$parent getName], the parent of [$best getName]"
}
global_connect

# LATENCY TARGET
# A partition's tree is brought to clock_latency_target at the slow corner
# by buffers between its clock pin and the root, so that every copy of a
# partition, and both kinds, meet the top's tree at one latency.
estimate_parasitics -placement
if {[info exists clock_latency_target]} {
  set location [inside_point [pin_centre [$block findBTerm clk]]]
  for {set round 0} {$round < 4} {incr round} {
    set mean [lindex [dict get [report_clock_arrivals cts_round$round clk slow] slow clk] 1]
    set missing [expr {$clock_latency_target - $mean}]
    if {$missing < 8.0} {
      break
    }
    if {![info exists step]} {
      set count 1
    } else {
      set count [expr {max(1, int(round($missing / $step)))}]
    }
    set points [lrepeat $count $location]
    insert_chain [[port_net clk] getName] $clock_delay_buffer $points clock_delay_$round
    detailed_placement
    estimate_parasitics -placement
    set after [lindex [dict get [report_clock_arrivals cts_round$round clk slow] slow clk] 1]
    set step [expr {max(2.0, ($after - $mean) / $count)}]
    puts [format "latency: %.1f -> %.1f ps with %d buffers" $mean $after $count]
  }
}

# axi_aclk follows the mean latency of the top's own clk registers, so the
# crossings between the two close for hold at the fast corner.
if {[info exists trunk_buffer]} {
  set location [inside_point [pin_centre [$block findBTerm axi_aclk]]]
  for {set round 0} {$round < 4} {incr round} {
    set summary [report_clock_arrivals cts_round$round {clk axi_aclk} slow]
    set target [lindex [dict get $summary slow clk] 1]
    set mean [lindex [dict get $summary slow axi_aclk] 1]
    set missing [expr {$target - $mean}]
    if {$missing < 8.0} {
      break
    }
    if {![info exists axi_step]} {
      set count 1
    } else {
      set count [expr {max(1, int(round($missing / $axi_step)))}]
    }
    insert_chain [[port_net axi_aclk] getName] $clock_delay_buffer [lrepeat $count $location] axi_delay_$round
    detailed_placement
    estimate_parasitics -placement
    set after [lindex [dict get [report_clock_arrivals cts_round$round axi_aclk slow] slow axi_aclk] 1]
    set axi_step [expr {max(2.0, ($after - $mean) / $count)}]
    puts [format "axi_aclk latency: %.1f -> %.1f ps with %d buffers, aiming at %.1f" $mean $after $count $target]
  }
}

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
set summary [report_clock_arrivals cts]

# The specification's insertion and skew limits hold for every register,
# partitions included, at each corner.
if {[info exists latency_limit]} {
  dict for {corner clocks} $summary {
    dict for {clock times} $clocks {
      lassign $times earliest mean latest
      if {$latest > $latency_limit || $latest - $earliest > $skew_limit} {
        error [format "%s at %s: latest %.1f ps, skew %.1f ps, against %s and %s" \
          $clock $corner $latest [expr {$latest - $earliest}] $latency_limit $skew_limit]
      }
    }
  }
}
save_checkpoint cts
