set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set report_file $::env(FLAT_REPORT)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Standard cells first, since the first library sets the units; the partition is read as its netlist, never as
# its timing view.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes clu_top]} {
  error "the netlists do not link: a cell is in no library"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == clu_channel" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "[llength $partitions] instances of clu_channel in the top netlist, 4 expected"
}

# PARASITICS
# Each copy of the partition takes the partition's own file under its instance path. The files are read again
# after the constraints, because a port load set later is timed wrongly until then.
proc read_parasitics {partitions} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
  }
}
read_parasitics $partitions

# CONSTRAINTS
# The routed design has its clock trees, so the port budgets count from the mean arrival at the registers.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# The request FIFO inside each partition crosses between its port clock and core_clk. The partition's own
# constraints bound those paths by the core period without a hold check; the top's constraints never see them,
# because at the top the partition is a timing view.
set core_period [get_property [get_clocks core_clk] period]
foreach clock [get_clocks port_clk*] {
  set_max_delay $core_period -ignore_clock_latency -from $clock -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $clock
  set_false_path -hold -from $clock -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $clock
}
read_parasitics $partitions

# FILES AGAINST NETLISTS
# Every net that a parasitics file describes must exist under its instance path, or the file was written from
# another database than the netlist.
proc foreign_nets {file path} {
  set channel [open $file]
  set names [dict create]
  set foreign 0
  set first ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
      if {[regexp {^\*(\d+)$} $name -> index]} {
        set name [dict get $names $index]
      }
      set name [string map {\\ ""} $name]
      if {$path ne ""} {
        set name $path/$name
      }
      if {[sta::find_net $name] eq "NULL"} {
        if {$first eq ""} { set first $name }
        incr foreign
      }
    }
  }
  close $channel
  if {$foreign > 0} {
    puts "$file: $foreign nets, as $first, are not in the netlist"
  }
  return $foreign
}
set foreign [foreign_nets $::env(FLAT_TOP_SPEF) ""]
incr foreign [foreign_nets $::env(FLAT_CHANNEL_SPEF) [lindex $partitions 0]]
set unannotated 0
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated} $annotation -> unannotated

# SLACK BY CLOCK
# One group a capturing clock, and the group of paths bounded by set_max_delay alone (resets, crossings).
set report [open $report_file w]
puts $report "flat timing of clu_top with [llength $partitions] partitions, mode $mode, corner $corner, $::env(FLAT_SOURCE)"
puts $report [format "%-12s %12s %9s %12s %9s" group setup_ps failing hold_ps failing]
set violations 0
foreach group [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] [list {path delay}]] {
  set row [list $group]
  foreach delay {max min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      lappend row - 0
      continue
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set slack [get_property [lindex $worst 0] slack]
    lappend row [format %.1f $slack] [llength $failing]
    incr violations [llength $failing]
  }
  puts $report [format "%-12s %12s %9s %12s %9s" {*}$row]
}
puts $report "$unannotated drivers without parasitics, $foreign nets of the files not in the netlists"
close $report

if {$violations > 0} {
  report_checks -path_delay min_max -group_path_count 50 -endpoint_path_count 1 -slack_max 0 -format full_clock \
    -digits 1 > [file rootname $report_file].paths
}
puts [string trimright [read [set channel [open $report_file]]]]
close $channel

if {$foreign > 0} {
  puts "FLAT TIMING FAIL: the parasitics do not belong to the netlists"
  exit 1
}
if {$violations > 0} {
  puts "FLAT TIMING FAIL: $violations failing endpoints in $mode at $corner (paths in [file rootname $report_file].paths)"
  exit 1
}
puts "FLAT TIMING PASS: $mode at $corner"
