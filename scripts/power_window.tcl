source [file dirname [info script]]/../flow/common.tcl

# DATABASE
load_stage $::env(POWER_STAGE)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY TABLE
# Each line holds an RTL bit name under the bench's design, its toggles per ns and its duty.
set prefix $::env(POWER_PREFIX)
set table [open $::env(POWER_ACTIVITY) r]
set window ""
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    set window [lrange $line 2 3]
    continue
  }
  lassign $line name density duty
  if {$prefix eq "" || [string first $prefix $name] == 0} {
    set activity([string range $name [string length $prefix] end]) [list $density $duty]
  }
}
close $table
if {[array size activity] == 0} {
  error "no activity under '$prefix' in $::env(POWER_ACTIVITY)"
}
set period_ns [expr {[get_property [get_clocks core_clk] period] / 1000.0}]

proc annotate {pin density duty} {
  set_power_activity -pins $pin -activity [expr {$density * $::period_ns}] -duty $duty -clock core_clk
}

# PORTS
set ports_set 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -activity [expr {[lindex $activity($name) 0] * $period_ns}] \
      -duty [lindex $activity($name) 1] -clock core_clk
    incr ports_set
  }
}

# REGISTERS, CLOCK GATES AND MACRO OUTPUTS
# A flop carries its RTL register name up to the '$' suffix that synthesis adds, and drives QN, so its duty is
# the complement of the register's. Clock gates and macros keep their RTL instance and pin names.
set flops 0
set flops_found 0
set outputs_set 0
set gates_found 0
set clock_roots {}
foreach cell [get_cells *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  if {[regexp {^(SDFH|DFF)} $master]} {
    incr flops
    set register [lindex [split $name \$] 0]
    if {![info exists activity($register)]} {
      puts "no activity for flop $name"
      continue
    }
    lassign $activity($register) density duty
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set pin_name [get_property $pin lib_pin_name]
      annotate $pin $density [expr {$pin_name eq "QN" ? 1.0 - $duty : $duty}]
    }
    incr flops_found
    continue
  }
  set is_gate [string match ICG* $master]
  set is_macro [expr {![regexp {_ASAP7_75t_} $master]}]
  if {!$is_gate && !$is_macro} { continue }
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set key $name.[get_property $pin lib_pin_name]
    if {![info exists activity($key)]} { continue }
    annotate $pin {*}$activity($key)
    incr outputs_set
    if {$is_gate} {
      lappend clock_roots $pin
      incr gates_found
    }
  }
}

# CLOCK NETS
# Clock pins would otherwise take the clock's full rate, which a closed gate does not pass, so every pin of a
# clock net gets the activity of its root, through buffers and inverters of a built tree too.
foreach clock_port {core_clk fab_clk port_clk port_clk0 port_clk1 port_clk2 port_clk3} {
  if {[llength [get_ports -quiet $clock_port]] && [info exists activity($clock_port)]} {
    lappend clock_roots [get_ports $clock_port]
  }
}
set clock_pins 0
set queue $clock_roots
while {[llength $queue]} {
  set root [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[get_property $root is_port]} {
    lassign $activity([get_full_name $root]) density duty
  } else {
    set key [string map {\\ ""} [get_full_name [get_cells -of_objects $root]]].[get_property $root lib_pin_name]
    if {[info exists activity($key)]} {
      lassign $activity($key) density duty
    } else {
      lassign $tree($root) density duty
    }
  }
  foreach net [get_nets -quiet -of_objects $root] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      annotate $load $density $duty
      incr clock_pins
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set inverted [string match INV* [get_property $cell ref_name]]
        set tree($output) [list $density [expr {$inverted ? 1.0 - $duty : $duty}]]
        annotate $output {*}$tree($output)
        lappend queue $output
      }
    }
  }
}

# CLOCK PORT NETS
# A net that a port drives has no driving cell, so its switching is in no group. Before the tree is built these
# nets carry the whole free-running branch, so their switching is added from their load and the traced rate.
set port_clock_watts 0.0
foreach clock_port {core_clk fab_clk port_clk port_clk0 port_clk1 port_clk2 port_clk3} {
  if {![llength [get_ports -quiet $clock_port]] || ![info exists activity($clock_port)]} { continue }
  set farads [expr {[get_property [get_nets $clock_port] capacitance] * 1e-15}]
  set rate [expr {[lindex $activity($clock_port) 0] * 1e9}]
  set port_clock_watts [expr {$port_clock_watts + 0.5 * $farads * $::env(SUPPLY_VOLTS) ** 2 * $rate}]
}
puts [format "clock port nets: %.4f mW" [expr {1000.0 * $port_clock_watts}]]

# REPORT
# The summary line is what the judging script reads besides the power groups.
set gates [llength [get_cells -quiet -filter "ref_name=~ICG*" *]]
set pins [llength [get_pins -quiet */*]]
puts "window_ns $window"
report_activity_annotation
report_power
report_power -format json > $::env(POWER_REPORT)
set summary [open [file rootname $::env(POWER_REPORT)].counts w]
puts $summary "window_ns $window"
puts $summary "flops $flops flops_annotated $flops_found gates $gates gates_annotated $gates_found macro_and_gate_outputs $outputs_set"
puts $summary "ports_annotated $ports_set clock_pins_annotated $clock_pins pins $pins\
 annotated_pins [expr {$ports_set + $flops_found + $outputs_set + $clock_pins}]"
puts $summary "port_clock_switching_w $port_clock_watts"
close $summary
