source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source [file dirname [info script]]/timing.tcl

set db [ord::get_db]
set block_name $::env(DESIGN_NAME)
set setup_guard $::env(LP_SETUP_GUARD)
set hold_guard $::env(LP_HOLD_GUARD)
set tolerance 0.0
set hold_tolerance 0.2
set max_rounds [expr {[info exists ::env(LP_MAX_ROUNDS)] ? $::env(LP_MAX_ROUNDS) : 60}]
set report_file $reports/vt_swap.txt
set changes_file $reports/vt_swap_cells.tsv

proc fail {message} {
  puts "VT SWAP ERROR: $message"
  exit 1
}

# LOAD
# The database carries the libraries that release 1.1 used; flavours new to it are added after it is read.
read_db $results/00_start.odb
set have {}
foreach lib [$db getLibs] { lappend have [$lib getName] }
foreach vt $ASAP7_USE_VT {
  set name asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a
  if {$name ni $have} {
    read_lef -library $platform/lef/$name.lef
  }
}
set block [ord::get_db_block]
load_swap_timing

# FLAVOURS
# Rank 0 is RVT, the least leaky; 2 is SLVT.
set suffixes {R L SL}
proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
    return [list $base [lsearch $::suffixes $vt]]
  }
  return {}
}
proc master_name {base rank} {
  return ${base}_ASAP7_75t_[lindex $::suffixes $rank]
}

# CLOCK NETWORK
# Every cell reached from a clock source through clock pins, up to the registers' clock pins and the macros,
# keeps its flavour: buffers, inverters and clock gates of the tree, so that insertion delay and skew stand.
proc clock_network_insts {} {
  global block
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      } else {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
  }
  set seen_nets [dict create]
  set clock_insts [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen_nets [$net getId]]} { continue }
    dict set seen_nets [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      set mname [$master getName]
      # Registers and latches are sinks; a clock gate is part of the tree.
      if {[$master isSequential] && ![string match ICG* $mname]} { continue }
      dict set clock_insts [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend nets [$out getNet] }
      }
    }
  }
  return $clock_insts
}

# RESET ASSERTION PATHS
# A reset pin's fall reaches some outputs through asynchronous clears (a ready or valid falls with its reset),
# within windows that the interface specification gives and a check of ours measures, but that no timing check
# bounds. The cells on those paths keep their flavour: every cell after a reset pin, passing registers only from
# a clear or set pin to their outputs, that also lies before an output port. A hardened partition is passed
# from any input to any output.
proc reset_assertion_insts {} {
  global block
  set async_pins {SETN RESETN}
  set forward [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match *rst_n* [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        if {[[$iterm getMTerm] getName] ni $async_pins} { continue }
      }
      dict set forward [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend nets [$out getNet] }
      }
    }
  }
  set keep [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend nets [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $forward [$inst getName]]} { dict set keep [$inst getName] 1 }
      foreach in [$inst getITerms] {
        if {![$in isInputSignal]} { continue }
        if {[$master isSequential] && ![$master isBlock] && [[$in getMTerm] getName] ni $async_pins} { continue }
        lappend nets [$in getNet]
      }
    }
  }
  return $keep
}

# CANDIDATES
# Every kit cell with a threshold flavour but taps, fillers and the clock network; dont_touch is lifted for the
# swap alone and set again after it. With LP_KEEP_REGISTERS set, registers keep their flavour too: their clock
# pins load the tree (an RVT register's is 3% smaller), and sign-off takes each port budget from the register
# nearest the mean clock arrival, so swapped registers move a level's port budgets by about 1 ps.
set keep_registers [expr {[info exists ::env(LP_KEEP_REGISTERS)] && $::env(LP_KEEP_REGISTERS)}]
set clock_insts [clock_network_insts]
set candidates [dict create]
set original [dict create]
set base_of [dict create]
set kept_clock 0
set kept_registers 0
set reset_insts [reset_assertion_insts]
set kept_resets 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set mname [$master getName]
  if {[string match TAPCELL* $mname] || [string match FILLER* $mname] || [string match DECAP* $mname]} { continue }
  set flavour [flavour_of $mname]
  if {$flavour eq ""} { continue }
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[dict exists $clock_insts [$inst getName]]} {
    incr kept_clock
    continue
  }
  if {$keep_registers && [$master isSequential]} {
    incr kept_registers
    continue
  }
  if {[dict exists $reset_insts [$inst getName]]} {
    incr kept_resets
    continue
  }
  dict set candidates $name $inst
  dict set base_of $name [lindex $flavour 0]
  dict set original $name [lindex $flavour 1]
}
puts "vt swap: [dict size $candidates] candidate cells; kept: $kept_clock clock network cells, $kept_registers registers, $kept_resets cells on reset assertion paths"

