source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clu_top.gates.tcl
source [file dirname [info script]]/scan_order.tcl

load_stage 08_detail_place
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $TRUNK_LAYERS
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc sort_by_x {iterms} {
  set keyed [lmap iterm $iterms {list [lindex [centre_of $iterm] 0] $iterm}]
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Every register and macro clock pin below a net, through buffers and inverters. Local clock gates are left
# out, or passed through where asked.
proc sinks_below {net {through_gates 0}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[is_clock_gate $inst]} {
        set output [$inst findITerm GCLK]
        if {$through_gates && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Nets below a root that drive register clock pins directly.
proc leaf_nets_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $current }
  }
  return $leaves
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc spread_of {iterms} {
  set values [lsort -real [lmap iterm $iterms {arrival $iterm}]]
  return [list [lindex $values 0] [lindex $values end]]
}

# SINKS
# core_clk reaches the four partition pins, the two regional gates and the free branch, whose registers
# include a few local write-enable gates. fab_clk has local gates of its own.
set clock_net [clock_input_net]
set array_gate [array_gate]
set insert_gate [insert_gate]
set partition_pins {}
set free_sinks {}
set local_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $iterm
  } elseif {$inst ne $array_gate && $inst ne $insert_gate} {
    lappend free_sinks $iterm
    if {[is_clock_gate $inst]} { lappend local_gates $inst }
  }
}
set partition_pins [sort_by_x $partition_pins]
set fab_net [[$block findBTerm fab_clk] getNet]
set fab_gates {}
foreach iterm [$fab_net getITerms] {
  if {[is_clock_gate [$iterm getInst]]} { lappend fab_gates [$iterm getInst] }
}
puts "trunk: [llength $partition_pins] partition pins, gates [$array_gate getName] and [$insert_gate getName],\
  [llength $free_sinks] free-running registers and local gates, [llength $local_gates] local gates of core_clk,\
  [llength $fab_gates] of fab_clk"

# The SRAMs leave the bank-array gate's net until its register tree stands, so that the tree builder gives them
# no macro tree of their own.
set array_clock [[$array_gate findITerm GCLK] getNet]
set sram_clocks {}
foreach iterm [$array_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
puts "trunk: [llength $sram_clocks] SRAM clock pins held apart"

# TRUNK PLACES
# North from the pin to the middle band, where it splits east and west to a buffer between each pair of
# partitions, and from there to a buffer right below each partition pin. A third branch at the split serves
# the two gates and the free-running registers, with its last buffers beside them.
lassign [centre_of [$block findBTerm $CORE_CLOCK_PORT]] pin_x pin_y
set sram_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $PARTITION_MASTER} {
    set sram_top [expr {max($sram_top, [um [[$inst getBBox] yMax]])}]
  }
}
set partition_bottom [um [[[[lindex $partition_pins 0] getInst] getBBox] yMin]]
set split_y [expr {($sram_top + $partition_bottom) / 2.0}]
set below_partition [expr {$partition_bottom - $MACRO_ROWS_HALO_Y - 1.0}]

set free_x [expr {[::tcl::mathop::+ {*}[lmap iterm $free_sinks {lindex [centre_of $iterm] 0}]] / [llength $free_sinks]}]
set free_y [expr {[::tcl::mathop::+ {*}[lmap iterm $free_sinks {lindex [centre_of $iterm] 1}]] / [llength $free_sinks]}]
set half [expr {[llength $partition_pins] / 2}]
set west_pins [lrange $partition_pins 0 [expr {$half - 1}]]
set east_pins [lrange $partition_pins $half end]
proc middle_x {iterms} {
  return [expr {([lindex [centre_of [lindex $iterms 0]] 0] + [lindex [centre_of [lindex $iterms end]] 0]) / 2.0}]
}
lassign [centre_of [$array_gate findITerm CLK]] array_x array_y
lassign [centre_of [$insert_gate findITerm CLK]] insert_x insert_y

