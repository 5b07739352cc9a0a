source [file dirname [info script]]/common.tcl

load_stage 08_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# CORNER
# SS libraries are the only ones read. Clocks stay ideal until the tree is built.
set_timing_derate -early [expr {1.0 - $TIMING_DERATE}]
set_timing_derate -late [expr {1.0 + $TIMING_DERATE}]
dict for {cell derate} $MACRO_DERATES {
  set_timing_derate -cell_delay -early [expr {1.0 - $derate}] [get_lib_cells */$cell]
  set_timing_derate -cell_delay -late [expr {1.0 + $derate}] [get_lib_cells */$cell]
}
estimate_parasitics -placement

# AREA
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cells %d" $cells]
puts $summary [format "taps %d" $taps]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# TIMING BY CLOCK
proc pin_point {pin} {
  set name [get_full_name $pin]
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return {}
}

# One group a clock, and the group of paths bounded by set_max_delay alone (resets, crossings).
set paths_file [open $reports/place_paths.txt w]
foreach clock [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] [list {path delay}]] {
  set failing [find_timing_paths -path_group [list $clock] -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group [list $clock] -sort_by_slack -group_path_count $REPORT_PATHS \
    -endpoint_path_count 1]
  if {[llength $worst] == 0} { continue }
  set wns [get_property [lindex $worst 0] slack]
  set label [string map {" " _} $clock]
  puts $summary [format "timing %-10s worst_slack_ps %8.1f tns_ps %10.1f failing_endpoints %d" $label \
    $wns $tns [llength $failing]]
  foreach path $worst {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [pin_point $start]
    set to [pin_point $end]
    set distance [expr {[llength $from] && [llength $to] ?
      (abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu) : -1}]
    puts $paths_file [format "%-10s slack %7.1f ps  %6.1f um  %s -> %s" $label [get_property $path slack] \
      $distance [get_full_name $start] [get_full_name $end]]
  }
  if {[llength $worst]} {
    report_checks -path_group [list $clock] -format full_clock -fields {fanout capacitance slew} -digits 1 \
      >> $reports/place_worst_paths.rpt
  }
}
close $paths_file

# CONSTRAINTS AND LIMITS
check_setup -verbose > $reports/place_constraints.rpt
report_check_types -violators > $reports/place_limits.rpt
report_cell_usage > $reports/place_cells.rpt

# CONGESTION
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set routable [check_routability -allow_congestion -report_file $reports/place_congestion.rpt]
puts $summary "routable $routable"
close $summary
puts [read [open $reports/place_summary.txt]]
