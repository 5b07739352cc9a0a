source $::env(FLOW_DIR)/common.tcl

# The netlist of the database as it stands, without tap and fill cells, for flat timing.
read_db $results/13_fill.odb
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $::env(FLAT_ECO_NETLIST)