proc rank_of {name} {
  return [lindex [flavour_of [[[dict get $::candidates $name] getMaster] getName]] 1]
}

proc set_rank {name rank} {
  set inst [dict get $::candidates $name]
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  set master [$::db findMaster [master_name [dict get $::base_of $name] $rank]]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    fail "$name can't take [master_name [dict get $::base_of $name] $rank]"
  }
  if {$held} { $inst setDoNotTouch 1 }
}

# ENDPOINT SLACK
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

proc worst_of {slacks} {
  set worst 1e9
  dict for {pin slack} $slacks {
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

proc histogram {slacks} {
  set bins {-1e9 0 10 20 30 50 75 100 150 200 300 500 1e9}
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

proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  dict for {name inst} $::candidates {
    dict incr counts [lindex $::suffixes [rank_of $name]]
  }
  return $counts
}

proc instance_of_pin {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} { return "" }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

# RELEASE 1.1 FIGURES
set keep_ports [expr {[info exists ::env(LP_KEEP_PORTS)] && $::env(LP_KEEP_PORTS)}]
set base_setup [endpoint_slacks $setup_scenes max]
set base_hold [endpoint_slacks $hold_scenes min]
# PORT BUDGETS
# With LP_KEEP_PORTS, each port's worst late path may lose at most half of the slack that the top has through
# that port above the guard band (LP_BOUNDARY, from the routed release 1.1 top), so that the views keep what
# the top needs and the top's own swap has the other half.
proc port_slack {port} {
  set slack [get_property $port slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
set port_targets [dict create]
if {$keep_ports} {
  set top_slack [dict create]
  set file [open $::env(LP_BOUNDARY)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] port slack
    dict set top_slack $port $slack
  }
  close $file
  foreach port [concat [get_ports -quiet [all_inputs -no_clocks]] [get_ports -quiet [all_outputs]]] {
    set name [get_full_name $port]
    set base [port_slack $port]
    if {$base > 1e8} { continue }
    set give 0.0
    if {[dict exists $top_slack $name]} {
      set give [expr {max(0.0, ([dict get $top_slack $name] - $setup_guard) / 2.0)}]
    }
    dict set port_targets $name [list $port [expr {$base - $give}]]
  }
  if {[dict size $port_targets] == 0} { fail "no port of the level is timed" }
}

set report [open $report_file w]
puts $report "THRESHOLD-VOLTAGE SWAP OF $block_name"
puts $report "guard band: setup $setup_guard ps at SS, hold $hold_guard ps at FF; a path may not fall below the lesser of its release 1.1 slack and the guard"
puts $report "ports: [expr {$keep_ports ? "[dict size $port_targets] ports keep their release 1.1 slack less half the top's slack through them above the guard" : "as other paths"}]"
puts $report "candidates [dict size $candidates]; kept: clock network cells $kept_clock, registers $kept_registers, cells on reset assertion paths $kept_resets"
puts $report "before: [flavour_counts]"
puts $report [format "before: worst setup %.1f ps over %d endpoints, worst hold %.1f ps over %d endpoints" \
  [worst_of $base_setup] [dict size $base_setup] [worst_of $base_hold] [dict size $base_hold]]
puts $report "before: setup slack at SS by endpoint (ps)\n[histogram $base_setup]"
flush $report

set worst_before [worst_of $base_setup]
proc setup_target {pin} {
  set base [expr {[dict exists $::base_setup $pin] ? [dict get $::base_setup $pin] : 1e9}]
  return [expr {min($base, $::setup_guard) - $::tolerance}]
}
proc hold_target {pin} {
  set base [expr {[dict exists $::base_hold $pin] ? [dict get $::base_hold $pin] : 1e9}]
  return [expr {min($base, $::hold_guard) - $::hold_tolerance}]
}

# LIMITS
# Drivers of nets with a slew or load violation, from the timer's report.
proc limit_violators {} {
  set drivers [dict create]
  foreach check {-max_slew -max_capacitance} {
    set listing $::reports/vt_swap_limits.rpt
    report_check_types $check -violators > $listing
    set file [open $listing]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} { continue }
      if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s*\(VIOLATED\)} $line -> name]} {
        fail "unread line of the limit report: $line"
      }
      set object [get_pins -quiet $name]
      if {$object eq ""} { set object [get_ports -quiet $name] }
      if {$object eq ""} { fail "the limit report names $name, which is neither pin nor port" }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"] {
        dict set drivers [instance_of_pin [get_full_name $driver]] 1
      }
    }
  }
  return $drivers
}
set base_limits [limit_violators]
puts $report "before: [dict size $base_limits] drivers over a slew or load limit"

