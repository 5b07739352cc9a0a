# PORT SIDE
# Requests enter at the west half and results leave at the east half, the way data crosses the channel.
place_edge_pins north M5 2.0 46.0 {port_rst_n port_clk req_valid req_id* req_tag* req_ready}
place_edge_pins north M5 52.0 96.0 {res_valid res_hit res_err res_handle* res_tag*}

# CORE SIDE
# The clock pin is the centre of the south edge. Requests to the allocator and configuration lie west of it,
# responses and fetches east of it.
place_edge_pins south M5 49.0 49.0 {core_clk}
place_edge_pins south M5 1.6 48.3 {scan_in* scan_en test_mode cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*
  mv_active mv_key* run_enable host_abort gate_force idle_limit* bkq_valid bkq_bucket* bkq_entry* bkq_sel bkq_grant}
place_edge_pins south M5 49.7 96.4 {core_rst_n bkr_valid bkr_status* bkr_entry* bkr_sel bkr_data* fch_valid fch_ready
  fch_bucket* fch_entry* fch_sel busy gate_open scan_out*}
