# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name port_clk -period 10000 [get_ports port_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks port_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift: the scan enable selects every flop's scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and takes the raw resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# PORT LOADS
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set port [at_mean_arrival port_clk]

# SCAN
# The tester drives and samples the chains with 3 ns on either side of the 10 ns shift clock.
set_input_delay {*}$core -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$port -max 3000 [get_ports {scan_in[3]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$port -max 3000 [get_ports {scan_out[3]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[3]}]

# PORT REQUEST (port_clk)
set_input_delay {*}$port -max 3000 [get_ports {req_valid req_id* req_tag*}]
# The minimum input delays are those of the functional constraints, since the top's paths and trees are the same
# in shift.
set_input_delay {*}$port -min 40 [get_ports {req_valid req_id* req_tag*}]
set_output_delay {*}$port -max 3000 [get_ports req_ready]
set_output_delay {*}$port -min 0 [get_ports req_ready]

# CORE INTERFACES (core_clk)
set core_inputs [get_ports {bkq_grant bkr_* fch_ready mv_* run_enable host_abort gate_force idle_limit* cfg_valid
    cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {res_* bkq_valid bkq_bucket* bkq_entry* bkq_sel fch_valid fch_bucket* fch_entry* fch_sel
    cfg_ack cfg_rdata* busy gate_open}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 85 $core_inputs
set_input_delay {*}$core -min 70 [get_ports {bkq_grant mv_*}]
set_input_delay {*}$core -min 0 [get_ports bkr_*]
set_input_delay {*}$core -min 10 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -min 25 [get_ports {gate_force idle_limit*}]
set_input_delay {*}$core -min 35 [get_ports fch_ready]
set_input_delay {*}$core -min 45 [get_ports run_enable]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CROSSINGS
# The port and core clocks stay asynchronous in shift. Chains never cross between them, and the functional
# crossings (FIFO pointers, clear handshake, run_enable) are bounded by one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
# Same bound in the other direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# RESETS
# The resets are asynchronous to both clocks, and test mode takes them straight to the registers. They are held
# inactive while the chains shift, so their paths are bounded by one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Port reset, likewise
set_max_delay 10000 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]