# ALL TO RVT
# Every candidate starts in RVT. The rounds below raise the cells of each path under its target one flavour at
# a time, never beyond release 1.1's flavour unless a path can't be met otherwise, so the rounds end. The R, L
# and SL variants share their footprints (scripts/check_footprints.py), so nothing moves and no wire changes.
set why [dict create]
set no_beyond [dict create]
dict for {name inst} $candidates {
  if {[dict get $original $name] > 0} { set_rank $name 0 }
}
puts "vt swap: every candidate in RVT"

# SETUP ROUNDS
# For each path under its target, the RVT or LVT cells on it that are below their release 1.1 flavour go up one
# flavour, biggest cell delay first, until the estimated gain covers the shortfall with a fifth to spare. A
# flavour step gains about a fifth of the cell's delay at SS (RVT is 1.25 to 1.31 times LVT, SLVT 0.82 to 0.85).
set gain_factor {0.21 0.16}
proc path_steps {path beyond} {
  global candidates original gain_factor
  set steps {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [instance_of_pin $pin]
    if {[dict exists $candidates $inst]} {
      set rank [rank_of $inst]
      set limit [expr {$beyond && ![dict exists $::no_beyond $inst] ? 2 : [dict get $original $inst]}]
      if {$rank < $limit} {
        if {$previous eq ""} {
          # The path starts at the launching register's output; its clock-to-output is taken as 90 ps at SS.
          lappend steps [list $inst [expr {90.0 * [lindex $gain_factor $rank]}]]
        } elseif {$inst eq [lindex $previous 0]} {
          lappend steps [list $inst [expr {($arrival - [lindex $previous 1]) * [lindex $gain_factor $rank]}]]
        }
      }
    }
    set previous [list $inst $arrival]
  }
  return $steps
}

# Late paths under their targets, as pairs of path and target: every endpoint against the lesser of its release
# 1.1 slack and the guard, and with LP_KEEP_PORTS set, each port's worst path against its port budget.
proc late_misses {} {
  global setup_scenes
  set misses {}
  foreach path [find_timing_paths -scenes $setup_scenes -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $::setup_guard] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set target [setup_target $endpoint]
    if {[get_property $path slack] < $target} { lappend misses [list $path $target] }
  }
  dict for {name entry} $::port_targets {
    lassign $entry port target
    if {[port_slack $port] >= $target} { continue }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -scenes $setup_scenes -path_delay max $side $port] 0]
    lappend misses [list $path $target]
  }
  return $misses
}

proc capture_limit {inst kind} {
  if {$kind eq "beyond" && ![dict exists $::no_beyond $inst]} { return 2 }
  return [dict get $::original $inst]
}

