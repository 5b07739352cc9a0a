package require json

set highest 0.0
foreach name [lrange $argv 1 end] {
  set channel [open [lindex $argv 0]/$name.json r]
  set report [json::json2dict [read $channel]]
  close $channel
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    set total [expr {$total + [dict get $report $group total]}]
  }
  set highest [expr {max($highest, $total)}]
}
if {$highest <= 0.0} {
  puts stderr "no partition power in [lindex $argv 0]"
  exit 1
}
puts [format %.3f [expr {1000.0 * $highest}]]