# TRUNK CELLS
proc trunk_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  set_dont_touch [list $name]
  lappend ::trunk_nets $output
  puts [format "trunk: %-22s %-22s at %7.2f %7.2f" $name $master $x $y]
  return $output
}

set trunk_nets [list $clock_net]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set spine [trunk_buffer trunk_root $TRUNK_ROOT_BUFFER $pin_x [expr {$pin_y + 2.0}] $clock_net]
set split [trunk_buffer trunk_split $TRUNK_ROOT_BUFFER $pin_x $split_y $spine]

set index 0
foreach side {west east} pins [list $west_pins $east_pins] {
  set branch [trunk_buffer trunk_$side $TRUNK_BUFFER [middle_x $pins] $split_y $split]
  foreach iterm $pins {
    lassign [centre_of $iterm] x y
    set stub [trunk_buffer trunk_partition$index $TRUNK_BUFFER $x $below_partition $branch]
    $iterm connect $stub
    incr index
  }
}

set local [trunk_buffer trunk_local $TRUNK_BUFFER [expr {$pin_x + 2.0}] [expr {$split_y - 2.0}] $split]
set array_tap [trunk_buffer trunk_array_gate $TRUNK_BUFFER [expr {$array_x - 3.0}] $array_y $local]
[$array_gate findITerm CLK] connect $array_tap
set insert_tap [trunk_buffer trunk_insert_gate $TRUNK_BUFFER [expr {$insert_x - 3.0}] $insert_y $local]
[$insert_gate findITerm CLK] connect $insert_tap
set free_root [trunk_buffer trunk_free $TRUNK_BUFFER $free_x $free_y $local]
foreach iterm $free_sinks {
  $iterm connect $free_root
}

# TRUNK WIRES
# On M6 and M7 only, where the wires run straight and far. Their width tables skip from 32 nm to 160 nm, and the
# router gives a rule of twice the width up as taper, so the trunk takes 160 nm with the wide wires' 72 nm space.
# The last few microns into a partition pin or a gate stay at plain width: a wide wire jogging onto a partition
# pin broke M7's rule of rectangles only.
create_ndr -name trunk_rule -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
  set feeds_trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match trunk_* [[$iterm getInst] getName]]} { set feeds_trunk 0 }
  }
  if {$feeds_trunk} {
    assign_ndr -ndr trunk_rule -net [$net getName]
  }
}
set_net_routing -layers $TRUNK_LAYERS [lmap net $trunk_nets {$net getName}]

# REGIONAL TREES
# Built on the tap nets alone, so the trunk stays as it is, and on each local gate's own net, which would
# otherwise get no tree. Skew is bounded, or the builder spends it on data.
set tap_nets [list [$free_root getName] [$array_clock getName] [[[$insert_gate findITerm GCLK] getNet] getName] \
  [$fab_net getName]]
foreach gate [concat $local_gates $fab_gates] {
  lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets $tap_nets \
  -buf_list $CLOCK_BUFFERS \
  -root_buf $CLOCK_ROOT_BUFFER \
  -max_skew $CLOCK_MAX_SKEW \
  -max_slew $CLOCK_MAX_SLEW \
  -sink_clustering_size $CLOCK_CLUSTER_SIZE
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Each SRAM's clock pin gets a buffer of its own beside the nearest leaf buffer of the bank-array tree, on that
# buffer's input, so that it sees the edge with the registers around it. On the leaf net itself its 25 fF came
# 40 ps late.
set leaves [leaf_nets_below $array_clock]
set sram_index 0
foreach sram_clock $sram_clocks {
  lassign [centre_of $sram_clock] x y
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      lassign [centre_of $iterm] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  set name sram_clock$sram_index
  incr sram_index
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER] $name]
  lassign [$best getLocation] copy_x copy_y
  $copy setLocation $copy_x $copy_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $sram_clock connect $net
  puts [format "trunk: %-48s by %-14s beside %-24s %6.1f um away" [pin_name $sram_clock] $name [$best getName] \
    $best_distance]
}

