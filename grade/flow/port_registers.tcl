# Registers that launch the worst paths to output ports take the SLVT cell of their footprint.
proc speed_port_registers {scene margin} {
  set db [ord::get_db]
  set swapped 0
  foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $end]]] == 0} { continue }
    set start [get_property $path startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] == 0} { continue }
    set inst [[ord::get_db_block] findInst [string map {\\[ [ \\] ]} [get_full_name $cell]]]
    if {$inst eq "NULL"} { continue }
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH|DFFASRHQN)(\w*)_ASAP7_75t_L$} $master -> family drive]} { continue }
    set faster [$db findMaster ${family}${drive}_ASAP7_75t_SL]
    if {$faster eq "NULL"} { continue }
    $inst swapMaster $faster
    incr swapped
    puts "port registers: [$inst getName] $master to [$faster getName], path to [get_full_name $end] at [format %.1f [get_property $path slack]] ps"
  }
  puts "port registers: $swapped registers to SLVT"
  estimate_parasitics -placement
}
