source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(REPO_DIR)/lp/timing.tcl

# The raises that flat timing asked for go into the top's database, cell by cell to the same footprint in the
# faster flavour. The top's own hold, on both extractions at FF, must stay at its floor: a raised cell on a hold
# path under it goes back, as in the setup ECO by flavour. Nothing moves and no wire changes.
set db [ord::get_db]
set block_name $::env(DESIGN_NAME)
set hold_guard $::env(ECO_HOLD_GUARD)
set report [open $reports/flat_eco_apply.txt w]

read_db $results/13_fill.odb
load_swap_timing
set block [ord::get_db_block]

proc worst {scenes check} {
  set path [lindex [find_timing_paths -scenes $scenes -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc swap_to {inst master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "flat eco: no master $master_name" }
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  $inst swapMaster $master
  if {$held} { $inst setDoNotTouch 1 }
}

proc inst_of_pin {pin} {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $cell] == 0} { return NULL }
  return [$::block findInst [string map {\\[ [ \\] ]} [get_full_name $cell]]]
}

set hold_floor [expr {min($hold_guard, [worst $hold_scenes min])}]
set setup_before [worst $setup_scenes max]
puts $report [format "before: worst setup %.1f ps, worst hold %.1f ps on the top's own timing; hold floor %.1f ps" \
  $setup_before [worst $hold_scenes min] $hold_floor]

# RAISES
set was [dict create]
set channel [open $::env(FLAT_ECO_LIST)]
while {[gets $channel line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
  if {$inst eq "NULL"} { error "flat eco: no instance $name in the database" }
  if {[is_clock_cell $inst] || [[$inst getMaster] isSequential]} {
    puts $report "kept, clock or register: $name"
    continue
  }
  dict set was [$inst getName] [[$inst getMaster] getName]
  swap_to $inst $master_name
}
close $channel

# HOLD
set given_back 0
for {set round 1} {$round <= 8} {incr round} {
  set back 0
  foreach path [find_timing_paths -scenes $hold_scenes -path_delay min -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $hold_floor] {
    foreach point [get_property $path points] {
      set inst [inst_of_pin [get_full_name [get_property $point pin]]]
      if {$inst eq "NULL" || ![dict exists $was [$inst getName]]} { continue }
      swap_to $inst [dict get $was [$inst getName]]
      dict unset was [$inst getName]
      incr back
    }
  }
  incr given_back $back
  if {$back == 0} { break }
}

# RESULT
dict for {name old} $was {
  puts $report "raised $name from $old to [[[$block findInst $name] getMaster] getName]"
}
set final_setup [worst $setup_scenes max]
set final_hold [worst $hold_scenes min]
puts $report [format "after: %d cells raised, %d given back for hold, worst setup %.1f ps, worst hold %.1f ps" \
  [dict size $was] $given_back $final_setup $final_hold]
close $report
puts [format "flat eco: %d cells raised in the database, %d given back for hold, worst setup %.1f ps, worst hold %.1f ps" \
  [dict size $was] $given_back $final_setup $final_hold]
if {$final_hold < $hold_floor - 0.05} {
  puts "FLAT ECO ERROR: hold fell to [format %.1f $final_hold] ps"
  exit 1
}
if {$final_setup < $setup_before - 0.05} {
  puts "FLAT ECO ERROR: the top's own setup fell from [format %.1f $setup_before] to [format %.1f $final_setup] ps"
  exit 1
}

write_db $results/13_fill.odb
write_def $results/13_fill.def
