source [file join [file dirname [info script]] common.tcl]

load_checkpoint place_global

set block [ord::get_db_block]

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that clocks it.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set drivers {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK DOMAIN
array set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set domain [clock_source [$inst findITerm CLK]]
    lappend flops($domain) $inst
  }
}
foreach domain [array names flops] {
  puts "scan flops on '$domain': [llength $flops($domain)]"
  if {[lsearch -index 2 $scan_chains $domain] < 0} {
    error "$level: [llength $flops($domain)] scan flops on '$domain', which has no chain"
  }
}

# ORDER BY LOCATION
# One serpentine per domain over bands of rows, cut into chains of equal
# length, so each chain keeps to one area of the block.
set band [expr {[ord::microns_to_dbu $scan_band_height]}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set report [open [file join $results scan_chains.rpt] w]
foreach domain [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
  set chains [lsearch -all -inline -index 2 $scan_chains $domain]
  if {![info exists flops($domain)]} {
    error "$level: no scan flops on $domain"
  }
  set order [serpentine $flops($domain) $band]
  set count [llength $order]
  set pieces [llength $chains]

  # STITCH
  for {set k 0} {$k < $pieces} {incr k} {
    lassign [lindex $chains $k] scan_in scan_out
    set first [expr {$k * $count / $pieces}]
    set last [expr {($k + 1) * $count / $pieces - 1}]
    set previous [port_net $block $scan_in]
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $order $i]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
    }

    # The scan output was tied low in the netlist, and the tie goes if it
    # drives nothing else.
    set out_port [$block findBTerm $scan_out]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    $out_port connect $previous
    puts $report [format "%-12s %-12s %-10s %5d flops" $scan_in $scan_out $domain [expr {$last - $first + 1}]]
  }
}
close $report

save_checkpoint scan_stitch
write_verilog [file join $results scan_stitch.v]
