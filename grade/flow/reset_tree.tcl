# PLACES
proc reset_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc reset_centre {object} {
  set box [$object getBBox]
  return [list [reset_um [$box xCenter]] [reset_um [$box yCenter]]]
}

proc reset_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# A place where a buffer can stand: inside the core, and outside every macro and its halo.
proc reset_free_point {point} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [reset_um [$core xMin]] + 0.5), [reset_um [$core xMax]] - 0.5)}]
  set y [expr {min(max($y, [reset_um [$core yMin]] + 0.5), [reset_um [$core yMax]] - 0.5)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set left [expr {[reset_um [$box xMin]] - $::MACRO_ROWS_HALO_X - 0.5}]
    set right [expr {[reset_um [$box xMax]] + $::MACRO_ROWS_HALO_X + 0.5}]
    set bottom [expr {[reset_um [$box yMin]] - $::MACRO_ROWS_HALO_Y - 0.5}]
    set top [expr {[reset_um [$box yMax]] + $::MACRO_ROWS_HALO_Y + 0.5}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} { continue }
    set ways [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $ways] 0] -> x y
  }
  return [list $x $y]
}

# PINS
# A pin is {iterm OBJECT} or {bterm OBJECT}, so that ports and cell pins are handled alike.
proc reset_pin_name {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} { return [$object getName] }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc reset_pin_place {pin} {
  return [reset_centre [lindex $pin 1]]
}

proc reset_pin_net {pin} {
  return [[lindex $pin 1] getNet]
}

proc reset_db_pin {name} {
  set block [ord::get_db_block]
  set name [string map {\\ ""} $name]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list bterm [$block findBTerm $name]]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  return [list iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
}

proc reset_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc reset_is_macro_pin {pin} {
  return [expr {[lindex $pin 0] eq "iterm" && [[[[lindex $pin 1] getInst] getMaster] isBlock]}]
}

# Loads of a net, ports that it drives included, without its driver.
proc reset_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list bterm $bterm] }
  }
  return $loads
}

