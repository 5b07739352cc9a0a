source [file dirname [info script]]/common.tcl

read_kit_lefs
read_db $results/final.odb

# NETLIST
# Taps and fillers are left out, as in the partition's netlist, so that flat timing can link both.
file mkdir $results/views
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $results/views/$::env(DESIGN_NAME).v
