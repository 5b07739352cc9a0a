# 1.25 GHz grade of clu_channel: release 1.0's settings, changed below where the grade needs it.
source [file join [file dirname [file normalize [info script]]] .. flow clu_channel.cfg.tcl]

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
# The hand-off's extraction, which sign-off shares, reads some hold paths up to 3 ps shorter than the
# router's, on which the flow repairs; hold at FF must stay at +7 ps or more at sign-off.
set HOLD_MARGIN 13

# RESET ASSERTION TREES
# Each entry is a reset pin, the outputs that it clears, and this level's share in ps at SS, from the pin's
# fall, of the interface specification's assertion window (0.8 ns for a port or core reset). The top's share
# of the core reset's window is 250 ps, so the partition's 380 ps leaves at least a fifth for OCV and
# extraction. BUFx12f repeats best about 75 um apart on the signal wire estimate.
set RESET_TREES {
  port_rst_n req_ready 380
  core_rst_n req_ready 380
}
set RESET_TREE_BUFFER BUFx12f_ASAP7_75t_L
set RESET_TREE_SPACING 75
set RESET_OTHER_BUFFER BUFx4_ASAP7_75t_L
