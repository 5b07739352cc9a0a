source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/scan_order.tcl

load_stage 08_detail_place
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# PORT BUFFERS
# Every input that switches gets a buffer of its own at its pin. Ports under case analysis (scan_en, test_mode)
# are left out, since they hold one value in each mode.
buffer_ports -inputs
detailed_placement

# Setup repair takes out a buffer where that gains a few picoseconds, and once took the core reset's port
# buffer, leaving the pin on logic. The port buffers are kept through every repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# CLOCK WIRES
# The platform's clock estimate is about 51 ohm/um; the tree is routed on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# CLOCK TREE
# Skew is bounded, or the builder spends it on data paths. One bound covers the gated and the free branch of
# core_clk, and port_clk.
clock_tree_synthesis \
  -buf_list $CLOCK_BUFFERS \
  -root_buf $CLOCK_ROOT_BUFFER \
  -sink_clustering_size $CLOCK_CLUSTER_SIZE \
  {*}[tree_limit_options $CLOCK_MAX_SKEW $CLOCK_MAX_SLEW]

# LEGALIZATION
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# SCAN ORDER
# The chains were stitched by location before the tree existed, so their links join registers of different
# branches, which then need hold buffers. They are walked again by clock leaf and gate.
order_scan_chains
estimate_parasitics -placement

# REPORTS
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay min_max -format full_clock_expanded -group_path_count 3 > $reports/cts_paths.rpt
puts [read [open $reports/cts_skew.rpt]]

save_stage 09_cts
