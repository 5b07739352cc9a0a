# PORT SIDES
# Each channel's port request and lookup result enter and leave right above the partition that serves them.
place_pins_across north M5 {port_clk* port_rst_n* req* res*}

# SOUTH EDGE
# Scan at the west end, then the AXI read and write channels on either side of fab_clk, core_clk at the
# centre, and the insert commands east of it, next to the insert engine. Places count from the centre.
set die [[ord::get_db_block] getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_edge_pins south M5 [expr {$centre - 90}] [expr {$centre - 83}] {scan_in* scan_en test_mode scan_out*}
place_edge_pins south M5 [expr {$centre - 81}] [expr {$centre - 45}] {axi_arvalid axi_arready axi_arid* axi_araddr*
  axi_rvalid axi_rready axi_rid* axi_rresp* axi_rdata*}
place_edge_pins south M5 [expr {$centre - 43}] [expr {$centre - 42}] {fab_clk fab_rst_n}
place_edge_pins south M5 [expr {$centre - 40}] [expr {$centre - 3}] {axi_awvalid axi_awready axi_awid* axi_awaddr*
  axi_wvalid axi_wready axi_wstrb* axi_wdata* axi_bvalid axi_bready axi_bid* axi_bresp*}
place_edge_pins south M5 $centre $centre {core_clk}
place_edge_pins south M5 [expr {$centre + 1}] [expr {$centre + 1}] {core_rst_n}
place_edge_pins south M5 [expr {$centre + 4}] [expr {$centre + 45}] {ins_cmd_valid ins_cmd_ready ins_cmd_op* ins_cmd_key*
  ins_cmd_src* ins_cmd_dst* ins_cmd_tag* ins_done_valid ins_done_tag* ins_done_err}

# WEST EDGE
# AHB enters at the height of the middle band, clear of bank 0 below and partition 0 above.
place_edge_pins west M4 91.0 121.0 {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata*}
