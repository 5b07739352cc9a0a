source [file dirname [info script]]/common.tcl

load_stage 02_pdn
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  [$block findBTerm $SCAN_ENABLE_PORT] connect $scan_enable
}

# FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour, keeping name, clock, data and QN, so chains invert.
# The reset synchronizers' flops have an asynchronous reset and no scan twin, so they stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
global_connect

puts "scan swap: $swapped flops now scan flops"
foreach entry $kept {
  puts "scan swap: left out $entry"
}
save_stage 03_scan_swap
