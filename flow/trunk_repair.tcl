source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_stage_scenes 09_cts
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $TRUNK_LAYERS
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement
report_scene_timing $reports/cts_before_repair.txt

# PORT BUFFERS
# Every port that meets the top's own logic gets a buffer of its own, unless a lone buffer already stands on it.
# Clock ports feed the trees, and the ports at the north edge meet only partition pins, which have their
# buffers inside; the partitions' band has no rows for a buffer anyway.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} { continue }
  set cells {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend cells [[$iterm getInst] getMaster] }
  }
  if {[llength $cells] == 0} { continue }
  if {[llength $cells] == 1 && [string match BUF* [[lindex $cells 0] getName]]} { continue }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch [list [get_name $buffer]]
  incr buffered
}
puts "port buffers: $buffered"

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
