# PARTITION BOUNDARY SLACK
# The routed release 1.1 top, timed with release 1.1's partition views, gives for each partition port the worst
# late slack through it over the four instances, both modes at SS. The partition's swap may take half of what
# lies above the guard band, and leaves the rest to the top's own swap.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source [file dirname [info script]]/timing.tcl

read_db $::env(LP_TOP_DB)
load_swap_timing

# SLACK BY PORT
set block [ord::get_db_block]
set worst [dict create]
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clu_channel"} { continue }
  incr instances
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    set port [[$iterm getMTerm] getName]
    set pin [get_pins -quiet [$inst getName]/$port]
    if {$pin eq ""} { continue }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
      dict set worst $port $slack
    }
  }
}
if {$instances == 0 || [dict size $worst] == 0} {
  puts "BOUNDARY ERROR: no partition port is timed in the top"
  exit 1
}

set out [open $::env(LP_BOUNDARY) w]
puts $out "port\ttop_slack_ps"
foreach port [lsort -dictionary [dict keys $worst]] {
  puts $out [format "%s\t%.2f" $port [dict get $worst $port]]
}
close $out
puts "boundary: [dict size $worst] partition ports timed in $instances instances"
