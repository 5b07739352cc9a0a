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
# Flops with an asynchronous clear or set have no scan twin and are dealt with below.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      lappend kept $inst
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

# MULTIPLEXED SCAN
# The kit has no scan flop with an asynchronous clear or set, and no 2:1 multiplexer cell. A register whose
# clear or set pin is driven, and which is not a synchronizer stage, gets an AO22 in front of its D with an
# inverter on scan enable: functional D passes while scan_en is 0 and the chain's scan input (B2, left open
# here for the stitch) while it is 1. Synchronizer stages stay out of the chains. A first stage loads a
# constant, a second stage the first stage's output.
set async_pins {RESETN SETN}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_tied {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]}]
}

# Clear and set pins of a register that something other than a tie cell drives
proc async_in_use {inst} {
  set pins {}
  foreach pin $::async_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![is_tied [$iterm getNet]]} { lappend pins $pin }
  }
  return $pins
}

# The register that drives a net through buffers and inverters, if any.
proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[$master isSequential]} { return $driver }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} { return "" }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

set async_registers {}
set left_out {}
foreach inst $kept {
  if {[llength [async_in_use $inst]]} {
    lappend async_registers $inst
  } else {
    lappend left_out "[$inst getName] ([[$inst getMaster] getName])"
  }
}
set first_stages {}
foreach inst $async_registers {
  if {[is_tied [[$inst findITerm D] getNet]]} { lappend first_stages $inst }
}

set select_master [$db findMaster INVx1_ASAP7_75t_L]
set mux_master [$db findMaster AO22x1_ASAP7_75t_L]
set multiplexed 0
foreach inst $async_registers {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set sync ""
  if {$inst in $first_stages} {
    set sync "first stage of a synchronizer"
  } elseif {[register_behind [[$inst findITerm D] getNet]] in $first_stages} {
    set sync "second stage of a synchronizer"
  } else {
    foreach pattern $SCAN_SYNC_FIRST_STAGE {
      if {[string match $pattern $name]} { set sync "named as a synchronizer's first stage" }
    }
  }
  if {$sync ne ""} {
    lappend left_out "$name ($master_name, $sync)"
    continue
  }

  set d_pin [$inst findITerm D]
  set d_net [$d_pin getNet]
  if {$d_net eq "NULL"} {
    error "$name has no data input"
  }
  set base [string map {"\\[" _ "\\]" "" [ _ ] ""} [regsub {\$.*$} $name ""]]
  set select [odb::dbInst_create $block $select_master ${base}_scan_select]
  set mux [odb::dbInst_create $block $mux_master ${base}_scan_mux]
  set select_net [odb::dbNet_create $block ${base}_scan_select_n]
  set mux_net [odb::dbNet_create $block ${base}_scan_d]
  [$select findITerm A] connect $scan_enable
  [$select findITerm Y] connect $select_net
  [$mux findITerm A1] connect $select_net
  [$mux findITerm B1] connect $scan_enable
  $d_pin disconnect
  [$mux findITerm A2] connect $d_net
  [$mux findITerm Y] connect $mux_net
  $d_pin connect $mux_net
  if {[$inst getPlacementStatus] ne "NONE"} {
    foreach cell [list $select $mux] {
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
    }
  }
  puts "scan swap: multiplexed scan $name ($master_name, asynchronous on [join [async_in_use $inst] { and }])"
  incr multiplexed
}
global_connect

puts "scan swap: $swapped flops now scan flops, $multiplexed registers behind a scan multiplexer"
foreach entry $left_out {
  puts "scan swap: left out $entry"
}
save_stage 03_scan_swap