# Every load behind a net through buffers, and the buffers passed.
proc reset_tree_below {net} {
  set leaves {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach load [reset_net_loads $current] {
      set object [lindex $load 1]
      if {[lindex $load 0] eq "iterm" && [reset_is_buffer [$object getInst]]} {
        lappend buffers [$object getInst]
        set output [[$object getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } else {
        lappend leaves $load
      }
    }
  }
  return [list $leaves $buffers]
}

# The driver of a net seen back through buffers.
proc reset_driver_above {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "reset tree: net [$net getName] has no driver" }
    if {![reset_is_buffer [$driver getInst]]} { return [list iterm $driver] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ASSERTION PATHS
# With the clear arcs on, the worst fall from a reset pin to an output it clears. Its pins are cut into
# segments, each from a driver (a port or a cell output) to the next load that is not a buffer.
proc reset_path_pins {reset output} {
  set ends [find_timing_paths -from [get_ports $reset] -fall_to [get_ports $output] -path_delay max \
    -unconstrained -group_path_count 1]
  if {[llength $ends] == 0} { return {} }
  return [lreverse [lmap pin [[[lindex $ends 0] path] pins] {get_full_name $pin}]]
}

proc reset_path_segments {names} {
  set segments {}
  set driver [reset_db_pin [lindex $names 0]]
  foreach name [lrange $names 1 end] {
    set pin [reset_db_pin $name]
    if {[lindex $pin 0] eq "iterm"} {
      set iterm [lindex $pin 1]
      if {[reset_is_buffer [$iterm getInst]]} { continue }
      if {[$iterm isOutputSignal]} {
        set driver $pin
        continue
      }
    }
    lappend segments [list $driver $pin]
  }
  return $segments
}

# Placement and repair may leave a pair of inverters where a buffer would do. On an assertion path the pair is
# taken out, its loads going back onto the net before it, so that the branch is planned from the logic alone.
proc reset_is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc reset_drop_inverter_pairs {names} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $names {
    set pin [reset_db_pin $name]
    if {[lindex $pin 0] ne "iterm" || ![[lindex $pin 1] isOutputSignal]} { continue }
    set first [[lindex $pin 1] getInst]
    if {![reset_is_inverter $first]} { continue }
    set middle [[$first findITerm Y] getNet]
    set loads [reset_net_loads $middle]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "iterm"} { continue }
    set second [[lindex $loads 0 1] getInst]
    if {![reset_is_inverter $second]} { continue }
    set input [[$first findITerm A] getNet]
    set output [[$second findITerm Y] getNet]
    set moved [reset_net_loads $output]
    foreach load $moved { reset_disconnect $load }
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    foreach load $moved { reset_connect $load $input }
    incr dropped
    break
  }
  return $dropped
}

# Above a partition the timer stops at its pins: the segments run from the reset pin to the partition's reset
# pins and from the partition's output pin to the port.
proc reset_macro_segments {reset output} {
  set reset_pin [list bterm [[ord::get_db_block] findBTerm $reset]]
  set output_pin [list bterm [[ord::get_db_block] findBTerm $output]]
  set source [reset_driver_above [reset_pin_net $output_pin]]
  if {![reset_is_macro_pin $source]} {
    error "reset tree: no path from $reset to $output, and $output does not come from a partition"
  }
  set partition [[lindex $source 1] getInst]
  set segments {}
  foreach leaf [lindex [reset_tree_below [reset_pin_net $reset_pin]] 0] {
    if {[reset_is_macro_pin $leaf] && [[lindex $leaf 1] getInst] eq $partition} {
      lappend segments [list $reset_pin $leaf]
    }
  }
  if {[llength $segments] == 0} {
    error "reset tree: $reset reaches no pin of [$partition getName]"
  }
  lappend segments [list $source $output_pin]
  return $segments
}

proc reset_segments {reset output} {
  set names [reset_path_pins $reset $output]
  if {[llength $names]} {
    return [reset_path_segments $names]
  }
  return [reset_macro_segments $reset $output]
}

# DELAYS
# From the fall at the reset pin to the fall at the output, counted from the pin, so an input delay is left
# out. Above a partition the two segments are added, and the partition's own part is left out.
proc reset_level_delay {reset output} {
  set names [reset_path_pins $reset $output]
  if {[llength $names]} {
    set ends [find_timing_paths -from [get_ports $reset] -fall_to [get_ports $output] -path_delay max -unconstrained]
    set start [get_property [get_ports $reset] arrival_max_fall]
    if {$start eq ""} { set start 0.0 }
    return [expr {[[lindex $ends 0] data_arrival_time] * 1e12 - $start}]
  }
  set total 0.0
  foreach segment [reset_macro_segments $reset $output] {
    lassign $segment driver load
    set total [expr {$total + [reset_segment_delay $driver $load]}]
  }
  return $total
}

proc reset_segment_delay {driver load} {
  set from [get_property [reset_sta_pin $driver] arrival_max_fall]
  set to [get_property [reset_sta_pin $load] arrival_max_fall]
  if {$from eq ""} { set from 0.0 }
  return [expr {$to - $from}]
}

proc reset_sta_pin {pin} {
  if {[lindex $pin 0] eq "bterm"} {
    return [get_ports [reset_pin_name $pin]]
  }
  return [get_pins [reset_pin_name $pin]]
}

# BRANCH PLAN
# Buffers stand along an L-shaped route from a driver to a group of loads, at most a spacing apart. Where the
# route serves several groups it runs to the nearest corner of their box and splits there, across the box's
# longer side, so that nearby groups share their way out.
proc reset_add_node {parent point} {
  set id [llength $::reset_nodes]
  lappend ::reset_nodes [list $parent [reset_free_point $point]]
  return $id
}

proc reset_route_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count)}]
    if {$along <= abs($dy)} {
      lappend points [list $x0 [expr {$y0 + ($dy < 0 ? -$along : $along)}]]
    } else {
      set rest [expr {$along - abs($dy)}]
      lappend points [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
    }
  }
  return $points
}

# Nodes from a node to a point; with end_node the last stands on the point itself.
proc reset_chain {parent to spacing end_node} {
  set from [lindex $::reset_nodes $parent 1]
  set length [reset_distance $from $to]
  set count [expr {max(1, int(round($length / $spacing)))}]
  set points [reset_route_points $from $to $count]
  if {!$end_node} { set points [lrange $points 0 end-1] }
  foreach point $points {
    if {[reset_distance [lindex $::reset_nodes $parent 1] $point] < 1.0} { continue }
    set parent [reset_add_node $parent $point]
  }
  return $parent
}

