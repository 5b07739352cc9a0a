source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reset_tree.tcl

load_stage 06_global_place
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# RESET ASSERTION TREES
# Each reset pin reaches the readies and valids that it clears by a branch of its own, built before repair so
# that no repair chain lies on it (RESET_TREES in the settings).
estimate_parasitics -placement
build_reset_trees $RESET_TREES $RESET_TREE_BUFFER $RESET_TREE_SPACING $RESET_OTHER_BUFFER
estimate_parasitics -placement
if {[report_reset_trees $RESET_TREES]} {
  speed_reset_trees $RESET_TREES
  report_reset_trees $RESET_TREES
}

# ELECTRICAL REPAIR
report_design_area
repair_design
report_design_area
estimate_parasitics -placement
report_reset_trees $RESET_TREES

save_stage 07_resize
