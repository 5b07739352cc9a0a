source [file dirname [info script]]/common.tcl

load_stage 12_detail_route

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires above them.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

save_stage 13_fill