proc reset_plan {parent groups spacing} {
  if {[llength $groups] == 1} {
    lassign [lindex $groups 0] centre loads
    set last [reset_chain $parent $centre $spacing 0]
    lappend ::reset_group_drivers [list $last $loads]
    return
  }
  set xs [lmap group $groups {lindex $group 0 0}]
  set ys [lmap group $groups {lindex $group 0 1}]
  lassign [lindex $::reset_nodes $parent 1] x y
  set corner [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
    [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
  if {[reset_distance [list $x $y] $corner] > $spacing / 4.0} {
    set parent [reset_chain $parent $corner $spacing 1]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $high ? 0 : 1}]
  set sorted [lsort -real -index [list 0 $axis] $groups]
  set half [expr {[llength $sorted] / 2}]
  reset_plan $parent [lrange $sorted 0 [expr {$half - 1}]] $spacing
  reset_plan $parent [lrange $sorted $half end] $spacing
}

# Loads within the radius of each other form one group. A port is a group of its own.
proc reset_groups {loads radius} {
  set groups {}
  foreach load $loads {
    set point [reset_free_point [reset_pin_place $load]]
    set placed 0
    if {[lindex $load 0] ne "bterm"} {
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] centre members
        if {[lindex $members 0 0] ne "bterm" && [reset_distance $centre $point] <= $radius} {
          lappend members $load
          set count [llength $members]
          set centre [list [expr {([lindex $centre 0] * ($count - 1) + [lindex $point 0]) / $count}] \
            [expr {([lindex $centre 1] * ($count - 1) + [lindex $point 1]) / $count}]]
          lset groups $index [list $centre $members]
          set placed 1
          break
        }
      }
    }
    if {!$placed} { lappend groups [list $point [list $load]] }
  }
  return $groups
}

# CELLS
proc reset_buffer {name master point input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2.0)}] [expr {round($y * $dbu - $height / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $inst
}

proc reset_disconnect {pin} {
  [lindex $pin 1] disconnect
}

proc reset_connect {pin net} {
  [lindex $pin 1] connect $net
}

# Buffers left without loads are taken out, from the loads up.
proc reset_prune {buffers} {
  set gone [dict create]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst $buffers {
      if {[dict exists $gone $inst]} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [reset_net_loads $output]] > 0} { continue }
      dict set gone $inst 1
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      set removed 1
    }
  }
  return [dict size $gone]
}

# BRANCH
# The loads on the assertion path leave the driver's tree and get a branch of their own: a buffer at the
# driver, then buffers along the route. A reset pin reaches few loads, and those that stand among the
# branch's loads follow them. All other loads keep the old tree, hung on a buffer of their own at the driver.
# A port's net keeps a lone buffer, as the port buffers of the flow's later stages would.
proc reset_branch {name driver loads master spacing rest_master} {
  set direct_reach 45.0
  set group_radius 10.0
  set few_loads 8
  set near_buffer 5.0

  # Old tree
  set driver_net [reset_pin_net $driver]
  lassign [reset_tree_below $driver_net] leaves buffers
  set load_names [lmap load $loads {reset_pin_name $load}]
  set others {}
  foreach leaf $leaves {
    if {[reset_pin_name $leaf] ni $load_names} { lappend others $leaf }
  }
  set groups [reset_groups $loads $group_radius]
  if {[lindex $driver 0] eq "bterm" && [llength $others] <= $few_loads} {
    foreach leaf $others {
      set point [reset_pin_place $leaf]
      foreach group $groups {
        if {[lindex $group 1 0 0] ne "bterm" && [reset_distance [lindex $group 0] $point] <= $group_radius} {
          lappend loads $leaf
          break
        }
      }
    }
    set groups [reset_groups $loads $group_radius]
  }
  foreach load $loads {
    reset_disconnect $load
  }
  reset_prune $buffers

  # Other loads
  set driver_point [reset_free_point [reset_pin_place $driver]]
  set rest_loads [reset_net_loads $driver_net]
  set rest ""
  set new_rest 0
  if {[llength $rest_loads] == 1 && [lindex $rest_loads 0 0] eq "iterm" &&
      [reset_is_buffer [[lindex $rest_loads 0 1] getInst]] &&
      [reset_distance $driver_point [reset_centre [[lindex $rest_loads 0 1] getInst]]] <= $near_buffer} {
    set rest [[lindex $rest_loads 0 1] getInst]
  } elseif {[llength $rest_loads]} {
    foreach load $rest_loads { reset_disconnect $load }
    set rest [reset_buffer reset_rest_$name $rest_master $driver_point $driver_net]
    foreach load $rest_loads { reset_connect $load [[$rest findITerm Y] getNet] }
    set new_rest 1
  }

  # Root at the driver
  set optional [expr {[lindex $driver 0] eq "iterm"}]
  foreach group $groups {
    if {[reset_distance $driver_point [lindex $group 0]] > $direct_reach || [lindex $group 1 0 0] eq "bterm"} {
      set optional 0
    }
  }
  set root [reset_buffer reset_branch_${name}_0 $master $driver_point $driver_net]
  if {$rest ne "" && [lindex $driver 0] eq "bterm"} {
    [$rest findITerm A] disconnect
    [$rest findITerm A] connect [[$root findITerm Y] getNet]
  }
  set ::reset_nodes [list [list -1 $driver_point $root]]
  set ::reset_group_drivers {}
  reset_plan 0 $groups $spacing

  # Branch cells
  set cells {}
  set node_nets {}
  for {set id 0} {$id < [llength $::reset_nodes]} {incr id} {
    lassign [lindex $::reset_nodes $id] parent point inst
    if {$id > 0} {
      set inst [reset_buffer reset_branch_${name}_$id $master $point [lindex $node_nets $parent]]
    }
    lappend cells $inst
    lappend node_nets [[$inst findITerm Y] getNet]
  }
  foreach entry $::reset_group_drivers {
    lassign $entry id members
    foreach load $members { reset_connect $load [lindex $node_nets $id] }
  }
  return [list $cells [expr {$new_rest ? $rest : ""}] $rest $optional]
}

