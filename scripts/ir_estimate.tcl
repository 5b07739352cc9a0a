source [file dirname [info script]]/power_window.tcl

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, which stops the grid analysis; they take M7's 0.4 ohm a square.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01
}
foreach layer {M5 M6 M7 M8 M9} {
  puts "$layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm a square"
}

# MACRO POWER
# Each SRAM is taken at the specification's 4 mW, and each partition at its own full-load power.
foreach cell [get_cells -quiet -filter "ref_name=~fakeram*" *] {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$::env(SRAM_MW) / 1000.0}]
}
if {[info exists ::env(PARTITION_MW)] && $::env(PARTITION_MW) ne ""} {
  foreach cell [get_cells -quiet -filter "ref_name==clu_channel" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$::env(PARTITION_MW) / 1000.0}]
  }
}

# CLOCK GATE LOADS
# Before the clock tree is built a gate drives its whole branch alone, and its switching power would all enter
# the grid at one cell. That share is moved to the gate's loads, where the tree's buffers will stand.
set corner [sta::cmd_corner]
set moved_mw 0.0
foreach gate [get_cells -quiet -filter "ref_name=~ICG*" *] {
  lassign [sta::instance_power $gate $corner] internal switching leakage total
  set loads {}
  foreach pin [get_pins -of_objects $gate -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      lappend loads [get_cells -of_objects $load]
    }
  }
  if {[llength $loads] == 0} { continue }
  set share [expr {$switching / [llength $loads]}]
  foreach load $loads {
    set_pdnsim_inst_power -inst [get_full_name $load] -power [expr {[lindex [sta::instance_power $load $corner] 3] + $share}]
  }
  set_pdnsim_inst_power -inst [get_full_name $gate] -power [expr {$internal + $leakage}]
  set moved_mw [expr {$moved_mw + 1000.0 * $switching}]
}
puts [format "clock gate switching moved to the loads: %.3f mW" $moved_mw]

# STATIC DROP
# The drop is judged at the cells' supply pins, from the voltage file of each net.
set supply $::env(SUPPLY_VOLTS)
set limit $::env(IR_LIMIT_PCT)
set verdict PASS
foreach net {VDD VSS} {
  set voltages $::env(IR_DIR)/$::env(DESIGN_NAME).$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $::env(SOURCES_FILE_$net) -voltage_file $voltages
  set file [open $voltages r]
  gets $file
  set worst 0.0
  set place ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$instance at $x $y"
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  set status [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} { set verdict FAIL }
  puts [format "IR %s %s %s drop %.2f mV = %.2f %% (limit %s %%), worst %s" $status $::env(DESIGN_NAME) $net \
          [expr {1000.0 * $worst}] $percent $limit $place]
}
if {$verdict ne "PASS"} {
  puts "IR FAIL: static drop of $::env(DESIGN_NAME) over $limit %"
  exit 1
}