# LOCAL GATES
# The tree builder hangs each local gate on a leaf, so its registers would come a gate and a tree late. Each
# gate instead takes its clock from high in its branch, by a buffer of its own beside it, and is padded to the
# branch's leaves below. The core's gates hang on the net that feeds the free branch's root, so that padding
# that root does not move them.
proc hang_gate {gate root name} {
  set clock_pin [$gate findITerm CLK]
  lassign [centre_of $clock_pin] x y
  $clock_pin disconnect
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::LOCAL_GATE_BUFFER] $name]
  $buffer setLocation [expr {round(($x - 1.0) * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  return $net
}

set local_taps {}
set index 0
foreach gate $local_gates {
  lappend local_taps [list [hang_gate $gate $local local_gate$index] $gate]
  incr index
}
set fab_taps {}
foreach gate $fab_gates {
  lappend fab_taps [list [hang_gate $gate $fab_net local_gate$index] $gate]
  incr index
}
puts "trunk: [llength $local_taps] core and [llength $fab_taps] fab local gates hung high in their branches"

# LEGALIZATION
detailed_placement
check_placement -verbose

# SCAN ORDER
# The chains were stitched by location before the tree existed, so their links join registers of different
# branches, which then need hold buffers. They are walked again by clock leaf and gate.
order_scan_chains

# BALANCE
# Delay is only ever added, a buffer at a time at the root of a branch, while it brings the branch's mean
# arrival nearer its aim. The gates' clock pins aim at the partition pins. The regions' registers then aim
# at the latest of them, a partition's own latency counted behind its pin, and the partition pins follow.
# Arrivals are read on global routes: on placement estimates the padded branches came out up to 14 ps slower
# once routed, and the bank-array tree 18 ps faster.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -allow_congestion
estimate_parasitics -global_routing

# One pad, routed, and the branch's mean arrival with it; the pad is taken out again unless kept.
proc try_pad {net cell sinks keep} {
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [get_pins [pin_name $iterm]] }
  }
  global_route -start_incremental
  set pad [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name ${name}_pad -net_name ${name}_pad]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set mean [mean_arrival $sinks]
  if {!$keep} {
    global_route -start_incremental
    remove_buffers [list [get_name $pad]]
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  return $mean
}

# Each step tries every pad cell and keeps the one that brings the mean nearest the aim, if any does.
proc pad_net {net target sinks} {
  set count 0
  set mean [mean_arrival $sinks]
  while {$count < 12} {
    set best ""
    set best_error [expr {abs($target - $mean)}]
    foreach cell $::PAD_BUFFERS {
      set error [expr {abs($target - [try_pad $net $cell $sinks 0])}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} { break }
    set mean [try_pad $net $best $sinks 1]
    incr count
  }
  puts [format "trunk: %-24s %2d pad buffers, mean arrival %6.1f ps for %6.1f ps" [$net getName] $count \
    $mean $target]
}

set partition_arrival [mean_arrival $partition_pins]
pad_net $array_tap $partition_arrival [list [$array_gate findITerm CLK]]
pad_net $insert_tap $partition_arrival [list [$insert_gate findITerm CLK]]

set regions [list $free_root $array_clock [[$insert_gate findITerm GCLK] getNet]]
set leaf_target [expr {$partition_arrival + $CHANNEL_CLOCK_LATENCY}]
foreach root $regions {
  set leaf_target [expr {max($leaf_target, [mean_arrival [sinks_below $root]])}]
}
proc gated_sinks {tap} {
  return [sinks_below [[[lindex $tap 1] findITerm GCLK] getNet]]
}
foreach tap $local_taps {
  set leaf_target [expr {max($leaf_target, [mean_arrival [gated_sinks $tap]])}]
}
foreach root $regions {
  pad_net $root $leaf_target [sinks_below $root]
}
foreach tap $local_taps {
  pad_net [lindex $tap 0] $leaf_target [gated_sinks $tap]
}

# The fab tree's own leaves set the aim of its gates. A gate whose registers come later is reported.
set fab_target [mean_arrival [sinks_below $fab_net]]
foreach tap $fab_taps {
  pad_net [lindex $tap 0] $fab_target [gated_sinks $tap]
}
# The four partition branches are drawn alike (the pins at one offset in each partition, the branch buffers
# mirrored about the east and west buffers), so they take the same pads, chosen on their mean arrival. Padded
# one by one, partition 2 took one pad fewer than the others on the global routes and came out 14 to 15 ps
# before them once routed, which the whole domain's skew paid (run grade_closure_1, round 14).
proc pad_nets_alike {nets target sinks} {
  set count 0
  set mean [mean_arrival $sinks]
  while {$count < 12} {
    set best ""
    set best_error [expr {abs($target - $mean)}]
    foreach cell $::PAD_BUFFERS {
      global_route -start_incremental
      set pads {}
      foreach net $nets {
        set name [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} { lappend loads [get_pins [pin_name $iterm]] }
        }
        lappend pads [get_name [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name ${name}_pad \
          -net_name ${name}_pad]]
      }
      global_route -end_incremental
      estimate_parasitics -global_routing
      set error [expr {abs($target - [mean_arrival $sinks])}]
      if {[llength $pads] != [llength $nets] || "" in $pads} { error "trunk: a pad without a name" }
      global_route -start_incremental
      remove_buffers $pads
      global_route -end_incremental
      estimate_parasitics -global_routing
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} { break }
    global_route -start_incremental
    foreach net $nets {
      set name [$net getName]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [get_pins [pin_name $iterm]] }
      }
      insert_buffer -load_pins $loads -buffer_cell $best -buffer_name ${name}_pad -net_name ${name}_pad
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set mean [mean_arrival $sinks]
    incr count
  }
  foreach iterm $sinks {
    puts [format "trunk: %-24s %2d pad buffers alike, arrival %6.1f ps for a mean of %6.1f ps" [pin_name $iterm] \
      $count [arrival $iterm] $target]
  }
}
pad_nets_alike [lmap iterm $partition_pins {$iterm getNet}] [expr {$leaf_target - $CHANNEL_CLOCK_LATENCY}] \
  $partition_pins

