source [file join $::env(FLOW_DIR) common.tcl]

# The worst setup paths of a stage at SS, with every pin's place and arrival, for grade/path_classes.py. Before
# the tree the clocks are ideal, as the placement reports read them; after it they are propagated, and the port
# budgets count from the built tree's mean arrival.
set stage $::env(PATH_STAGE)
set placed [regexp {^0[1-8]_} $stage]
if {!$placed} {
  set ::clock_tree_built 1
}
load_stage $stage
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_timing_derate -early [expr {1.0 - $TIMING_DERATE}]
set_timing_derate -late [expr {1.0 + $TIMING_DERATE}]
dict for {cell derate} $MACRO_DERATES {
  set_timing_derate -cell_delay -early [expr {1.0 - $derate}] [get_lib_cells */$cell]
  set_timing_derate -cell_delay -late [expr {1.0 + $derate}] [get_lib_cells */$cell]
}
if {!$placed} {
  set_propagated_clock [all_clocks]
}

# The final stage is read with its extracted wires, earlier ones with the placement estimate.
if {[file exists $reports/$stage.spef]} {
  read_spef $reports/$stage.spef
} else {
  estimate_parasitics -placement
}

# Each group's worst endpoints; the classing script keeps the worst overall.
report_checks -path_delay max -format json -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -sort_by_slack > $::env(PATH_JSON)
