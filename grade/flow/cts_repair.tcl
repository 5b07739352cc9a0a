source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_stage_scenes 09_cts
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# SETUP REPAIR PRICE
source $::env(GRADE_HOOKS)
setup_repair_price $REPAIR_AREA_PER_PERIOD
report_scene_timing $reports/cts_before_repair.txt

# REPAIR
# Both modes at SS and FF are timed together. Hold gets a margin at every scene because the partition's hold
# reads a few ps worse in flat timing with the top than alone. Hold padding may spend setup slack only down to
# HOLD_SETUP_MARGIN, which is kept for the same-cycle grant input (see the settings).
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# PORT REGISTERS
# Setup repair sizes the logic after a register but not the register itself. A register that drives an output
# port through a gate or two has nothing else to give, so where such a path stays under the margin its register
# takes the SLVT cell of the same footprint, which answers about 13 ps sooner at SS.
source [file dirname [info script]]/port_registers.tcl
speed_port_registers func_ss $SETUP_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $HOLD_SETUP_MARGIN
# The margin pass gives up on ends that cannot reach the whole margin; these are padded to zero where setup
# allows.
repair_timing -hold -hold_margin 0 -setup_margin $HOLD_SETUP_MARGIN

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_scene_timing $reports/cts_repair.txt
report_clock_skew > $reports/cts_repair_skew.rpt
report_check_types -violators > $reports/cts_repair_limits.rpt

save_stage 10_cts_repair
