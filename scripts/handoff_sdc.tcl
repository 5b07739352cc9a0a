source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/scenes.tcl

# Written from the routed database at the slow corner alone. The hand-off's parasitics are read ahead of the
# constraints, so that each port budget's reference register is picked on the same wires as sign-off picks it,
# and the inputs keep their driving cell, since no timing model is written here.
set ::clock_tree_built 1
read_kit_lefs
foreach lib [scene_lib_files SS] {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODE_SDC)

# CONSTRAINTS
write_sdc $::env(HANDOFF_SDC)
