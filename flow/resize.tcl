source [file dirname [info script]]/common.tcl

load_stage 06_global_place
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ELECTRICAL REPAIR
estimate_parasitics -placement
report_design_area
repair_design
report_design_area

save_stage 07_resize
