source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl

load_stage_scenes 00_start
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
remove_fillers
global_route -start_incremental

proc fail {message} {
  puts "ECO ERROR: $message"
  exit 1
}

# LAYOUT NAMES
# Registers are found by the name that synthesis gave them, without its cell-kind suffix.
proc register_key {name} {
  regsub {\$_[A-Za-z0-9_]+_$} $name {} name
  return [string map {\\[ [ \\] ]} $name]
}

proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set key [register_key [$inst getName]]
    if {[dict exists $registers $key]} {
      fail "two registers of the layout are named $key"
    }
    dict set registers $key $inst
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# NETS OF THE PATCH
set touched_nets [dict create]
set new_nets [dict create]
set new_insts {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getId] $net
  }
}

proc resolve {reference} {
  global block registers new_nets
  set fields [split $reference :]
  set kind [lindex $fields 0]
  switch -- $kind {
    N {
      set name [join [lrange $fields 1 end] :]
      if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block eco_net_[dict size $new_nets]_[string trim $name _]]
        dict set new_nets $name $net
      }
      return [dict get $new_nets $name]
    }
    P {
      # The port's buffer stands between the port and the logic, so the cone reads the buffer's inner net.
      set bterm [$block findBTerm [lindex $fields 1]]
      if {$bterm eq "NULL"} { fail "no port [lindex $fields 1]" }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          return [[$inst findITerm Y] getNet]
        }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          return [[$inst findITerm A] getNet]
        }
      }
      return $net
    }
    R {
      set key [lindex $fields 1]
      if {![dict exists $registers $key]} { fail "no register $key in the layout" }
      set net [pin_net [dict get $registers $key] [lindex $fields 2]]
      if {$net eq "NULL"} { fail "register $key has no net on [lindex $fields 2]" }
      return $net
    }
    C {
      set inst [$block findInst [layout_name [lindex $fields 1]]]
      if {$inst eq "NULL"} { fail "no cell [lindex $fields 1] in the layout" }
      set net [pin_net $inst [lindex $fields 2]]
      if {$net eq "NULL"} { fail "cell [lindex $fields 1] has no net on [lindex $fields 2]" }
      return $net
    }
  }
  fail "unknown reference $reference"
}

proc make_inst {master_name name} {
  global db block new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { fail "could not create $name" }
  lappend new_insts $inst
  return $inst
}

proc connect_pins {inst connections} {
  foreach {pin reference} $connections {
    if {$reference eq "OLD"} { continue }
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# A buffer whose fanout, through further buffers, ends only on scan inputs belongs to the scan chain.
proc scan_only {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
      if {$load eq $iterm} { continue }
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      if {$pin eq "SI"} { continue }
      if {[regexp {^(BUF|HB)} $master] && [scan_only [$load getInst]]} { continue }
      return 0
    }
  }
  return 1
}

# The scan loads behind a register's outputs move to its scan input: scan inputs on the output nets, and
# buffers whose whole fanout is scan inputs, also where they hang behind buffers that carry function too.
proc bypass_scan {nets scan_in} {
  set moved 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([regexp {^(BUF|HB)} $load_master] && [scan_only $load])} {
        $iterm disconnect
        $iterm connect $scan_in
        touch $net
        incr moved
      } elseif {[regexp {^(BUF|HB)} $load_master]} {
        set outputs {}
        foreach other [$load getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
        }
        incr moved [bypass_scan $outputs $scan_in]
      }
    }
  }
  return $moved
}

# REGISTERS
# A replaced register keeps its clock net and its output nets. One that was a scan flop leaves its chain: the
# flops that shifted from it shift from its predecessor instead, through any hold buffers between them.
set sweep_nets {}
set kept_in_place {}
set replaced {}
set scan_bypassed {}
foreach entry $eco_registers {
  lassign $entry key name master kind twin connections
  if {$kind eq "replace"} {
    if {![dict exists $registers $key]} { fail "no register $key in the layout" }
    set old [dict get $registers $key]
    set location [$old getLocation]
    set orient [$old getOrient]
    set clock_net [pin_net $old CLK]
    set outputs [dict create]
    set scan_in "NULL"
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        dict set outputs $pin $net
      } elseif {$pin eq "SI"} {
        set scan_in $net
      } elseif {$pin ni {CLK SE}} {
        lappend sweep_nets $net
      }
      touch $net
    }
    # A register that stays a plain flop stays in its chain as the scan twin of its new cell.
    set scan_enable "NULL"
    if {$scan_in ne "NULL" && [regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      set master SDFHx${drive}_ASAP7_75t_$flavour
      set scan_enable [pin_net $old SE]
    }
    lappend replaced "[$old getName] ([[$old getMaster] getName])"
    set old_master [$old getMaster]
    odb::dbInst_destroy $old
    set inst [make_inst $master [layout_name $name]]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    if {$scan_enable ne "NULL"} {
      [$inst findITerm SI] connect $scan_in
      [$inst findITerm SE] connect $scan_enable
    }
    if {$master eq [$old_master getName]} {
      lappend kept_in_place $inst
    }
    foreach {pin reference} $connections {
      if {$reference eq "OLD"} {
        if {![dict exists $outputs $pin]} { fail "$key had no output $pin" }
        [$inst findITerm $pin] connect [dict get $outputs $pin]
      }
    }
    connect_pins $inst $connections
    if {$scan_in ne "NULL" && ![string match SDFH* $master]} {
      set moved [bypass_scan [dict values $outputs] $scan_in]
      if {$moved == 0} { fail "$key was a scan flop, but no scan input follows it" }
      touch $scan_in
      lappend scan_bypassed "$key ($moved loads moved)"
    }
    dict set registers $key $inst
  } else {
    if {![dict exists $registers $twin]} { fail "no register $twin in the layout" }
    set twin_inst [dict get $registers $twin]
    set clock_net [pin_net $twin_inst CLK]
    set inst [make_inst $master [layout_name $name]]
    $inst setOrient [$twin_inst getOrient]
    $inst setLocation {*}[$twin_inst getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    dict set registers $key $inst
  }
}

