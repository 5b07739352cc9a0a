source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_stage_scenes 10_cts_repair
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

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

# GLOBAL ROUTE
# Without -allow_congestion the route stops on any overflow, so detailed routing never starts on an overfull die.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scene_timing $reports/global_route_before_repair.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $HOLD_SETUP_MARGIN
# The margin pass gives up on ends that cannot reach the whole margin; these are padded to zero where setup
# allows.
repair_timing -hold -hold_margin 0 -setup_margin $HOLD_SETUP_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ANTENNAS
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  check_antennas -report_file $reports/antenna_global_route.rpt
}

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_scene_timing $reports/global_route.txt
report_check_types -violators > $reports/global_route_limits.rpt

write_guides [stage_path 11_global_route guide]
save_stage 11_global_route
