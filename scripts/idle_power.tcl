package require json

proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path r} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

if {[llength $argv] != 4} {
  fail "usage: idle_power.tcl LIMIT_PCT WORKLOAD_DIR IDLE_DIR NAMES"
}
lassign $argv limit workload_dir idle_dir names

# STANDARD-CELL GROUPS
# Macros (SRAMs and, at the top, the partitions' abstracts) are left out; each partition is counted from its own
# database under its own instance's activity.
set groups {Sequential Combinational Clock}
set kinds {internal switching leakage}
set minimum_flop_share 0.95

foreach window {workload idle} {
  set folder [set ${window}_dir]
  foreach kind $kinds { set sum($window,$kind) 0.0 }
  foreach name $names {
    set report [json::json2dict [read_file $folder/$name.json]]
    foreach kind $kinds {
      set value 0.0
      foreach group $groups {
        if {![dict exists $report $group $kind]} {
          fail "$folder/$name.json has no $group $kind power"
        }
        set value [expr {$value + [dict get $report $group $kind]}]
      }
      set part($window,$name,$kind) $value
    }

    # The figures mean nothing when the register and gate names did not match the netlist.
    set counts [string map {\n " "} [read_file $folder/$name.counts]]
    foreach key {flops flops_annotated gates gates_annotated pins annotated_pins port_clock_switching_w} {
      set index [lsearch -exact $counts $key]
      if {$index < 0} {
        fail "$folder/$name.counts has no $key"
      }
      set count($key) [lindex $counts [expr {$index + 1}]]
    }
    if {$count(flops) == 0 || $count(flops_annotated) < $minimum_flop_share * $count(flops)} {
      fail "$name in $window: only $count(flops_annotated) of $count(flops) flops take the bench's activity"
    }
    if {$count(gates_annotated) != $count(gates)} {
      fail "$name in $window: $count(gates_annotated) of $count(gates) clock gates take the bench's activity"
    }
    set annotation($window,$name) [format "%d/%d flops, %d/%d gates, %.1f %% of pins" $count(flops_annotated) \
      $count(flops) $count(gates_annotated) $count(gates) [expr {100.0 * $count(annotated_pins) / $count(pins)}]]

    # Clock nets driven by a port belong to no cell's switching, so they are added here.
    set part($window,$name,switching) [expr {$part($window,$name,switching) + $count(port_clock_switching_w)}]
    foreach kind $kinds {
      set sum($window,$kind) [expr {$sum($window,$kind) + $part($window,$name,$kind)}]
    }
    set window_ns($window) [lrange [lindex [split [read_file $folder/$name.counts] \n] 0] 1 2]
  }
  set sum($window,total) [expr {$sum($window,internal) + $sum($window,switching) + $sum($window,leakage)}]
}

# TABLE
puts [format "%-10s %-10s %10s %10s %10s %10s  %s" window part internal_mw switching_mw leakage_mw total_mw annotated]
foreach window {workload idle} {
  foreach name $names {
    set total [expr {$part($window,$name,internal) + $part($window,$name,switching) + $part($window,$name,leakage)}]
    puts [format "%-10s %-10s %10.3f %10.3f %10.3f %10.3f  %s" $window $name \
            [expr {1e3 * $part($window,$name,internal)}] [expr {1e3 * $part($window,$name,switching)}] \
            [expr {1e3 * $part($window,$name,leakage)}] [expr {1e3 * $total}] $annotation($window,$name)]
  }
  puts [format "%-10s %-10s %10.3f %10.3f %10.3f %10.3f  window %s ns" $window all \
          [expr {1e3 * $sum($window,internal)}] [expr {1e3 * $sum($window,switching)}] \
          [expr {1e3 * $sum($window,leakage)}] [expr {1e3 * $sum($window,total)}] [join $window_ns($window) " to "]]
}

if {$sum(workload,total) <= 0.0} {
  fail "full-load power is zero"
}
set ratio [expr {100.0 * $sum(idle,total) / $sum(workload,total)}]
puts [format "idle_power_pct %.2f (limit %s %%)" $ratio $limit]
if {$ratio > $limit} {
  fail [format "idle standard-cell power is %.2f %% of full load" $ratio]
}
puts "IDLE POWER PASS"
