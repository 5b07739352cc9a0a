source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(REPO_DIR)/lp/timing.tcl

set db [ord::get_db]
set setup_guard $::env(AR_SETUP_GUARD)
set hold_guard $::env(AR_HOLD_GUARD)
set resize_floor $::env(AR_RESIZE_FLOOR)
set slew_limit $::env(AR_MAX_SLEW)
set report [open $reports/recover.txt w]
set changes [open $reports/recover_cells.tsv w]

proc fail {message} {
  puts "RECOVERY ERROR: $message"
  exit 1
}

proc note {line} {
  puts $::report $line
  flush $::report
  puts "recovery: $line"
}

read_db $results/00_start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
load_swap_timing
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -start_incremental

# TIMER NAMES
proc timer_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_of {iterm} {
  return [get_pins "[timer_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

proc pin_slack {iterm check} {
  set slack [get_property [pin_of $iterm] slack_$check]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc worst {scenes check} {
  set path [lindex [find_timing_paths -scenes $scenes -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

proc endpoint_slacks {scenes check} {
  set slacks [dict create]
  foreach path [find_timing_paths -scenes $scenes -path_delay $check -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

proc histogram {slacks} {
  set bins {-1e9 0 7 10 16 20 30 50 100 200 500 1e9}
  set counts [lrepeat [expr {[llength $bins] - 1}] 0]
  dict for {pin slack} $slacks {
    for {set i 0} {$i < [llength $bins] - 1} {incr i} {
      if {$slack >= [lindex $bins $i] && $slack < [lindex $bins $i+1]} {
        lset counts $i [expr {[lindex $counts $i] + 1}]
        break
      }
    }
  }
  set lines {}
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    set low [lindex $bins $i]
    set high [lindex $bins $i+1]
    set label [expr {$low < -1e8 ? "< 0" : ($high > 1e8 ? ">= $low" : "$low .. $high")}]
    lappend lines [format "    %-12s %7d" $label [lindex $counts $i]]
  }
  return [join $lines \n]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc logic_cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { continue }
    incr count
  }
  return $count
}

proc with_touch {insts body} {
  set held {}
  foreach inst $insts {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  uplevel 1 $body
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# CLOCK NETWORK
# Every cell reached from a clock source through clock pins up to the registers and macros.
proc clock_network {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      } else {
        set iterm [$::block findITerm $name]
        if {$iterm ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
  }
  set seen [dict create]
  set cells [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} { continue }
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend nets [$out getNet] }
      }
    }
  }
  return $cells
}

# RESET TREES
# The cells that carry a reset to the registers' clear and set pins, found backwards from those pins through
# buffers and inverters, and every cell on a reset assertion path from a reset pin to an output.
proc reset_trees {} {
  set cells [dict create]
  set nets {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} { continue }
    foreach pin {SETN RESETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
      dict set cells [$inst getName] 1
      set input [[$inst getFirstInput] getNet]
      if {$input ne "NULL"} { lappend nets $input }
    }
  }

  set forward [dict create]
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match *rst_n* [$bterm getName]]} { lappend nets [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      if {[$master isSequential] && [[$iterm getMTerm] getName] ni {SETN RESETN}} { continue }
      dict set forward [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend nets [$out getNet] }
      }
    }
  }
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend nets [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $forward [$inst getName]]} { dict set cells [$inst getName] 1 }
      if {[$master isBlock]} { continue }
      foreach in [$inst getITerms] {
        if {![$in isInputSignal]} { continue }
        if {[$master isSequential] && [[$in getMTerm] getName] ni {SETN RESETN}} { continue }
        lappend nets [$in getNet]
      }
    }
  }
  return $cells
}

# PORT PATHS
# Every cell between a port and its first or last register stays as it is: the partition's timing views and
# the boundary budgets that the top was built on stay, and sign-off counts port budgets from a clock arrival of
# its own, which read the top's insert command inputs 43 ps shorter than the flow did.
proc port_path_cells {} {
  global port_path_nets port_cones
  set port_path_nets [dict create]
  set port_cones [dict create INPUT {} OUTPUT {}]
  set cells [dict create]
  foreach {direction from_output} {INPUT 0 OUTPUT 1} {
    set nets {}
    foreach bterm [$::block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getSigType] eq "SIGNAL"} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
      dict set seen [$net getId] 1
      dict set port_path_nets [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$from_output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} { continue }
        dict set cells [$inst getName] 1
        dict set port_cones $direction [$inst getName] 1
        foreach other [$inst getITerms] {
          if {$from_output ? [$other isInputSignal] : [$other isOutputSignal]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return $cells
}

# Cells whose output reaches a macro's input pin through logic alone. The partitions' minimum input delays come
# from the earliest arrivals at their pins, so those may not come earlier, and the SRAMs' hold checks rest on
# their typical view alone.
proc macro_input_cones {} {
  set cells [dict create]
  set nets {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} { continue }
      dict set cells [$inst getName] 1
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] }
      }
    }
  }
  return $cells
}