proc setup_round {round} {
  global setup_scenes candidates original why gain_factor
  set upgrades [dict create]
  set missed 0
  set worst 1e9
  foreach miss [late_misses] {
    lassign $miss path target
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set shortfall [expr {$target - $slack}]
    incr missed
    if {$slack < $worst} { set worst $slack }
    set steps [path_steps $path 0]
    set limit_capture original
    if {[llength $steps] == 0} {
      set limit_capture beyond
      # Every cell of the path is back at its release 1.1 flavour, and the path still misses by what the
      # clock tree's loads moved (RVT registers have smaller clock pins): its cells may then go faster than
      # release 1.1 had them.
      set steps [path_steps $path 1]
    }
    # The capturing register's setup time is left to the last resort below.
    set gain 0.0
    foreach step [lsort -real -decreasing -index 1 $steps] {
      if {$gain >= 1.2 * $shortfall} { break }
      set inst [lindex $step 0]
      if {![dict exists $upgrades $inst]} {
        dict set upgrades $inst 1
        if {![dict exists $why $inst]} { dict set why $inst "setup to $endpoint, round $round" }
      }
      set gain [expr {$gain + [lindex $step 1]}]
    }
    if {$gain < $shortfall} {
      set capture [instance_of_pin $endpoint]
      if {[dict exists $candidates $capture] && [rank_of $capture] < [capture_limit $capture $limit_capture]} {
        dict set upgrades $capture 1
        if {![dict exists $why $capture]} { dict set why $capture "setup time at $endpoint, round $round" }
      }
    }
  }
  dict for {inst flag} $upgrades {
    set_rank $inst [expr {[rank_of $inst] + 1}]
  }
  return [list $missed [dict size $upgrades] $worst]
}

# A path whose cells are all back at their release 1.1 flavour, and may go no faster for hold, can still miss
# its target by what the registers' smaller clock pins moved the tree. Such a path is let stand if it is within
# 1 ps of its target and above the level's worst release 1.1 slack, so that the level's worst stays.
proc settled_by_clock_loads {round} {
  global report worst_before
  set let_stand {}
  foreach miss [late_misses] {
    lassign $miss path target
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$slack < $target - 1.0 || $slack < $worst_before + $::tolerance} { return 0 }
    lappend let_stand [format "%s %.2f ps (target %.2f ps)" $endpoint $slack $target]
  }
  foreach line $let_stand {
    puts $report "setup round $round: let stand, clock loads alone: $line"
  }
  return 1
}

proc setup_rounds {pass} {
  global max_rounds report reports setup_scenes
  for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign [setup_round "$pass.$round"] missed upgraded worst
    puts [format "vt swap: setup round %s: %d endpoints under target (worst %.1f ps), %d cells up one flavour" \
      $pass.$round $missed $worst $upgraded]
    puts $report [format "setup round %s: %d endpoints under target (worst %.1f ps), %d cells up one flavour" \
      $pass.$round $missed $worst $upgraded]
    if {$missed == 0} { break }
    if {$upgraded == 0 && [settled_by_clock_loads $pass.$round]} { break }
    if {$upgraded == 0} {
      set stuck {}
      foreach miss [late_misses] {
        lappend stuck [get_full_name [get_property [lindex $miss 0] endpoint]]
      }
      set listing [open $reports/vt_swap_stuck.txt w]
      foreach endpoint $stuck {
        puts $listing $endpoint
      }
      set path [lindex [find_timing_paths -scenes $setup_scenes -path_delay max -to [lindex $stuck 0]] 0]
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set inst [instance_of_pin $pin]
        set known [dict exists $::candidates $inst]
        puts $listing "  $pin [get_property $point arrival] $inst $known [expr {$known ? "[rank_of $inst] [dict get $::original $inst]" : ""}]"
      }
      close $listing
      report_checks -path_delay max -scenes $setup_scenes -to [lindex $stuck 0] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $reports/vt_swap_stuck.rpt
      fail "setup round $round found paths under target with no cell left to raise"
    }
  }
  if {$round > $max_rounds} { fail "setup targets not met after $max_rounds rounds" }
}

