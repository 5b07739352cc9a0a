source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_stage_scenes 11_global_route
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
read_guides [stage_path 11_global_route guide]

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/detail_route_drc.rpt \
  -verbose 1

# CHECKS
set antennas [check_antennas -report_file $reports/antenna_detail_route.rpt]
puts "antenna violations $antennas"
check_routing $reports/detail_route_check.rpt
puts "router violations [count_markers $reports/detail_route_check.rpt]"

save_stage 12_detail_route
