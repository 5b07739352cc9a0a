source [file dirname [info script]]/common.tcl

load_stage 01_floorplan

# GRID
source $PDN_TCL
pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

save_stage 02_pdn
