source [file dirname [info script]]/common.tcl

load_stage 08_detail_place

# PLACED NETLIST
# Taps carry no logic, so the equivalence check never sees them.
write_verilog -remove_cells [list $TAP_CELL_NAME] $results/08_detail_place.v
