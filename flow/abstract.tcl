source [file dirname [info script]]/common.tcl

# The timing view is written from constraints without the driving cell, which would otherwise be counted
# into every arc of the view.
set ::no_driving_cell 1
load_stage 08_detail_place
estimate_parasitics -placement

# ABSTRACT
# Every layer that the block uses is blocked whole, so the top routes over it only above M5.
write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef

# TIMING VIEW
# SS only, with ideal clocks, until the block has its clock tree.
write_timing_model -library_name $::env(DESIGN_NAME) $results/$::env(DESIGN_NAME).lib
