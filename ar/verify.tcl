source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(REPO_DIR)/lp/timing.tcl

# The recovered and routed layout on its own two extractions, after the ECO by flavour. Sign-off must read
# setup at +16 ps or more and hold at +7 ps or more; the stage aimed at its own guards above those.
set setup_limit $::env(AR_SETUP_LIMIT)
set hold_limit $::env(AR_HOLD_LIMIT)
read_db $results/13_fill.odb
load_swap_timing
set report [open $reports/recover_verify.txt w]

proc histogram {scenes check} {
  set bins {-1e9 0 7 10 16 20 30 50 100 200 500 1e9}
  set counts [lrepeat [expr {[llength $bins] - 1}] 0]
  set slacks [dict create]
  foreach path [find_timing_paths -scenes $scenes -path_delay $check -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
  }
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

set worst [dict create]
foreach {label scenes check} [list setup $setup_scenes max hold $hold_scenes min] {
  set path [lindex [find_timing_paths -scenes $scenes -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "RECOVERY CHECK FAIL: no $label path timed"
    exit 1
  }
  dict set worst $label [get_property $path slack]
  puts $report [format "worst %s %.1f ps at %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  puts $report "$label slack by endpoint (ps), [expr {$check eq "max" ? "SS" : "FF"}]\n[histogram $scenes $check]"
}
report_checks -path_delay max -scenes $setup_scenes -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/recover_verify_paths.rpt
report_checks -path_delay min -scenes $hold_scenes -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 >> $reports/recover_verify_paths.rpt
close $report

set failed 0
foreach {label limit} [list setup $setup_limit hold $hold_limit] {
  set slack [dict get $worst $label]
  set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s recovery %s: worst %.1f ps on both extractions (limit %.1f ps)" $verdict $label $slack $limit]
}
exit $failed
