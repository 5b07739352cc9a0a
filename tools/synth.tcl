lassign $argv level folder
set_thread_count $env(NUM_CORES)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF); the SRAMs' typical views last.
foreach lib [concat $env(SLOW_LIBS) $env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}

# Flops must have a scan twin for the later swap (DFFHQNx1..x3 to SDFHx1..x3). The reset synchronizers' DFFASRHQNx1
# stays allowed, as they stay out of the chains. Fractional drives are barred as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
set options {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $level {*}$options {*}$env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that sign-off can pair every
# register of the netlist with one of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, so the estimated tree adds nothing between
# ports and registers.
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_layout_estimate -figures {latency 0}

# Instantiated clock gates (u_icg in every clock gate wrapper) stay, also where their enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The reset synchronizers' test bypass cells stay as instantiated
set bypass [get_cells -hierarchical {*u_bypass *u_test_inv}]
if {[llength $bypass]} {
    set_dont_touch $bypass
}

# BUILD
synthesize -effort high -stages $folder/stages
write_netlist $folder/$level.v

# REPORTS
report_results > $folder/results.txt
report_estimate -path_count 4 > $folder/estimate.txt
report_checks -path_count 20 -format end > $folder/endpoints.txt
report_checks -path_count 4 > $folder/paths.txt
report_cell_usage > $folder/usage.txt

# CELL COUNTS
# Own cells exclude macros and black boxes; logic cells exclude buffers, inverters and ties as well.
set counts [dict create cells 0 logic 0 registers 0 slvt 0 clock_gates 0 macros 0 boxes 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set library_cell [get_lib_cells -quiet */$name]
    if {![llength $library_cell] || [get_property $cell is_macro]} {
        dict incr counts [expr {[llength $library_cell] ? "macros" : "boxes"}]
        continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts registers
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![string match TIE* $name]} {
        dict incr counts logic
    }
}
set report [open $folder/cells.txt w]
dict for {key value} $counts {
    puts $report [format "%-12s %d" $key $value]
}
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $report
