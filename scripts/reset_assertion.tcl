set report_file $::env(RESET_REPORT)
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
set partitions [lsort [lmap cell [get_cells -filter "ref_name == clu_channel" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "[llength $partitions] instances of clu_channel in the top netlist, 4 expected"
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
}

# ASSERTION DELAYS
# A reset pin reaches the readies and valids through asynchronous clears, whose arcs the timer follows only when
# asked. Each output must fall within the specification's window after its reset pin falls.
set sta_preset_clear_arcs_enabled 1
set report [open $report_file w]
puts $report "reset assertion at $::env(FLAT_CORNER), pin fall to output fall (ns)"
set failed 0
foreach {pin outputs limit} $::env(RESET_LIMITS) {
  set ports [get_ports -quiet $outputs]
  if {[llength $ports] == 0} {
    puts $report "$pin: no output matches $outputs FAIL"
    incr failed
    continue
  }
  foreach port $ports {
    set name [get_full_name $port]
    set ends [find_timing_paths -from [get_ports $pin] -fall_to $port -path_delay max -unconstrained \
      -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $report [format "%-12s %-16s no path from the pin FAIL" $pin $name]
      incr failed
      continue
    }
    # The window counts from the pin's own fall, so an input delay on the pin (fab_rst_n has the host's) is
    # taken off the arrival.
    set end [lindex $ends 0]
    set pin_arrival [get_property [lindex [get_property $end points] 0] arrival]
    set delay [expr {[$end data_arrival_time] * 1e9 - $pin_arrival / 1000.0}]
    set verdict [expr {$delay <= $limit ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { incr failed }
    puts $report [format "%-12s %-16s %6.3f limit %5.2f %s" $pin $name $delay $limit $verdict]
  }
}
puts $report [expr {$failed == 0 ? "RESET ASSERTION PASS" : "RESET ASSERTION FAIL: $failed outputs"}]
close $report
if {$failed > 0} {
  exit 1
}