# Takes the root buffer out, its loads going straight onto the driver's net, or puts it back.
proc reset_drop_root {root} {
  set input [[$root findITerm A] getNet]
  set output [[$root findITerm Y] getNet]
  set loads [reset_net_loads $output]
  set place [reset_centre $root]
  set master [[$root getMaster] getName]
  set name [$root getName]
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output
  foreach load $loads { reset_connect $load $input }
  return [list $name $master $place $loads]
}

proc reset_restore_root {dropped} {
  lassign $dropped name master place loads
  set input [reset_pin_net [lindex $loads 0]]
  foreach load $loads { reset_disconnect $load }
  set root [reset_buffer $name $master $place $input]
  foreach load $loads { reset_connect $load [[$root findITerm Y] getNet] }
  return $root
}

proc reset_pairs_delay {pairs} {
  estimate_parasitics -placement
  set total 0.0
  foreach pair $pairs {
    set total [expr {$total + [reset_level_delay {*}$pair]}]
  }
  return $total
}

proc reset_removal_checked {driver loads} {
  set names {}
  foreach load $loads {
    if {[lindex $load 0] eq "iterm"} { lappend names [reset_pin_name $load] }
  }
  if {[llength $names] == 0} { return 0 }
  set pins [get_pins $names]
  set ends [find_timing_paths -path_delay min -from [get_ports [reset_pin_name $driver]] -to $pins]
  return [expr {[llength $ends] > 0}]
}

