# READY CLEARED BY EITHER RESET
register u_port.ready_q

# CORE RESET RELEASED IN PORT_CLK
# Clocked from the same leaf net as the port reset synchronizer beside it.
new u_core_reset_port.meta_q u_port_reset.meta_q
new u_core_reset_port.sync_q u_port_reset.sync_q
