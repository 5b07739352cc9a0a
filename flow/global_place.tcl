source [file dirname [info script]]/common.tcl

# The first pass places by wire length alone, for the scan stitch. The second starts from the stitched
# placement and is timing and routability driven.
set timing_driven $::env(GPL_TIMING_DRIVEN)
if {$timing_driven} {
  load_stage 05_scan_stitch
} else {
  load_stage 03_scan_swap
}
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# PLACEMENT
if {$timing_driven} {
  set options {-timing_driven -incremental}
  if {$GPL_ROUTABILITY_DRIVEN} {
    lappend options -routability_driven
  }
  global_placement -density $PLACE_DENSITY {*}$options
  save_stage 06_global_place
} else {
  global_placement -density $PLACE_DENSITY
  save_stage 04_global_place_initial
}