# HOLD
# Slower cells only lengthen the early paths, but registers' hold times and the clock pins' loads differ by
# flavour. On a path under its hold target, cells that went faster than release 1.1 had them come back to it
# and may not go beyond it again; where there is none, the capturing register returns to its flavour.
proc hold_round {pass} {
  global hold_scenes hold_guard candidates original why report no_beyond
  set restored 0
  set missed 0
  foreach path [find_timing_paths -scenes $hold_scenes -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_guard] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[get_property $path slack] >= [hold_target $endpoint]} { continue }
    incr missed
    set lowered 0
    foreach point [get_property $path points] {
      set inst [instance_of_pin [get_full_name [get_property $point pin]]]
      if {[dict exists $candidates $inst] && [rank_of $inst] > [dict get $original $inst]} {
        set_rank $inst [dict get $original $inst]
        dict set no_beyond $inst 1
        dict set why $inst "hold at $endpoint"
        incr lowered
      }
    }
    set capture [instance_of_pin $endpoint]
    if {$lowered == 0 && [dict exists $candidates $capture] && [rank_of $capture] != [dict get $original $capture]} {
      set_rank $capture [dict get $original $capture]
      dict set why $capture "hold at $endpoint"
      incr lowered
    }
    incr restored $lowered
  }
  puts $report "hold pass $pass: $missed endpoints under target, $restored cells restored"
  puts "vt swap: hold pass $pass: $missed endpoints under target, $restored cells restored"
  return [list $missed $restored]
}

# SLEW AND LOAD
# A driver whose pin or load breaks a limit that release 1.1 met goes up one flavour.
proc limit_round {pass} {
  global candidates original why report base_limits
  set raised 0
  set count 0
  dict for {inst flag} [limit_violators] {
    if {[dict exists $base_limits $inst]} { continue }
    incr count
    if {[dict exists $candidates $inst] && [rank_of $inst] < 2} {
      set_rank $inst [expr {[rank_of $inst] + 1}]
      dict set why $inst "slew or load limit"
      incr raised
    }
  }
  puts $report "limit pass $pass: $count drivers over a limit, $raised raised"
  return [list $count $raised]
}

# PASSES
# Setup rounds, then one hold and one limit round, until a pass changes nothing.
for {set pass 1} {$pass <= 8} {incr pass} {
  setup_rounds $pass
  lassign [hold_round $pass] hold_missed hold_changed
  lassign [limit_round $pass] limit_missed limit_changed
  if {$hold_changed + $limit_changed == 0} { break }
}
if {$hold_missed > 0} {
  report_checks -path_delay min -scenes $hold_scenes -group_path_count 4 -format full_clock_expanded \
    -fields {slew cap} -digits 1 -slack_max $hold_guard > $reports/vt_swap_stuck.rpt
  fail "hold targets missed at $hold_missed endpoints with no cell left to restore"
}
if {$limit_missed > 0} { fail "slew or load limits missed at $limit_missed drivers" }
if {$pass > 8} { fail "setup and hold passes did not settle" }

# RESULT
set final_setup [endpoint_slacks $setup_scenes max]
set final_hold [endpoint_slacks $hold_scenes min]
puts $report "after: [flavour_counts]"
puts $report [format "after: worst setup %.1f ps, worst hold %.1f ps" [worst_of $final_setup] [worst_of $final_hold]]
puts $report "after: setup slack at SS by endpoint (ps)\n[histogram $final_setup]"
set moves [dict create]
set changes [open $changes_file w]
puts $changes "instance\tfrom\tto\treason"
dict for {name inst} $candidates {
  set from [lindex $suffixes [dict get $original $name]]
  set to [lindex $suffixes [rank_of $name]]
  dict incr moves "$from>$to"
  set reason [expr {[dict exists $why $name] ? [dict get $why $name] : ""}]
  puts $changes "$name\t[dict get $base_of $name]_$from\t[dict get $base_of $name]_$to\t$reason"
}
close $changes
puts $report "flavour moves: $moves"
set resized 0
dict for {move count} $moves {
  if {[lindex [split $move >] 0] ne [lindex [split $move >] 1]} { incr resized $count }
}
puts $report "cells swapped: $resized"
close $report
puts "vt swap: $resized cells swapped; [flavour_counts]"

write_db $results/13_fill.odb
write_def $results/13_fill.def