# TREES
# trees is a list of reset pins, the outputs each clears and the level's delay target in ps. Segments on the
# way of several outputs are built once, named after the first reset pin that needs them. Where a cell drives
# loads within reach, the branch keeps its root buffer only if that makes the assertion faster. The branch's
# cells and nets are kept out of repair.
proc build_reset_trees {trees master spacing rest_master} {
  set ::sta_preset_clear_arcs_enabled 1
  set by_driver [dict create]
  set users [dict create]
  set order {}
  set pairs_dropped 0
  foreach {reset outputs target} $trees {
    foreach output $outputs {
      while {[reset_drop_inverter_pairs [reset_path_pins $reset $output]]} {
        incr pairs_dropped
      }
    }
  }
  if {$pairs_dropped} {
    puts "reset tree: $pairs_dropped inverter pairs taken off the assertion paths"
  }
  foreach {reset outputs target} $trees {
    foreach output $outputs {
      foreach segment [reset_segments $reset $output] {
        lassign $segment driver load
        set key [reset_pin_name $driver]
        if {![dict exists $by_driver $key]} {
          dict set by_driver $key [list $reset $driver {}]
          lappend order $key
        }
        lassign [dict get $by_driver $key] owner pin loads
        if {[reset_pin_name $load] ni [lmap known $loads {reset_pin_name $known}]} {
          lappend loads $load
        }
        dict set by_driver $key [list $owner $pin $loads]
        dict lappend users $key [list $reset $output]
      }
    }
  }

  set counts [dict create]
  foreach key $order {
    lassign [dict get $by_driver $key] owner driver loads
    dict incr counts $owner
    set name ${owner}_[dict get $counts $owner]
    lassign [reset_branch $name $driver $loads $master $spacing $rest_master] cells new_rest rest optional
    set pairs [lsort -unique [dict get $users $key]]
    if {$optional} {
      set with_root [reset_pairs_delay $pairs]
      set dropped [reset_drop_root [lindex $cells 0]]
      set without_root [reset_pairs_delay $pairs]
      if {$without_root <= $with_root} {
        set cells [lrange $cells 1 end]
      } else {
        lset cells 0 [reset_restore_root $dropped]
      }
    }

    # A reset pin released on a clock has removal checks at its loads, which hold repair may have to pad: then
    # only the branch's buffers are kept, and its nets stay open to that repair.
    set nets [list [reset_pin_net $driver]]
    foreach inst $cells {
      $inst setDoNotTouch 1
      lappend nets [[$inst findITerm Y] getNet]
    }
    if {$new_rest ne ""} { $new_rest setDoNotTouch 1 }
    set removal [expr {[lindex $driver 0] eq "bterm" && [reset_removal_checked $driver $loads]}]
    if {$removal} {
      puts "reset tree: $key is released on a clock, so its branch nets stay open to hold repair"
    } else {
      foreach net $nets { $net setDoNotTouch 1 }
    }

    puts [format "reset tree: %-28s %2d loads, %2d buffers%s" $key [llength $loads] [llength $cells] \
      [expr {$rest eq "" ? "" : ", other loads behind [$rest getName]"}]]
    foreach inst $cells {
      set input [[$inst findITerm A] getNet]
      puts [format "reset tree:   %-30s %-22s at %7.2f %7.2f, input wire %6.1f um" [$inst getName] \
        [[$inst getMaster] getName] {*}[reset_centre $inst] [reset_net_length $input]]
    }
  }
  reset_port_net_names
  set ::sta_preset_clear_arcs_enabled 0
}

# A port that a branch now drives sits on the branch's new net, while its old net, which keeps the port's name,
# feeds the branch. Sign-off reads the layout flat and takes a net of a port's name for the port, so the names
# are swapped: the port's net takes the port's name, and the old net a name of its own.
proc reset_port_net_names {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name || ![string match reset_* [$net getName]]} { continue }
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      $old rename ${name}_reset_source
    }
    $net rename $name
    puts "reset tree: port $name on its own net again"
  }
}

# Half perimeter of the pins of a net, in um
proc reset_net_length {net} {
  set points [lmap iterm [$net getITerms] {reset_centre $iterm}]
  foreach bterm [$net getBTerms] { lappend points [reset_centre $bterm] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

# REPORT
# Each reset pin's worst delay at this level against its target, on the estimates at hand. A miss is reported,
# not fatal, because the routed levels are judged by the flat check.
proc report_reset_trees {trees} {
  set ::sta_preset_clear_arcs_enabled 1
  set missed 0
  foreach {reset outputs target} $trees {
    set worst 0.0
    set worst_output ""
    foreach output $outputs {
      set delay [reset_level_delay $reset $output]
      puts [format "reset assertion: %-12s %-14s %6.1f ps" $reset $output $delay]
      if {$delay > $worst} {
        set worst $delay
        set worst_output $output
      }
    }
    set verdict [expr {$worst <= $target ? "met" : "MISSED"}]
    if {$worst > $target} { incr missed }
    puts [format "reset assertion: %-12s worst %6.1f ps at %s, target %s ps, %s" $reset $worst $worst_output \
      $target $verdict]
  }
  set ::sta_preset_clear_arcs_enabled 0
  return $missed
}

# A reset pin that misses its target gets the SLVT cell of each branch buffer on its worst paths.
proc speed_reset_trees {trees} {
  set ::sta_preset_clear_arcs_enabled 1
  set swapped 0
  foreach {reset outputs target} $trees {
    foreach output $outputs {
      if {[reset_level_delay $reset $output] <= $target} { continue }
      foreach name [reset_path_pins $reset $output] {
        set pin [reset_db_pin $name]
        if {[lindex $pin 0] ne "iterm"} { continue }
        set inst [[lindex $pin 1] getInst]
        if {![string match reset_branch_* [$inst getName]]} { continue }
        set master [[$inst getMaster] getName]
        if {![regsub {_L$} $master _SL faster]} { continue }
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $faster]
        $inst setDoNotTouch 1
        incr swapped
      }
      estimate_parasitics -placement
    }
  }
  puts "reset tree: $swapped branch buffers to SLVT"
  set ::sta_preset_clear_arcs_enabled 0
}
