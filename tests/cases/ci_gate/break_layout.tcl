# Deliberately bad layout for the placement gate: one SRAM moved onto another and one cell's supply pin cut.
source [file dirname [info script]]/../../../flow/common.tcl
read_kit
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set first [lindex $srams 0]
set second [lindex $srams 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
write_db $::env(RESULTS_DIR)/06_global_place.odb