# Inputs of new registers, once every register exists.
foreach entry $eco_registers {
  lassign $entry key name master kind twin connections
  if {$kind eq "new"} {
    connect_pins [dict get $registers $key] $connections
  }
}

# CONE CELLS
set cell_count 0
foreach entry $eco_cells {
  lassign $entry name master connections
  if {[regexp {^_\d+_$} $name]} {
    set layout [format eco_%s [string trim $name _]]
  } else {
    set layout [layout_name $name]
  }
  if {[$block findInst $layout] ne "NULL"} { fail "cell $layout already exists" }
  set inst [make_inst $master $layout]
  connect_pins $inst $connections
  incr cell_count
}

# OUTPUTS
# A changed output's new cone drives the port's net, through the port buffer where the layout has one.
foreach entry $eco_outputs {
  lassign $entry port root pin
  set port_net [[$block findBTerm $port] getNet]
  set cone_net [dict get $new_nets $port]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { fail "output $port has no driver in the layout" }
  set driver_inst [$driver getInst]
  if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
    set buffer_input [$driver_inst findITerm A]
    lappend sweep_nets [$buffer_input getNet]
    touch [$buffer_input getNet]
    set held [$driver_inst isDoNotTouch]
    $driver_inst setDoNotTouch 0
    $buffer_input disconnect
    $buffer_input connect $cone_net
    $driver_inst setDoNotTouch $held
    touch $cone_net
  } else {
    set orphan [odb::dbNet_create $block eco_orphan_$port]
    $driver disconnect
    $driver connect $orphan
    lappend sweep_nets $orphan
    foreach iterm [$cone_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbNet_destroy $cone_net
  }
  touch $port_net
}

# DEAD GATES
# Gates that drove only the replaced registers' old inputs are removed, back to the first gate that still
# drives something.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set alive [dict create]
set pending {}
foreach net $sweep_nets {
  dict set alive [$net getId] $net
  lappend pending [$net getId]
}
while {[llength $pending] > 0} {
  set id [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![dict exists $alive $id]} { continue }
  set net [dict get $alive $id]
  if {[has_loads $net]} { continue }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} { continue }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} { continue }
      if {[$iterm isOutputSignal]} {
        if {$other ne $net && [has_loads $other]} { set live 1 }
      } else {
        lappend inputs $other
      }
    }
    if {$live} { continue }
    lappend removed "[$inst getName] ([$master getName])"
    foreach other $inputs {
      touch $other
      dict set alive [$other getId] $other
      lappend pending [$other getId]
    }
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $id
    dict unset alive $id
    odb::dbNet_destroy $net
  }
}

puts "eco: registers replaced: [llength $replaced]"
foreach line $replaced { puts "eco:   replaced $line" }
foreach line $scan_bypassed { puts "eco:   left the scan chain: $line" }
puts "eco: cells added: [llength $new_insts] ($cell_count cone cells)"
puts "eco: cells removed: [llength $removed]"
foreach line $removed { puts "eco:   removed $line" }

# PLACEMENT
# New cells start at the centre of the cells they connect to; every other cell is locked while they are
# legalized, so only they move.
proc centre_of_neighbours {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[llength [$net getITerms]] > 40} { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} { continue }
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced {}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend unplaced $inst }
}
for {set round 0} {$round < 8 && [llength $unplaced] > 0} {incr round} {
  set still {}
  foreach inst $unplaced {
    set centre [centre_of_neighbours $inst]
    if {$centre eq {}} {
      lappend still $inst
    } else {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} { fail "[llength $unplaced] new cells have no placed neighbour" }
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

# A register replaced by a cell of the same size keeps its site.
foreach inst $kept_in_place {
  $inst setPlacementStatus LOCKED
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# REPAIR OF THE CHANGED PATHS
# Slew, setup and hold are repaired on the nets and cells of the change alone: every other net and cell is held by
# dont_touch for the repair, so paths that the change does not reach keep their 1.0 cells. The new cone
# replaced gates that carried hold buffers, and fab_rst_n's new removal checks need delay of their own.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getId]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $HOLD_SETUP_MARGIN
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getId]]} {
    lappend repair_insts $inst
    lappend new_insts $inst
  }
}
puts "eco: repair cells added: [llength $repair_insts]"

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $kept_in_place {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTES OF THE CHANGED NETS
# Every net that gained or lost a pin loses its wires and is routed again; no other wire is touched.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {id net} $touched_nets {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_detail_route_drc.rpt \
  -verbose 1

# CHECKS
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
puts "antenna violations $antennas"
check_routing $reports/eco_route_check.rpt
puts "router violations [count_markers $reports/eco_route_check.rpt]"

save_stage 12_detail_route
