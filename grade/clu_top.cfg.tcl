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
