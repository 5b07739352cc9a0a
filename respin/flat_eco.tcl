# The top's own timing reads each partition as its timing view, and its port budgets count from the mean clock
# arrival of the top's registers alone, so paths into and across the partitions read differently in flat timing.
# This run times the recovered top with four partitions as netlists at SS in function mode, raises the top's
# cells on every path under the guard one flavour at a time, as the setup ECO by flavour does, and writes the
# raises for the top's database. Registers and the cells that end a path keep their flavour.
set guard $::env(FLAT_ECO_GUARD)
set list_file $::env(FLAT_ECO_LIST)
set report [open $::env(FLAT_ECO_REPORT) w]
set_thread_count $::env(NUM_CORES)

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes clu_top]} {
  error "the netlists do not link: a cell is in no library"
}
set partitions [lmap cell [get_cells -filter "ref_name == clu_channel" *] {get_full_name $cell}]
if {[llength $partitions] != 4} {
  error "[llength $partitions] instances of clu_channel in the top netlist, 4 expected"
}

# PARASITICS AND CONSTRAINTS
# As in flat timing: read again after the constraints, with the request FIFO's crossings inside each partition
# bounded by the core period.
proc read_parasitics {partitions} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
  }
}
read_parasitics $partitions
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks core_clk] period]
foreach clock [get_clocks port_clk*] {
  set_max_delay $core_period -ignore_clock_latency -from $clock -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $clock
  set_false_path -hold -from $clock -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $clock
}
read_parasitics $partitions

# FLAVOURS
set suffixes {R L SL}
proc faster_cell {ref} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $ref -> base vt]} { return "" }
  set next ${base}_ASAP7_75t_[lindex $::suffixes [expr {[lsearch $::suffixes $vt] + 1}]]
  set cells [get_lib_cells -quiet */$next]
  if {[llength $cells] == 0} { return "" }
  return [lindex $cells 0]
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

# ROUNDS
# Only the top's own cells between a path's first and last instance are raised: a partition is hardened, and a
# register or a clock gate at either end would move the clock tree's loads.
puts $report [format "before: worst setup %.1f ps in flat timing at SS, function mode; guard %.1f ps" [worst_setup] $guard]
set raised [dict create]
for {set round 1} {$round <= 12} {incr round} {
  set misses [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $guard]
  if {[llength $misses] == 0} { break }
  set changed 0
  foreach path $misses {
    set points [get_property $path points]
    set first [get_full_name [get_cells -quiet -of_objects [get_property [lindex $points 0] pin]]]
    set last [get_full_name [get_cells -quiet -of_objects [get_property [lindex $points end] pin]]]
    set seen {}
    foreach point $points {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0} { continue }
      set name [get_full_name $cell]
      if {$name in [list $first $last] || [string first / $name] >= 0 || $name in $seen} { continue }
      lappend seen $name
      set faster [faster_cell [get_property $cell ref_name]]
      if {$faster eq ""} { continue }
      replace_cell $cell $faster
      dict set raised $name [get_name $faster]
      incr changed
    }
  }
  puts $report [format "round %d: %d paths under %.1f ps, %d cells raised, worst setup %.1f ps" $round \
    [llength $misses] $guard $changed [worst_setup]]
  if {$changed == 0} { break }
}
set after [worst_setup]
puts $report [format "after: %d cells raised, worst setup %.1f ps in flat timing" [dict size $raised] $after]
close $report
puts [format "flat eco: %d cells raised, worst setup %.1f ps in flat timing at SS (guard %.1f ps)" \
  [dict size $raised] $after $guard]

set channel [open $list_file w]
dict for {name cell} $raised {
  puts $channel "$name $cell"
}
close $channel
