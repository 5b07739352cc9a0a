source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_order.tcl

load_stage 04_global_place_initial
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back to, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Scan flops and the registers behind a scan multiplexer are both chain members.
set scan_input_of [scan_inputs]
set flops_by_domain [dict create]
foreach name [dict keys $scan_input_of] {
  set inst [$block findInst $name]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend flops_by_domain $root $inst
}

set chains_by_domain [dict create]
foreach chain $SCAN_CHAINS {
  dict lappend chains_by_domain [lindex $chain 2] $chain
}
foreach domain [dict keys $flops_by_domain] {
  if {![dict exists $chains_by_domain $domain]} {
    error "[llength [dict get $flops_by_domain $domain]] scan flops on $domain, which has no chain"
  }
}

# ORDER BY LOCATION
# The flops of a domain are cut into equal vertical stripes, one a chain, and each stripe is walked in
# horizontal bands, alternately east and west.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc walk_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc ends_on_sync {inst} {
  foreach pattern $::SCAN_SYNC_FIRST_STAGE {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set band [expr {round($SCAN_BAND_HEIGHT * $dbu)}]
set stitched {}
dict for {domain chains} $chains_by_domain {
  if {![dict exists $flops_by_domain $domain]} {
    error "chain on $domain, which has no scan flop"
  }
  set keyed {}
  foreach inst [dict get $flops_by_domain $domain] {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set by_x {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $entry 1]
  }
  set count [llength $chains]
  set total [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set order [walk_order [lrange $by_x $first $last] $band]

    # A chain must not end on the first stage of a synchronizer: the last plain flop moves to the end.
    for {set plain [expr {[llength $order] - 1}]} {$plain >= 0} {incr plain -1} {
      if {![ends_on_sync [lindex $order $plain]]} { break }
    }
    if {$plain < 0} {
      error "every flop of a chain on $domain is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $plain $plain] [list [lindex $order $plain]]]
    lappend stitched [list [lindex $chains $index] $order]
  }
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
foreach entry $stitched {
  lassign $entry chain order
  lassign $chain scan_in scan_out domain

  set in_bterm [$block findBTerm $scan_in]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_bterm connect $net
  }
  foreach inst $order {
    set si [dict get $scan_input_of [$inst getName]]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [output_net $inst QN]
  }

  # The port's constant driver from synthesis gives way to a buffer behind the chain's last flop.
  set out_bterm [$block findBTerm $scan_out]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block $scan_out]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_chain_[string map {[ _ ] {}} $scan_out]"]
  }
  $out_bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} $scan_out]"]
  [$buffer getFirstInput] connect $net
  [$buffer getFirstOutput] connect $out_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set last [lindex $order end]
  puts [format "scan chain %-12s %-9s %5d flops, first %s, last %s" $scan_in $domain [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
}
global_connect

save_stage 05_scan_stitch
