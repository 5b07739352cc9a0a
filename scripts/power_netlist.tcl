source [file dirname [info script]]/../flow/common.tcl

read_kit
read_db [stage_path $::env(POWER_STAGE) odb]

# Taps, fill and decap have no function and no simulation model.
set empty {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend empty [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $empty] $::env(NETLIST_OUT)
