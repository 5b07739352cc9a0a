# COMMAND READY CLEARED BY THE CORE RESET
register u_insert.ready_q

# AXI VALIDS CLEARED BY THE FAB RESET, READIES GATED BY IT
register u_axi.ar_valid_q
register u_axi.aw_valid_q
register u_axi.w_valid_q
output axi_rready
output axi_bready
# The response's error bit loads on BVALID and BREADY, and BREADY now falls with the reset
register u_axi.b_in_err_q

# AHB FRONT END RELEASED BY THE PIN, HOLDING AN ACCESS UNTIL THE HANDSHAKE IS OUT OF RESET
register u_regs.fab_state_q
register u_regs.hreadyout_q
register u_regs.hresp_q
