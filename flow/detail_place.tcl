source [file dirname [info script]]/common.tcl

load_stage 07_resize

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 08_detail_place
