source [file dirname [info script]]/../../../flow/clu_channel.cfg.tcl

# Routing one layer too high, and the port clock's chain dropped.
set MAX_ROUTING_LAYER M6
set SCAN_CHAINS {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] core_clk}
}
