source [file dirname [info script]]/common.tcl

load_stage 07_resize
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# SETUP REPAIR
# At 0.8 ns the placed levels are repaired for setup with ideal clocks, so that placed timing reads within a few
# percent of the period before the tree is built. The release flow first repaired setup after the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 08_detail_place
