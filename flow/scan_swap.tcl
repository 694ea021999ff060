source [file join [file dirname [info script]] common.tcl]

load_checkpoint floorplan

# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage. Both
# give QN, so the function is unchanged. The scan enable is wired here and
# the scan inputs are left open until the chains are stitched by place.
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "$level: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "$level: no scan flop for $name"
  }
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  $inst rename ${inst_name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$group ne "NULL"} {
    $group removeInst $inst
    $group addInst $scan_inst
  }
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops swapped: $swapped"

# Clock gates are sequential too, and stay as they are.
set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] eq "CORE"
      && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    incr remaining
    puts "not a scan flop: [$inst getName] [$master getName]"
  }
}
if {$remaining > 0} {
  error "$level: $remaining registers have no scan twin"
}

save_checkpoint scan_swap
