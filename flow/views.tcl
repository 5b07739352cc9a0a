source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# One run a corner, with that corner's libraries alone: with several loaded, every view would get the slow
# clock-to-output. The constraints are read without the driving cell, which would otherwise be counted into
# every arc of the view.
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set views $results/views
file mkdir $views
set ::no_driving_cell 1
set ::clock_tree_built 1
read_kit_lefs
foreach lib [scene_lib_files $corner] {
  read_liberty $lib
}
read_db $results/final.odb
read_sdc $::env(SDC_FILE)
read_spef $views/${name}_[string tolower $corner].spef

# TIMING VIEW
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $name \
  $views/${name}_[string tolower $corner].lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# Written once, from the slow corner's run. Every layer that the block uses is blocked whole, so the top
# routes over it only above M5.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $views/$name.v
  write_sdc $views/$name.sdc
}
