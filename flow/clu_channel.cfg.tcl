# LIBRARIES
set ASAP7_USE_VT {LVT SLVT}
set ADDITIONAL_LEFS {}
set ADDITIONAL_LIBS {}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
# 98 x 72 um die and 96 x 70 um core, cut to whole rows (0.27 um) and sites (0.054 um)
set PLACE_SITE asap7sc7p5t
set DIE_AREA {0 0 98 72}
set CORE_AREA {1.08 1.08 96.92 70.92}
set MACRO_PLACEMENT_TCL ""
set IO_CONSTRAINTS [file dirname [info script]]/clu_channel.pins.tcl
set PIN_WIDTH(M4) 0.024
set PIN_WIDTH(M5) 0.024
set PIN_MIN_PITCH(M4) 0.048
set PIN_MIN_PITCH(M5) 0.048
set PIN_LENGTH 0.192
set KEEPOUT_REGIONS {}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAPCELL_DISTANCE 25
set MACRO_ROWS_HALO_X 2
set MACRO_ROWS_HALO_Y 2

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set ROUTING_LAYER_ADJUSTMENT 0.25

# POWER
set PDN_TCL [file dirname [info script]]/clu_channel.pdn.tcl

# SCAN
set SCAN_ENABLE_PORT scan_en
set SCAN_CHAINS {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] core_clk}
  {scan_in[3] scan_out[3] port_clk}
}
set SCAN_SYNC_FIRST_STAGE {*meta_q*}
set SCAN_BAND_HEIGHT 8.64
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_L

# PLACEMENT
set PLACE_DENSITY 0.64
set GPL_ROUTABILITY_DRIVEN 1

# REPORTS
set TIMING_DERATE 0.05
set MACRO_DERATES {}
set REPORT_PATHS 10
set IMAGE_RESOLUTION 0.25

# CLOCK TREE
set MIN_CLOCK_ROUTING_LAYER M4
set CLOCK_WIRE_LAYER M5
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CLOCK_MAX_SKEW 30
set CLOCK_MAX_SLEW 55
set CLOCK_CLUSTER_SIZE 24

# REPAIR
set SETUP_MARGIN 10
set HOLD_MARGIN 10
# Sign-off reads each corner alone and takes a port budget's reference register about 6 ps later in the tree
# than the flow, which times all scenes together. Input paths then lose about 6 ps of setup there, and the
# grant input (690 ps, answered in the same cycle) has no more to give: hold padding keeps 7 ps of setup.
set HOLD_SETUP_MARGIN 7

# FILL
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
