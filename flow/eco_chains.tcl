source [file join [file dirname [info script]] common.tcl]

# SCAN CHAINS OF THE START
# Each scan flop with its master and the flop or port that drives its scan
# input, through the buffers that hold repair put on the chain, and the flop
# that drives each scan output of the top's own chains.
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc chain_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none - $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list none - $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName] $inverted]
    }
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list other [$inst getName] $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none - $inverted]
}

set out [open [file join $results scan_chains.tsv] w]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  puts $out [join [list flop [$inst getName] $master {*}[chain_source [[$inst findITerm SI] getNet]]] \t]
  incr flops
}
foreach chain $scan_chains {
  set port [lindex $chain 1]
  puts $out [join [list port $port - {*}[chain_source [[$block findBTerm $port] getNet]]] \t]
}
close $out
puts "eco: $flops scan flops and [llength $scan_chains] chains of the start"
