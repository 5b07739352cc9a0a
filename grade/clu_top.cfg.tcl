# 1.25 GHz grade of clu_top: release 1.0's settings, changed below where the grade needs it.
source [file join [file dirname [file normalize [info script]]] .. flow clu_top.cfg.tcl]

# LIBRARIES
# RVT is read for the threshold-voltage swap at the end, and barred from every repair before it.
set ASAP7_USE_VT {LVT SLVT RVT}
lappend DONT_USE_CELLS *_ASAP7_75t_R

# REPAIR
# Every level's worst setup must end at +16 ps or more at SS after the threshold swap, whose guard is 21 ps, so
# repair keeps 25 ps in hand, and hold padding may spend setup only down to 20 ps. Setup repair pays more for
# speed than by default (tools/, grade hooks): at 0.8 ns the repair of wires over the partitions at global route
# once left the top 238 ps short, where the default price closes little.
set SETUP_MARGIN 25
set HOLD_SETUP_MARGIN 20
set REPAIR_AREA_PER_PERIOD 20
# The hand-off's extraction, which sign-off shares, reads some hold paths shorter than the router's, on which
# the flow repairs; hold at FF must stay at +7 ps or more at sign-off. In the top it puts the free branch of the
# trunk up to 22 ps later, and the insert commands' inputs, timed from a register on the array branch, read
# 12 ps less hold than the flow saw.
set HOLD_MARGIN 22
# Sign-off reads the insert commands' inputs into the insert engine up to 43 ps shorter at FF than the flow's
# hold repair does: the free branch of the trunk comes later there against the array branch's register that the
# input budgets count from. The flow's hold repair takes them 45 ps earlier.
set INPUT_HOLD_MARGIN {ins_* 45}

# RESET ASSERTION TREES
# Each entry is a reset pin, the outputs that it clears, and this level's share in ps at SS, from the pin's
# fall, of the interface specification's assertion window (0.8 ns for a port or core reset, 1.0 ns for the fab
# reset). Through a partition the top's share leaves the partition's 380 ps out, so that every window keeps at
# least a fifth for OCV and extraction. BUFx12f repeats best about 75 um apart on the signal wire estimate.
set RESET_TREES {
  port_rst_n0 req0_ready 60
  port_rst_n1 req1_ready 60
  port_rst_n2 req2_ready 60
  port_rst_n3 req3_ready 60
  core_rst_n {req0_ready req1_ready req2_ready req3_ready} 250
  core_rst_n ins_cmd_ready 450
  fab_rst_n {axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready} 400
}
set RESET_TREE_BUFFER BUFx12f_ASAP7_75t_L
set RESET_TREE_SPACING 75
set RESET_OTHER_BUFFER BUFx4_ASAP7_75t_L
