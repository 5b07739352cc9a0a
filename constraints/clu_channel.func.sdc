# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name port_clk -period 1280 [get_ports port_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks port_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode: the scan enable and the test mode are held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT LOADS
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set port [at_mean_arrival port_clk]

# The budgets follow the top's plan. The partition's core_clk pin sits about 170 ps after the top's pin and its
# leaves about 400 ps after it, as do the top's own registers, so both levels count from the same mean arrival.
#
# The minimum input delays are the earliest arrivals that the routed top delivers at FF, measured in flat timing
# against this partition's mean arrival (make boundary-budgets), less 15 ps for a rebuilt layout, rounded down to
# 5 ps. A minimum of 0 would have the partition pad paths that the top's own wire and logic already delay, and
# left the grant no room between its setup and hold.

# PORT REQUEST (port_clk, north)
# The top's 510 ps plus 20 ps for its port buffer and the short wire down to the partition pin.
set_input_delay {*}$port -max 530 [get_ports {req_valid req_id* req_tag*}]
# Earliest: req_valid 58 ps, req_id and req_tag 60 ps.
set_input_delay {*}$port -min 40 [get_ports {req_valid req_id* req_tag*}]
set_output_delay {*}$port -max 530 [get_ports req_ready]
set_output_delay {*}$port -min 0 [get_ports req_ready]

# LOOKUP RESULT (core_clk, north)
# The top's 400 ps plus 20 ps to its pin.
set_output_delay {*}$core -max 420 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# BANK REQUEST AND GRANT (core_clk, south)
# The grant round trip gets 863.8 ps after uncertainty: 143.8 ps from the request register through its output
# inverter and port buffer, 173.8 ps from the grant pin through the load enable of the request registers, and
# 546.2 ps for the allocator and about 350 um of wire in the top.
set_output_delay {*}$core -max 720 [get_ports {bkq_valid bkq_bucket* bkq_entry* bkq_sel}]
set_output_delay {*}$core -min 0 [get_ports {bkq_valid bkq_bucket* bkq_entry* bkq_sel}]
set_input_delay {*}$core -max 690 [get_ports bkq_grant]
# Earliest grant 85 ps.
set_input_delay {*}$core -min 70 [get_ports bkq_grant]

# REGISTERED BOUNDARY (core_clk, south)
# Register to register with the top's middle and south bands: the top gets 550 ps for its clock-to-output and up
# to about 350 um of wire, the partition 313.8 ps between its pin and its register.
set boundary_inputs [get_ports {bkr_* fch_ready mv_* run_enable host_abort gate_force idle_limit* cfg_valid
    cfg_write cfg_addr* cfg_wdata*}]
set boundary_outputs [get_ports {fch_valid fch_bucket* fch_entry* fch_sel cfg_ack cfg_rdata* busy gate_open}]
set_input_delay {*}$core -max 550 $boundary_inputs
# Earliest: bkr_* 17 ps (the top's response registers sit on the array gate's branch, 23 ps ahead of the mean),
# cfg_* 27, gate_force and idle_limit 40, fch_ready 51, run_enable 60, mv_* 86 and host_abort 103 ps.
set_input_delay {*}$core -min 0 [get_ports bkr_*]
set_input_delay {*}$core -min 10 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -min 25 [get_ports {gate_force idle_limit*}]
set_input_delay {*}$core -min 35 [get_ports fch_ready]
set_input_delay {*}$core -min 45 [get_ports run_enable]
set_input_delay {*}$core -min 70 [get_ports mv_*]
set_input_delay {*}$core -min 85 [get_ports host_abort]
set_output_delay {*}$core -max 550 $boundary_outputs
set_output_delay {*}$core -min 0 $boundary_outputs

# SCAN
# Chains 0 to 2 run on core_clk and chain 3 on port_clk. The ports are timed here too, so that no chain end is left
# unconstrained in this mode.
set_input_delay {*}$core -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$port -max 300 [get_ports {scan_in[3]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$port -max 300 [get_ports {scan_out[3]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[3]}]

# CROSSINGS
# The request FIFO's Gray pointers, its clear handshake and the run_enable synchronizer cross between the
# asynchronous port and core clocks. Each path is bounded by the faster period, so a pointer settles within one
# sample and the FIFO word is stable before its pointer is seen; hold does not apply between the two clocks.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
# Same bound in the other direction (read pointer, clear handshake, run_enable)
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# RESETS
# The raw resets are asserted asynchronously and reach only reset synchronizers, which release them on their own
# clock. Each wire is bounded by the core period, the shorter of the two, without a hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Port reset, likewise
set_max_delay 888.8 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]