detailed_placement
check_placement -verbose
global_route -allow_congestion
estimate_parasitics -global_routing

# REPORTS
set report [open $reports/trunk.rpt w]
puts $report [format "%-34s %8s %8s %8s %6s" region min_ps mean_ps max_ps sinks]
proc report_region {label sinks} {
  lassign [spread_of $sinks] low high
  puts $::report [format "%-34s %8.1f %8.1f %8.1f %6d" $label $low [mean_arrival $sinks] $high [llength $sinks]]
}
foreach iterm $partition_pins {
  report_region "pin [pin_name $iterm]" [list $iterm]
}
report_region "gate [pin_name [$array_gate findITerm CLK]]" [list [$array_gate findITerm CLK]]
report_region "gate [pin_name [$insert_gate findITerm CLK]]" [list [$insert_gate findITerm CLK]]
report_region "bank array registers and SRAMs" [sinks_below [[$array_gate findITerm GCLK] getNet]]
report_region "SRAM clock pins" $sram_clocks
report_region "insert engine" [sinks_below [[$insert_gate findITerm GCLK] getNet]]
report_region "free branch" [sinks_below [[[$block findInst trunk_free] findITerm Y] getNet]]
foreach tap $local_taps {
  report_region "local gate [[lindex $tap 1] getName]" [gated_sinks $tap]
}
report_region "fab_clk" [sinks_below $fab_net 1]
foreach tap $fab_taps {
  report_region "local gate [[lindex $tap 1] getName]" [gated_sinks $tap]
}
puts $report ""
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    set output [$inst findITerm Y]
    puts $report [format "%-34s %-22s %8.1f ps at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
      [arrival $output] {*}[centre_of $output]]
  }
}
close $report
puts [read [open $reports/trunk.rpt]]
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

save_stage 09_cts