set kept [dict create]
foreach {label cells} [list "clock network" [clock_network] "reset trees" [reset_trees]] {
  note "kept, $label: [dict size $cells] cells"
  set kept [dict merge $kept $cells]
}
set cells [port_path_cells]
note "kept, port paths: [dict size $cells] cells"
set kept [dict merge $kept $cells]

# A level whose settings ask for it also tries the hold buffers between its input ports and its first
# registers, where no path from them reaches an output: their removal raises the hold requirement that the
# level's views give its input pins, against its own minimum input delays.
set kept_from_removal $kept
if {[info exists AR_TRY_INPUT_PATHS] && $AR_TRY_INPUT_PATHS} {
  set tried 0
  dict for {name flag} [dict get $port_cones INPUT] {
    if {[regexp {^hold\d+$} $name] && ![dict exists [dict get $port_cones OUTPUT] $name]} {
      dict unset kept_from_removal $name
      incr tried
    }
  }
  note "input port paths: $tried hold buffers tried"
}
set macro_cones [macro_input_cones]
note "kept from removal, logic before partition and SRAM inputs: [dict size $macro_cones] cells"

# BEFORE
set base_setup [endpoint_slacks $setup_scenes max]
set base_hold [endpoint_slacks $hold_scenes min]
set base_area [standard_cell_area]
set base_cells [logic_cell_count]
set worst_setup_before [worst $setup_scenes max]
set worst_hold_before [worst $hold_scenes min]
note [format "before: %d cells, standard-cell area %.2f um2, worst setup %.1f ps, worst hold %.1f ps" \
  $base_cells $base_area $worst_setup_before $worst_hold_before]
puts $report "before: setup slack at SS by endpoint (ps)\n[histogram $base_setup]"
puts $report "before: hold slack at FF by endpoint (ps)\n[histogram $base_hold]"
set setup_floor [expr {min($setup_guard, $worst_setup_before)}]
set hold_floor [expr {min($hold_guard, $worst_hold_before)}]
note [format "targets: setup %.1f ps, hold %.1f ps, resized cells' own paths %.1f ps" $setup_floor $hold_floor \
  $resize_floor]

# HOLD BUFFERS
# Each hold buffer, most slack first, has its loads moved to its input net. The move stands where every load
# keeps its hold and setup targets in both extractions, the new wire estimated by the timer, and is taken back
# otherwise.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getId] $net }
}

set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} { continue }
  if {[dict exists $kept_from_removal [$inst getName]]} { continue }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL"} { continue }
  lappend buffers [list $inst [pin_slack $output min]]
}
set buffers [lsort -real -decreasing -index 1 $buffers]
note "hold buffers to try: [llength $buffers]"

set removed {}
set refused [dict create]
foreach entry $buffers {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set from [$input getNet]
  set to [$output getNet]
  if {[llength [$to getBTerms]]} {
    dict incr refused "drives a port"
    continue
  }
  if {[dict exists $macro_cones $name]} {
    dict incr refused "before a macro input"
    continue
  }
  set loads {}
  foreach iterm [$to getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  set load_insts [lmap iterm $loads {$iterm getInst}]
  set targets {}
  foreach iterm $loads {
    lappend targets [list [expr {min([pin_slack $iterm min], $hold_floor)}] \
      [expr {min([pin_slack $iterm max], $setup_floor)}]]
  }
  # The driver takes the buffer's loads and wire: its other loads keep their setup targets, and its output
  # slew stays under the limit.
  set driver NULL
  set others {}
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$iterm ne $input && [$iterm isInputSignal]} {
      lappend others [list $iterm [expr {min([pin_slack $iterm max], $setup_floor)}]]
    }
  }
  with_touch [concat [list $inst] $load_insts] {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $from
    }
    $input disconnect
    set reason ""
    foreach iterm $loads target $targets {
      lassign $target hold_target setup_target
      if {[pin_slack $iterm min] < $hold_target} { set reason "hold"; break }
      if {[pin_slack $iterm max] < $setup_target} { set reason "setup"; break }
    }
    foreach entry $others {
      lassign $entry iterm setup_target
      if {$reason eq "" && [pin_slack $iterm max] < $setup_target} { set reason "setup at the driver's other loads" }
    }
    if {$reason eq "" && $driver ne "NULL"} {
      set slew [get_property [pin_of $driver] slew_max]
      if {$slew ne "" && $slew > $slew_limit} { set reason "driver slew" }
    }
    if {$reason ne ""} {
      $input connect $from
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $to
      }
    }
  }
  if {$reason ne ""} {
    dict incr refused $reason
    continue
  }
  lappend removed [list $inst $to]
  touch $from
}
note "hold buffers removed: [llength $removed]; kept: $refused"

