source [file dirname [info script]]/../flow/common.tcl

# DATABASE
# SS is the corner of the flow's own load. Another corner reads the same database with that corner's views of
# the standard cells, and at the top of the SRAMs and the partition.
set corner SS
if {[info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) ne ""} {
  set corner $::env(POWER_CORNER)
}
if {$corner ni {SS TT FF}} {
  error "power: POWER_CORNER is $corner, not SS, TT or FF"
}
if {$corner eq "SS"} {
  load_stage $::env(POWER_STAGE)
} else {
  source [file dirname [info script]]/../flow/scenes.tcl
  read_kit_lefs
  foreach lib [scene_lib_files $corner] {
    read_liberty $lib
  }
  read_db [stage_path $::env(POWER_STAGE) odb]
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# The dump comes from the same netlist, so every net and cell pin under the scope is named as in the database.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

proc traced {pin} {
  return [expr {[lindex [get_property $pin activity] 2] eq "vcd"}]
}

# COUNTS
set flops 0
set flops_found 0
set gates 0
set gates_found 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(SDFH|DFF)} $master]} {
    incr flops
    set found 1
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      if {![traced $pin]} { set found 0 }
    }
    incr flops_found $found
  } elseif {[string match ICG* $master]} {
    incr gates
    incr gates_found [traced [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]]
  }
}
set pins 0
set annotated 0
foreach pin [get_pins */*] {
  incr pins
  incr annotated [traced $pin]
}

# CLOCK PORT NETS
# A net that a port drives has no driving cell, so its switching is in no group. Before the tree is built these
# nets carry the whole free-running branch, so their switching is added from their load and the traced rate.
set port_clock_watts 0.0
foreach clock_port {core_clk fab_clk port_clk port_clk0 port_clk1 port_clk2 port_clk3} {
  if {![llength [get_ports -quiet $clock_port]]} { continue }
  set farads [expr {[get_property [get_nets $clock_port] capacitance] * 1e-15}]
  set rate [lindex [get_property [get_ports $clock_port] activity] 0]
  set port_clock_watts [expr {$port_clock_watts + 0.5 * $farads * $::env(SUPPLY_VOLTS) ** 2 * $rate}]
}
puts [format "clock port nets: %.4f mW" [expr {1000.0 * $port_clock_watts}]]

# REPORT
report_activity_annotation
report_power
report_power -format json > $::env(POWER_REPORT)
set summary [open [file rootname $::env(POWER_REPORT)].counts w]
puts $summary "window_ns $::env(POWER_WINDOW)"
puts $summary "flops $flops flops_annotated $flops_found gates $gates gates_annotated $gates_found"
puts $summary "pins $pins annotated_pins $annotated"
puts $summary "port_clock_switching_w $port_clock_watts"
close $summary
