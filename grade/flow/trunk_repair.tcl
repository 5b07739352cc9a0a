source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_stage_scenes 09_cts
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $TRUNK_LAYERS
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# SETUP REPAIR PRICE
source $::env(GRADE_HOOKS)
setup_repair_price $REPAIR_AREA_PER_PERIOD

# INPUT HOLD MARGIN
# Inputs named in INPUT_HOLD_MARGIN are taken to arrive that much earlier than their constraints say, for the
# hold repair of this session alone; the constraints that sign-off reads are unchanged.
if {[info exists INPUT_HOLD_MARGIN]} {
  dict for {pattern margin} $INPUT_HOLD_MARGIN {
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$margin}] \
      [get_ports -filter "direction == input" $pattern]
  }
}
report_scene_timing $reports/cts_before_repair.txt

# PORT BUFFERS
# Every signal port gets a buffer of its own on the row nearest its pin, unless a lone buffer already stands
# on it. Clock ports feed the trees. The north ports meet only partition pins, and their buffers stand in
# the port band between the partitions' halo and the core's north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [lmap row [$block getRows] {$row getBBox}]
set buffer_width [[[ord::get_db] findMaster $PORT_BUFFER] getWidth]

proc row_point {x y} {
  set best ""
  set best_distance ""
  foreach box $::rows {
    set along [expr {min(max($x, [$box xMin]), [$box xMax] - $::buffer_width)}]
    set across [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($along - $x) + abs($across - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list [expr {$along / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
      set best_distance $distance
    }
  }
  return $best
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set buffered 0
set north_buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} { continue }
  set cells {}
  set partition_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr partition_pins
    } else {
      lappend cells [[$iterm getInst] getMaster]
    }
  }
  if {[llength $cells] + $partition_pins == 0} { continue }
  if {[llength $cells] == 1 && $partition_pins == 0 && [string match BUF* [[lindex $cells 0] getName]]} { continue }
  set box [$bterm getBBox]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER \
    -location [row_point [$box xCenter] [$box yCenter]] -buffer_name port_buffer -net_name port_net]
  set_dont_touch [list [get_name $buffer]]
  incr buffered
  if {[llength $cells] == 0} { incr north_buffered }
}
puts "port buffers: $buffered, $north_buffered of them on ports that meet only partition pins"

# REPAIR
# Both modes at SS and FF are timed together. Every SRAM input needs 50 ps of hold at each corner, so its
# hold buffers go into the bank columns beside the pins.
repair_design -case_ports
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $HOLD_SETUP_MARGIN
repair_timing -hold -hold_margin 0 -setup_margin $HOLD_SETUP_MARGIN

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_scene_timing $reports/cts_repair.txt
report_clock_skew > $reports/cts_repair_skew.rpt
report_check_types -violators > $reports/cts_repair_limits.rpt

save_stage 10_cts_repair
