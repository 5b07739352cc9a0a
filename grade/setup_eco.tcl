source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(REPO_DIR)/lp/timing.tcl

# The last setup paths under the guard after the threshold swap, whose slack before the swap was already below
# it. Their cells go one flavour faster (RVT to LVT, LVT to SLVT), a round at a time, until each path meets the
# guard or has no cell left to raise. A raise that takes a hold path under its own guard is taken back. Then
# the hold paths under the hold guard, which the hand-off's extraction can read shorter than the router's, on
# which the flow repaired hold, go slower by flavour where setup allows.
# The flavours share their footprints, so nothing moves and no wire changes.
set db [ord::get_db]
set setup_guard $::env(ECO_SETUP_GUARD)
set hold_guard $::env(ECO_HOLD_GUARD)
set report [open $reports/setup_eco.txt w]

read_db $results/13_fill.odb
load_swap_timing

set suffixes {R L SL}
proc flavour_of {inst} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} {
    return [list $base [lsearch $::suffixes $vt]]
  }
  return {}
}

proc inst_of_pin {pin} {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $cell] == 0} { return NULL }
  return [[ord::get_db_block] findInst [string map {\\[ [ \\] ]} [get_full_name $cell]]]
}

# Cells that drive a clock net keep their flavour, as in the swap.
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc worst {scenes check} {
  set path [lindex [find_timing_paths -scenes $scenes -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

proc raise {inst} {
  lassign [flavour_of $inst] base rank
  set master [$::db findMaster ${base}_ASAP7_75t_[lindex $::suffixes [expr {$rank + 1}]]]
  if {$master eq "NULL"} { return 0 }
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  $inst swapMaster $master
  if {$held} { $inst setDoNotTouch 1 }
  return 1
}

proc lower {inst} {
  lassign [flavour_of $inst] base rank
  set master [$::db findMaster ${base}_ASAP7_75t_[lindex $::suffixes [expr {$rank - 1}]]]
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  $inst swapMaster $master
  if {$held} { $inst setDoNotTouch 1 }
}

set hold_floor [expr {min($hold_guard, [worst $hold_scenes min])}]
puts $report [format "before: worst setup %.1f ps, worst hold %.1f ps; guards %.1f and %.1f ps" \
  [worst $setup_scenes max] [worst $hold_scenes min] $setup_guard $hold_guard]

# ROUNDS
set raised [dict create]
set frozen [dict create]
for {set round 1} {$round <= 12} {incr round} {
  set misses [find_timing_paths -scenes $setup_scenes -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_guard]
  if {[llength $misses] == 0} { break }
  set changed {}
  foreach path $misses {
    set candidates {}
    foreach point [get_property $path points] {
      set inst [inst_of_pin [get_full_name [get_property $point pin]]]
      if {$inst eq "NULL" || [dict exists $frozen [$inst getName]] || [is_clock_cell $inst]} { continue }
      set flavour [flavour_of $inst]
      if {$flavour eq "" || [lindex $flavour 1] >= 2} { continue }
      if {$inst ni $candidates && $inst ni $changed} { lappend candidates $inst }
    }
    foreach inst $candidates {
      if {[raise $inst]} {
        lappend changed $inst
        dict incr raised [$inst getName]
      }
    }
  }
  if {[llength $changed] == 0} { break }
  # Hold paths that a raise took under the floor give their raised cells back.
  foreach path [find_timing_paths -scenes $hold_scenes -path_delay min -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $hold_floor] {
    foreach point [get_property $path points] {
      set inst [inst_of_pin [get_full_name [get_property $point pin]]]
      if {$inst eq "NULL" || $inst ni $changed} { continue }
      lower $inst
      dict set frozen [$inst getName] 1
      dict incr raised [$inst getName] -1
    }
  }
  puts $report [format "round %d: %d paths under %.1f ps, %d cells raised, worst setup %.1f ps, worst hold %.1f ps" \
    $round [llength $misses] $setup_guard [llength $changed] [worst $setup_scenes max] [worst $hold_scenes min]]
}

# HOLD ROUNDS
# Hold paths under the hold guard, in either extraction, take their cells one flavour slower (SLVT to LVT, LVT
# to RVT), one cell at a time. A cell goes back if the level's worst setup then falls under the guard, or under
# its worst before these rounds.
set lowered [dict create]
set setup_floor [expr {min($setup_guard, [worst $setup_scenes max])}]
for {set round 1} {$round <= 8} {incr round} {
  set misses [find_timing_paths -scenes $hold_scenes -path_delay min -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [expr {$hold_guard - 0.05}]]
  if {[llength $misses] == 0} { break }
  set changed 0
  foreach path $misses {
    foreach point [get_property $path points] {
      set inst [inst_of_pin [get_full_name [get_property $point pin]]]
      if {$inst eq "NULL" || [dict exists $frozen [$inst getName]] || [is_clock_cell $inst]} { continue }
      if {[[$inst getMaster] isSequential]} { continue }
      set flavour [flavour_of $inst]
      if {$flavour eq "" || [lindex $flavour 1] == 0} { continue }
      lower $inst
      if {[worst $setup_scenes max] < $setup_floor - 0.05} {
        raise $inst
        dict set frozen [$inst getName] 1
        continue
      }
      dict incr lowered [$inst getName]
      incr changed
    }
  }
  puts $report [format "hold round %d: %d paths under %.1f ps, %d cells lowered, worst setup %.1f ps, worst hold %.1f ps" \
    $round [llength $misses] $hold_guard $changed [worst $setup_scenes max] [worst $hold_scenes min]]
  if {$changed == 0} { break }
}
dict for {name steps} $lowered {
  puts $report "lowered $name by $steps to [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}

# RESULT
set count 0
dict for {name steps} $raised {
  if {$steps > 0} {
    incr count
    puts $report "raised $name by $steps to [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
}
set final_setup [worst $setup_scenes max]
set final_hold [worst $hold_scenes min]
puts $report [format "after: %d cells raised, %d lowered, worst setup %.1f ps, worst hold %.1f ps" $count \
  [dict size $lowered] $final_setup $final_hold]
close $report
puts [format "setup eco: %d cells raised, %d lowered, worst setup %.1f ps, worst hold %.1f ps" $count \
  [dict size $lowered] $final_setup $final_hold]
if {$final_hold < $hold_floor - 0.05} {
  puts "SETUP ECO ERROR: hold fell to [format %.1f $final_hold] ps"
  exit 1
}

write_db $results/13_fill.odb
write_def $results/13_fill.def