foreach entry $removed {
  lassign $entry inst net
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $changes [format "%s\tremoved\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [$master getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  dict unset touched [$net getId]
  odb::dbNet_destroy $net
}
note [format "after removal: worst setup %.1f ps, worst hold %.1f ps" [worst $setup_scenes max] [worst $hold_scenes min]]

# SMALLER CELLS
# A kit cell outside the kept sets, registers and macros may take the next smaller drive of its own kind: the
# same function, pins and flavour, no wider, so that it stays where it is, and none that the level's repair
# may not use. RVT, barred from repair only until the grade's swap, stays allowed. Cells held by dont_touch keep
# their masters, the hold buffers aside, and so do the cells that load a port path's nets, whose loads the
# partition's views and the boundary budgets count.
set barred [lsearch -all -inline -not -exact $DONT_USE_CELLS *_ASAP7_75t_R]
proc drive_of {size} {
  return [expr {[string map {p . f {}} [regsub {^p} $size 0p]]}]
}
set kinds [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set mname [$master getName]
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $mname -> base size flavour]} { continue }
    if {[$master isSequential] || [$master getType] ne "CORE"} { continue }
    set allowed 1
    foreach pattern $barred {
      if {[string match $pattern $mname]} { set allowed 0 }
    }
    if {!$allowed} { continue }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    dict lappend kinds [list $base $flavour $pins] [list $master [drive_of $size]]
  }
}
proc smaller_of {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base size flavour]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set key [list $base $flavour $pins]
  if {![dict exists $::kinds $key]} { return NULL }
  set drive [drive_of $size]
  set best NULL
  set best_drive 0
  foreach entry [dict get $::kinds $key] {
    lassign $entry other other_drive
    if {$other_drive >= $drive || [$other getWidth] > [$master getWidth]} { continue }
    if {$best eq "NULL" || $other_drive > $best_drive} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

set resizable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} { continue }
  if {[dict exists $kept [$inst getName]] || [dict exists $macro_cones [$inst getName]]} { continue }
  if {[$inst isDoNotTouch] && ![regexp {^hold\d+$} [$inst getName]]} { continue }
  set on_port_path 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [dict exists $port_path_nets [$net getId]])} {
      set on_port_path 1
    }
  }
  if {$on_port_path} { continue }
  if {[smaller_of $master] eq "NULL"} { continue }
  lappend resizable $inst
}
note "cells that may take a smaller drive: [llength $resizable]"

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# A cell keeps the lower left corner of its box, which is where DEF places it: a flipped cell would otherwise
# keep its origin at the far corner and shift by the change in width.
proc swap_to {inst master} {
  lassign [$inst getLocation] x y
  with_touch [list $inst] {
    $inst swapMaster $master
    $inst setLocation $x $y
  }
}

# Rounds: every candidate whose output has its floor and 10 ps more goes down one drive; the timer then reads
# each changed output, and a cell whose output fell under its floor, or whose output slew passed the limit,
# goes back and stays.
set original [dict create]
set frozen [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set changed {}
  foreach inst $resizable {
    if {[dict exists $frozen [$inst getName]]} { continue }
    set smaller [smaller_of [$inst getMaster]]
    if {$smaller eq "NULL"} { continue }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [pin_slack $output max] < $resize_floor + 10.0} { continue }
    if {![dict exists $original [$inst getName]]} { dict set original [$inst getName] [$inst getMaster] }
    lappend changed [list $inst [$inst getMaster]]
    swap_to $inst $smaller
  }
  set reverted 0
  foreach entry $changed {
    lassign $entry inst previous
    set output [output_iterm $inst]
    set slew [get_property [pin_of $output] slew_max]
    if {[pin_slack $output max] < $resize_floor || ($slew ne "" && $slew > $slew_limit)} {
      swap_to $inst $previous
      dict set frozen [$inst getName] 1
      incr reverted
    }
  }
  note [format "resize round %d: %d cells one drive smaller, %d back; worst setup %.1f ps" $round \
    [llength $changed] $reverted [worst $setup_scenes max]]
  if {[llength $changed] == $reverted} { break }
}

