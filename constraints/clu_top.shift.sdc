# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
foreach channel {0 1 2 3} {
    create_clock -name port_clk$channel -period 10000 [get_ports port_clk$channel]
}
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {fab_clk port_clk*}]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their own delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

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
set fab [at_mean_arrival fab_clk]

# SCAN
# The tester drives and samples the chains with 3 ns on either side of the 10 ns shift clock. Chains 4c to 4c+2
# run on core_clk and chain 4c+3 on port_clkc inside channel c; the top's own 16 to 18 on core_clk and 19 on fab_clk.
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fab -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[19]}]

# PORT REQUESTS AND PORT CHAINS (port_clkN)
foreach channel {0 1 2 3} {
    set port [at_mean_arrival port_clk$channel]
    set chain [expr {4 * $channel + 3}]
    set inputs [get_ports "req${channel}_valid req${channel}_id* req${channel}_tag* [format {scan_in[%d]} $chain]"]
    set outputs [get_ports "req${channel}_ready [format {scan_out[%d]} $chain]"]
    set_input_delay {*}$port -max 3000 $inputs
    set_input_delay {*}$port -min 0 $inputs
    set_output_delay {*}$port -max 3000 $outputs
    set_output_delay {*}$port -min 0 $outputs
}

# CORE INTERFACES (core_clk)
set_output_delay {*}$core -max 3000 [get_ports res*]
set_output_delay {*}$core -min 0 [get_ports res*]
set_input_delay {*}$core -max 3000 [get_ports -filter "direction == input" ins_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ins_*]
set_output_delay {*}$core -max 3000 [get_ports -filter "direction == output" ins_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ins_*]

# HOST INTERFACES (fab_clk)
set host_inputs [get_ports -filter "direction == input" {axi_* ahb_*}]
set host_outputs [get_ports -filter "direction == output" {axi_* ahb_*}]
set_input_delay {*}$fab -max 3000 $host_inputs
set_input_delay {*}$fab -min 0 $host_inputs
set_output_delay {*}$fab -max 3000 $host_outputs
set_output_delay {*}$fab -min 0 $host_outputs

# CROSSINGS
# The core and fab clocks stay asynchronous in shift. Chains never cross between them, and the functional
# crossings (AXI FIFOs, AHB handshake, status synchronizers) are bounded by one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Same bound from core to fab
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# RESETS
# The resets are asynchronous to every clock, and test mode takes them straight to the registers. They are held
# inactive while the chains shift, so their paths are bounded by one shift period without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
