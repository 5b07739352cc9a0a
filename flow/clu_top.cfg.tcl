# LIBRARIES
set ASAP7_USE_VT {LVT SLVT}
set ADDITIONAL_LEFS [list \
  $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $::env(BUILD_DIR)/clu_channel/views/clu_channel.lef]
set ADDITIONAL_LIBS [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $::env(BUILD_DIR)/clu_channel/views/clu_channel_ss.lib]
# The partition's routed views, one Liberty file a corner
set CHANNEL_LIBS [dict create \
  SS $::env(BUILD_DIR)/clu_channel/views/clu_channel_ss.lib \
  TT $::env(BUILD_DIR)/clu_channel/views/clu_channel_tt.lib \
  FF $::env(BUILD_DIR)/clu_channel/views/clu_channel_ff.lib]
# The SRAMs have a typical view only, which stands for every corner.
set SRAM_LIBS [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib]
proc corner_macro_libs {corner} {
  return [concat $::SRAM_LIBS [list [dict get $::CHANNEL_LIBS $corner]]]
}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
# 442 x 201 um die (2.2:1) and a core 1.08 um inside it, cut to whole rows and sites
set PLACE_SITE asap7sc7p5t
set DIE_AREA {0 0 442 201}
set CORE_AREA {1.08 1.08 440.91 199.80}
set MACRO_PLACEMENT_TCL [file dirname [info script]]/clu_top.macros.tcl
set IO_CONSTRAINTS [file dirname [info script]]/clu_top.pins.tcl
set PIN_WIDTH(M4) 0.024
set PIN_WIDTH(M5) 0.024
set PIN_MIN_PITCH(M4) 0.048
set PIN_MIN_PITCH(M5) 0.048
set PIN_LENGTH 0.192
set MACRO_GRID 0.048

# Partitions sit in a row along the north edge of the core, all R0, with 8 um channels, centred on the
# die so that the trunk's two halves are mirror images. Between their halo and the core's north edge run a
# few rows that hold the buffers of the north ports, each right at its pin.
set PARTITION_MASTER clu_channel
set PARTITION_INDEX_REGEXP {chan\D{0,3}(\d)}
set PARTITION_X {13 119 225 331}
set PORT_BAND_ROWS 4

# Each bank is way 0, a logic column holding the tag SRAM, and way 1, from west to east, on the south edge of
# the core. Banks 0 and 1 lie west of the centre, banks 2 and 3 east of it. The 84 um SRAMs and their 2 um halo
# end at 87.1 um, the partitions start at 124.70 um, so the middle band has 35.6 um of rows between halos.
set DATA_SRAM_MASTER fakeram_256x128
set TAG_SRAM_MASTER fakeram7_256x32
set BANK_INDEX_REGEXP {bank\D{0,3}(\d)}
set WAY_INDEX_REGEXP {u_data(\d)}
set BANK_X {1.104 64.56 317.952 381.408}
set BANK_COLUMN 26.0
set TAG_OFFSET 8.8

# Gates as x from the core's centre and y, in um: the bank-array gate on the trunk's split in the middle band,
# the insert-engine gate among the engine's logic south of it.
set CORE_CLOCK_PORT core_clk
set INSERT_GATE_REGEXP {insert}
set ARRAY_GATE_PLACE {-8 101}
set INSERT_GATE_PLACE {-8 62}

set KEEPOUT_REGIONS {}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAPCELL_DISTANCE 25
set MACRO_ROWS_HALO_X 2
set MACRO_ROWS_HALO_Y 2

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set ROUTING_LAYER_ADJUSTMENT 0.25

# CLOCK TREE
# The trunk runs on M6 and M7. The regional trees' wires are estimated on M5, whose resistance is near theirs;
# the platform's clock estimate is over twice as high.
set TRUNK_LAYERS M6-M7
set MIN_CLOCK_ROUTING_LAYER M6
set TRUNK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set TRUNK_BUFFER BUFx12f_ASAP7_75t_L
set CLOCK_WIRE_LAYER M5
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CLOCK_MAX_SKEW 20
set CLOCK_MAX_SLEW 55
set CLOCK_CLUSTER_SIZE 24
set PAD_BUFFERS {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set SRAM_CLOCK_BUFFER BUFx12f_ASAP7_75t_L
set LOCAL_GATE_BUFFER BUFx6f_ASAP7_75t_L
# Mean core_clk latency inside a partition at SS with the 5% late derate, from its pin to its registers, as flat
# timing of the routed partition gives it (185 ps nominal). The top's registers are balanced to the partition
# pins' arrival plus this.
set CHANNEL_CLOCK_LATENCY 194

# REPAIR
set PORT_BUFFER BUFx4_ASAP7_75t_L
set SETUP_MARGIN 10
set HOLD_MARGIN 10
set HOLD_SETUP_MARGIN 5

# FILL
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# POWER
set PDN_TCL [file dirname [info script]]/clu_top.pdn.tcl

# SCAN
# Chains 0 to 15 run inside the partitions. The top stitches its own flops into 16 to 19.
set SCAN_ENABLE_PORT scan_en
set SCAN_CHAINS {
  {scan_in[16] scan_out[16] core_clk}
  {scan_in[17] scan_out[17] core_clk}
  {scan_in[18] scan_out[18] core_clk}
  {scan_in[19] scan_out[19] fab_clk}
}
set SCAN_SYNC_FIRST_STAGE {*meta_q*}
set SCAN_BAND_HEIGHT 8.64
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_L

# PLACEMENT
set PLACE_DENSITY 0.60
set GPL_ROUTABILITY_DRIVEN 1

# REPORTS
# The SRAMs have a typical view only: their delays get 10 % more, as in sign-off.
set TIMING_DERATE 0.05
set MACRO_DERATES {fakeram_256x128 0.10 fakeram7_256x32 0.10}
set REPORT_PATHS 10
set IMAGE_RESOLUTION 0.26
