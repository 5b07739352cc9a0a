set corner $::env(FLAT_CORNER)
set report_file $::env(BUDGET_REPORT)
set_thread_count $::env(NUM_CORES)

# DESIGN
# The top with its four partitions as netlists, as in flat timing, at one corner.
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
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
}

# PORT GROUPS
# Each group of partition inputs with the clock that launches it at the top. The clock of the request port is
# the partition's own port clock.
set groups {
  req_valid     port {req_valid}
  req_id_tag    port {req_id* req_tag*}
  bkq_grant     core {bkq_grant}
  bkr           core {bkr_*}
  fch_ready     core {fch_ready}
  mv            core {mv_*}
  run_enable    core {run_enable}
  host_abort    core {host_abort}
  gate_force    core {gate_force}
  idle_limit    core {idle_limit*}
  cfg           core {cfg_valid cfg_write cfg_addr* cfg_wdata*}
}

# Mean arrival of the clock at the partition's rising-edge registers, midway between early and late, as the
# partition's budgets count it. Clock gates and macros are not registers of the tree and are left out.
proc mean_clock_arrival {partition clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string first "$partition/" $name] != 0} continue
    set cell [$pin instance]
    if {[string match "ICG*" [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no registers of $clock in $partition"
  }
  return [expr {$sum / $count}]
}

# Earliest arrival of a partition input, at the first cell pins behind it.
proc earliest_arrival {partition port} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $partition/$port]]
  if {[llength $net] == 0} {
    error "no net $partition/$port"
  }
  set earliest ""
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string first "$partition/" [get_full_name $pin]] != 0} continue
    if {[get_property $pin is_hierarchical]} continue
    incr loads
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_min_$edge]
      if {$arrival eq "" || abs($arrival) > 1e10} continue
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$loads == 0} {
    return unloaded
  }
  return $earliest
}

# EARLIEST ARRIVALS
# For each group, the earliest arrival over its bits and over the four copies, against that copy's mean clock
# arrival.
set report [open $report_file w]
puts $report "earliest arrival of the partition inputs against the mean clock arrival at the partition's registers"
puts $report "flat timing of clu_top with four partitions at $corner, derated, $::env(FLAT_SOURCE)"
puts $report [format "%-12s %-6s %10s %10s %6s %8s  %s" group clock min_ps max_ps bits unread "earliest at"]
foreach {group kind patterns} $groups {
  set lowest ""
  set highest ""
  set where ""
  set bits 0
  set unloaded 0
  foreach partition $partitions {
    set clock core_clk
    if {$kind eq "port"} {
      set clock port_clk[string index $partition end]
    }
    set mean [mean_clock_arrival $partition $clock]
    foreach pattern $patterns {
      foreach port [get_pins -of_objects [get_cells $partition] -filter "direction == input"] {
        set name [lindex [split [get_full_name $port] /] end]
        if {![string match $pattern $name]} continue
        set arrival [earliest_arrival $partition $name]
        if {$arrival eq "unloaded"} {
          incr unloaded
          continue
        }
        if {$arrival eq ""} {
          error "no arrival at $partition/$name"
        }
        set budget [expr {$arrival - $mean}]
        incr bits
        if {$lowest eq "" || $budget < $lowest} {
          set lowest $budget
          set where $partition/$name
        }
        if {$highest eq "" || $budget > $highest} {
          set highest $budget
        }
      }
    }
  }
  if {$bits == 0} {
    error "no partition input matches group $group"
  }
  puts $report [format "%-12s %-6s %10.1f %10.1f %6d %8d  %s" $group $kind $lowest $highest $bits $unloaded $where]
}
close $report
puts [string trimright [read [set channel [open $report_file]]]]
close $channel
