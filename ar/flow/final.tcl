source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_stage_scenes 15_recover
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_connect

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $reports/antenna_final.rpt]
check_routing $reports/final_drc.rpt
set markers [count_markers $reports/final_drc.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
read_spef $reports/final.spef
report_design_area
report_scene_timing $reports/final_timing.txt
report_clock_skew > $reports/final_skew.rpt
report_clock_latency > $reports/final_latency.rpt
report_check_types -violators > $reports/final_limits.rpt
set summary [open $reports/final_checks.txt w]
puts $summary "antenna_violations $antennas"
puts $summary "router_violations $markers"
close $summary
