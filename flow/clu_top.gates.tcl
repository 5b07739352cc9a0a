# CLOCK GATE QUERIES
proc clock_input_net {} {
  set net [[[ord::get_db_block] findBTerm $::CORE_CLOCK_PORT] getNet]
  if {$net eq "NULL"} { error "port $::CORE_CLOCK_PORT has no net" }
  return $net
}

proc reaches_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# The enable register, and any inverter or buffer between it and the gate, in order from the gate.
proc enable_cells_of {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { error "[$gate getName] has an undriven enable" }
    lappend cells $driver
    if {[is_register $driver]} { return $cells }
    set net [[$driver findITerm A] getNet]
  }
  error "no register within three cells of the enable of [$gate getName]"
}

proc core_clock_gates {} {
  set gates {}
  foreach iterm [[clock_input_net] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  return $gates
}

proc array_gate {} {
  foreach gate [core_clock_gates] {
    if {[reaches_macro [[$gate findITerm GCLK] getNet]]} { return $gate }
  }
  error "no clock gate of core_clk drives an SRAM"
}

proc insert_gate {} {
  foreach gate [core_clock_gates] {
    if {[regexp $::INSERT_GATE_REGEXP [$gate getName]]} { return $gate }
  }
  error "no clock gate of core_clk matches $::INSERT_GATE_REGEXP"
}

# A cell goes to the first free place at or east of x on the row at y, with room for its scan twin, and takes
# the row's orientation.
set SCAN_TWIN_WIDTH 1.5
proc fix_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [expr {max([[$inst getMaster] getWidth], round($::SCAN_TWIN_WIDTH * $dbu))}]
  set site [expr {round(0.054 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} { continue }
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} { continue }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} { continue }
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$high > $x && $low < $x + $width} { set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}] }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return [expr {double($x) / $dbu}]
  }
  error "no row under [$inst getName] at $x $y"
}

# The gate and then its enable cells, one site apart, on an R0 row near the given point. The scan swap makes
# the register anew in R0, so a mirrored row would not hold it.
proc fix_gate {gate x y} {
  set row_height 0.27
  set y [expr {round(($y - [lindex $::core_y 0]) / $row_height) * $row_height + [lindex $::core_y 0]}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] / 1000.0 - $y) < 0.01 && [$row getOrient] ne "R0"} {
      set y [expr {$y + $row_height}]
      break
    }
  }
  set place_x [fix_cell $gate $x $y]
  puts [format "gate %-34s at %8.3f %8.3f" [$gate getName] $place_x $y]
  foreach cell [enable_cells_of $gate] {
    set place_x [expr {$place_x + [[$cell getMaster] getWidth] / 1000.0 + 0.054}]
    set place_x [fix_cell $cell $place_x $y]
    puts [format "  enable cell %-28s at %8.3f %8.3f" [$cell getName] $place_x $y]
  }
}