# A smaller cell loads its driver less and can speed the driver's other paths. Hold paths under their target
# give back the resized cells that load their nets.
for {set pass 1} {$pass <= 4} {incr pass} {
  set given 0
  set misses 0
  foreach path [find_timing_paths -scenes $hold_scenes -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_floor] {
    incr misses
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $load]]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $cell]] }
        if {$inst eq "NULL" || ![dict exists $original [$inst getName]]} { continue }
        if {[$inst getMaster] eq [dict get $original [$inst getName]]} { continue }
        swap_to $inst [dict get $original [$inst getName]]
        incr given
      }
    }
  }
  note "hold pass $pass: $misses endpoints under $hold_floor ps, $given resized cells given back"
  if {$given == 0} { break }
}

# The timer reads a resized cell's nets by estimate until they are routed, which can read a path through
# them slower than the extraction did. Setup paths under their target give back the resized cells on them and
# those that load their nets.
for {set pass 1} {$pass <= 4} {incr pass} {
  set given 0
  set misses 0
  foreach path [find_timing_paths -scenes $setup_scenes -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [expr {$setup_floor - 0.05}]] {
    incr misses
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      foreach other [get_pins -quiet -of_objects $net] {
        set cell [get_full_name [get_cells -of_objects $other]]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $cell]] }
        if {$inst eq "NULL" || ![dict exists $original [$inst getName]]} { continue }
        if {[$inst getMaster] eq [dict get $original [$inst getName]]} { continue }
        swap_to $inst [dict get $original [$inst getName]]
        dict set frozen [$inst getName] 1
        incr given
      }
    }
  }
  note "setup pass $pass: $misses endpoints under $setup_floor ps, $given resized cells given back"
  if {$given == 0} { break }
}

set resized {}
dict for {name master} $original {
  set inst [$block findInst $name]
  if {[$inst getMaster] ne $master} {
    lappend resized $inst
    set box [$inst getBBox]
    puts $changes [format "%s\tresized\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [$master getName] \
      [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { touch [$iterm getNet] }
    }
  }
}
close $changes
note "cells resized: [llength $resized]"

set final_setup [endpoint_slacks $setup_scenes max]
set final_hold [endpoint_slacks $hold_scenes min]
set worst_setup [worst $setup_scenes max]
set worst_hold [worst $hold_scenes min]
note [format "after: %d cells, standard-cell area %.2f um2, worst setup %.1f ps, worst hold %.1f ps (estimated wires)" \
  [logic_cell_count] [standard_cell_area] $worst_setup $worst_hold]
puts $report "after: setup slack at SS by endpoint (ps)\n[histogram $final_setup]"
puts $report "after: hold slack at FF by endpoint (ps)\n[histogram $final_hold]"
report_checks -path_delay max -scenes $setup_scenes -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/recover_setup.rpt
report_checks -path_delay min -scenes $hold_scenes -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/recover_hold.rpt

# The estimated wires may read a path up to the stage's margin short of its target; the ECO by flavour after
# routing takes it back to the target. Below the sign-off guard the stage stops.
if {$worst_hold < $hold_floor - 3.0} { fail [format "hold fell to %.1f ps" $worst_hold] }
if {$worst_setup < $setup_floor - 5.0} { fail [format "setup fell to %.1f ps" $worst_setup] }

# ROUTES OF THE CHANGED NETS
# A net that lost a buffer, or that reaches a resized cell, whose pins are drawn elsewhere, loses its wires and
# is routed again; no other wire is touched. The fill goes back into the sites that the buffers and the wider
# cells left.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set signature {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return $signature
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set signatures [$net getId] [wire_signature $net]
}
set rerouted 0
dict for {id net} $touched {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
note "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/recover_congestion.rpt
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/recover_route_drc.rpt \
  -verbose 1
set fill_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]
filler_placement $FILL_CELLS
set fill_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]
note "fill cells added: [expr {$fill_after - $fill_before}]"
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/antenna_recover.rpt]
check_routing $reports/recover_route_check.rpt
set markers [count_markers $reports/recover_route_check.rpt]
set changed_wiring 0
set changed_clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set id [$net getId]
  if {[dict exists $signatures $id] && [dict get $signatures $id] eq [wire_signature $net]} { continue }
  incr changed_wiring
  if {[$net getSigType] eq "CLOCK"} { incr changed_clocks }
}
note "nets rerouted: [expr {$changed_wiring + [llength $removed]}] ($changed_wiring with new wiring, of which $changed_clocks clock nets, and [llength $removed] deleted with their buffers)"
note "router violations $markers, antenna violations $antennas"
close $report
if {$markers > 0} { fail "$markers router violations" }

write_db $results/13_fill.odb
write_def $results/13_fill.def
