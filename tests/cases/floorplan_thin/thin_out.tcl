# The placed partition with buffers removed (its chains break too), until the placed area is about 1.5 points of the
# core below its own: outside the one-point tolerance, inside the three points allowed before.
source [file dirname [info script]]/../../../flow/common.tcl
read_kit_lefs
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc on_scan_path {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "SI"} { return 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_* [$bterm getName]]} { return 1 }
    }
  }
  return 0
}

set target [expr {0.015 * $core_area}]
set removed 0.0
foreach inst [$block getInsts] {
  if {$removed >= $target} break
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [on_scan_path $inst]} continue
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  odb::dbInst_destroy $inst
}
puts [format "removed %.0f um2 of buffers, %.2f %% of the core" $removed [expr {100.0 * $removed / $core_area}]]
write_def $::env(THIN_DEF)
