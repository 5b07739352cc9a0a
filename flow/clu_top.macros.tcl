set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [list [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
set core_y [list [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# QUERIES
proc snap {value direction} {
  set steps [expr {$value / $::MACRO_GRID}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : $direction eq "down" ? floor($steps + 1e-6) : round($steps)}]
  return [expr {$steps * $::MACRO_GRID}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc index_of {inst regexp} {
  if {![regexp $regexp [$inst getName] -> index]} {
    error "cannot tell the index of [$inst getName] by $regexp"
  }
  return $index
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The edge that holds a master's signal pins, as placed in R0.
proc pin_edge {master} {
  set xs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set box [$mterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set west 0
  foreach x $xs {
    if {$x < [$master getWidth] / 2} { incr west }
  }
  if {$west == [llength $xs]} { return west }
  if {$west == 0} { return east }
  error "[$master getName] has signal pins on both vertical edges"
}

# R0 or MY, whichever turns the pins to the wanted side.
proc facing {inst side} {
  return [expr {[pin_edge [$inst getMaster]] eq $side ? "R0" : "MY"}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# PARTITIONS
set partitions [macros_of $PARTITION_MASTER]
if {[llength $partitions] != [llength $PARTITION_X]} {
  error "[llength $partitions] partitions for [llength $PARTITION_X] places"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set port_band [expr {$PORT_BAND_ROWS * $row_height}]
set partition_y [snap [expr {[lindex $core_y 1] - $port_band - $MACRO_ROWS_HALO_Y - $partition_height}] down]
set partition_top [expr {$partition_y + $partition_height}]
foreach inst $partitions {
  set x [snap [lindex $PARTITION_X [index_of $inst $PARTITION_INDEX_REGEXP]] near]
  place_at $inst $x $partition_y R0
}

# The partitions' band carries wires only: its channels and side strips get no cells and no short rows.
lappend KEEPOUT_REGIONS [list [lindex $core_x 0] [expr {$partition_y - $MACRO_ROWS_HALO_Y}] {*}[lrange $core_x 1 1] \
  [expr {$partition_top + $MACRO_ROWS_HALO_Y}]]

# PORT BAND
# The rows north of the partitions' halo are kept for the north ports' buffers and their hold buffers. A soft
# blockage keeps global placement from spreading other logic there, while repair and legalization may use it.
set band_low [expr {round(($partition_top + $MACRO_ROWS_HALO_Y) * $dbu)}]
set band [odb::dbBlockage_create $block [$core xMin] $band_low [$core xMax] [$core yMax]]
$band setSoft
puts [format "port band: %d rows from %.3f to %.3f um" $PORT_BAND_ROWS [expr {$band_low / double($dbu)}] \
  [lindex $core_y 1]]

# BANKS
# Way 0 turns its pins east to the column and way 1 west to it. The tag SRAM stands in the column with its
# pins to the west part, where the tag compare sits.
set bank_y [snap [lindex $core_y 0] up]
set data_srams [macros_of $DATA_SRAM_MASTER]
set tag_srams [macros_of $TAG_SRAM_MASTER]
if {[llength $data_srams] != 2 * [llength $BANK_X] || [llength $tag_srams] != [llength $BANK_X]} {
  error "[llength $data_srams] data and [llength $tag_srams] tag SRAMs for [llength $BANK_X] banks"
}
lassign [size_of [lindex $data_srams 0]] data_width data_height
foreach inst $data_srams {
  set bank [index_of $inst $BANK_INDEX_REGEXP]
  set way [index_of $inst $WAY_INDEX_REGEXP]
  set x [snap [expr {[lindex $BANK_X $bank] + $way * ($data_width + $BANK_COLUMN)}] near]
  place_at $inst $x $bank_y [facing $inst [expr {$way == 0 ? "east" : "west"}]]
}
foreach inst $tag_srams {
  set bank [index_of $inst $BANK_INDEX_REGEXP]
  set x [snap [expr {[lindex $BANK_X $bank] + $data_width + $TAG_OFFSET}] near]
  place_at $inst $x $bank_y [facing $inst west]
}

# Every macro must lie in the core.
foreach inst [concat $partitions $data_srams $tag_srams] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}
