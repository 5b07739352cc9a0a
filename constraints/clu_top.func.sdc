# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
foreach channel {0 1 2 3} {
    create_clock -name port_clk$channel -period 1280 [get_ports port_clk$channel]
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
set fab [at_mean_arrival fab_clk]

# PORT REQUESTS (port_clkN, north)
foreach channel {0 1 2 3} {
    set port [at_mean_arrival port_clk$channel]
    set requests [get_ports "req${channel}_valid req${channel}_id* req${channel}_tag*"]
    set_input_delay {*}$port -max 510 $requests
    set_input_delay {*}$port -min 0 $requests
    set_output_delay {*}$port -max 510 [get_ports req${channel}_ready]
    set_output_delay {*}$port -min 0 [get_ports req${channel}_ready]
}

# LOOKUP RESULTS (core_clk, north)
set_output_delay {*}$core -max 400 [get_ports res*]
set_output_delay {*}$core -min 0 [get_ports res*]

# INSERT COMMANDS (core_clk, south)
set_input_delay {*}$core -max 355 [get_ports -filter "direction == input" ins_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ins_*]
set_output_delay {*}$core -max 355 [get_ports -filter "direction == output" ins_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ins_*]

# AXI MASTER (fab_clk, south)
set_input_delay {*}$fab -max 550 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$fab -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$fab -max 550 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$fab -min 0 [get_ports -filter "direction == output" axi_*]

# AHB-LITE SLAVE (fab_clk, west)
set_input_delay {*}$fab -max 500 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fab -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fab -max 500 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab -min 0 [get_ports -filter "direction == output" ahb_*]

# SCAN
# Chains 4c to 4c+2 run on core_clk and chain 4c+3 on port_clkc inside channel c; the top's own chains 16 to 18
# run on core_clk and 19 on fab_clk. The ports are timed here too, so that no chain end is left unconstrained.
foreach channel {0 1 2 3} {
    set port [at_mean_arrival port_clk$channel]
    set chain [expr {4 * $channel + 3}]
    set_input_delay {*}$port -max 300 [get_ports [format {scan_in[%d]} $chain]]
    set_input_delay {*}$port -min 0 [get_ports [format {scan_in[%d]} $chain]]
    set_output_delay {*}$port -max 300 [get_ports [format {scan_out[%d]} $chain]]
    set_output_delay {*}$port -min 0 [get_ports [format {scan_out[%d]} $chain]]
}
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max 300 [get_ports {scan_in[19]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fab -max 300 [get_ports {scan_out[19]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[19]}]

# CROSSINGS
# The AXI FIFOs' Gray pointers and clear handshakes, the AHB request and acknowledge, and the status synchronizers
# cross between the asynchronous core and fab clocks. Each path is bounded by the faster period, so a pointer
# settles within one sample and held data is stable before its qualifier is seen; hold does not apply.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Same bound from core to fab
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# RESETS
# The raw resets are asserted asynchronously and reach only reset synchronizers, some in another domain (core_rst_n
# is also synchronized into fab_clk and fab_rst_n into core_clk). Each wire is bounded by the core period, the
# shortest, without a hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n port_rst_n*}]
