source [file dirname [info script]]/../flow/common.tcl

load_stage $::env(POWER_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SOURCES_DIR)
file mkdir $out

# BUMP ARRAY
# Bumps sit on a square array over the die, power and ground alternating like a checkerboard, each centred in
# its cell of the array. Every supply strap on M9 under a bump's pad gets feed points along the pad.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(floor($die_x / $pitch))}]
set rows [expr {int(floor($die_y / $pitch))}]
set start_x [expr {($die_x - ($columns - 1) * $pitch) / 2.0}]
set start_y [expr {($die_y - ($rows - 1) * $pitch) / 2.0}]

proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] ne $layer_name} { continue }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

foreach net {VDD VSS} {
  set points($net) {}
  set bumps($net) 0
}
set moved 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set centre_x [expr {$start_x + $column * $pitch}]
    set centre_y [expr {$start_y + $row * $pitch}]
    incr bumps($net)
    set nearest ""
    set under {}
    foreach box [strap_boxes $net M9] {
      lassign [lmap value $box {expr {$value / double($dbu)}}] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set distance [expr {abs($x - $centre_x)}]
      if {$distance <= $pad / 2.0} {
        lappend under [list $x $y0 $y1]
      }
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y0 $y1]
      }
    }
    if {$nearest eq ""} {
      error "$net has no strap on M9"
    }

    # A pad that lies between two straps of its net is joined to the nearer one, as the bump's landing would be.
    if {[llength $under] == 0} {
      set under [list [lrange $nearest 1 3]]
      incr moved
    }
    foreach strap $under {
      lassign $strap x y0 y1
      foreach offset [list [expr {-$pad / 3.0}] 0.0 [expr {$pad / 3.0}]] {
        set y [expr {min(max($centre_y + $offset, $y0 + 1.0), $y1 - 1.0)}]
        lappend points($net) [list M9 [format %.3f $x] [format %.3f $y]]
      }
    }
  }
}

# PARTITION FEED POINTS
# The top lands on a partition's M5 straps with vias from its M6 straps, so those vias, in the partition's own
# coordinates, are where the partition is fed.
set partition [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "clu_channel" ? [$inst getName] : [continue]}
}]] 0]
set instance [$block findInst $partition]
lassign [$instance getOrigin] origin_x origin_y
set outline [$instance getBBox]
foreach net {VDD VSS} {
  set feeds($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} { continue }
      set key [format "%.3f %.3f" [expr {($x - $origin_x) / double($dbu)}] [expr {($y - $origin_y) / double($dbu)}]]
      set feed($net,$key) 1
    }
  }
  foreach key [lsort -dictionary [array names feed $net,*]] {
    lappend feeds($net) [list M5 {*}[lindex [split $key ,] 1]]
  }
  if {[llength $feeds($net)] == 0} {
    error "no M5 to M6 via of $net over $partition"
  }
}

# FILES
# TOML lines for both configurations, and one source file a net for the grid analysis at each level.
proc toml_points {points} {
  return "\[[join [lmap point $points {format {["%s", %s, %s]} {*}$point}] {, }]\]"
}
set toml [open $out/power_sources.toml w]
puts $toml "# clu_top: $columns x $rows bumps at $pitch um, pad $pad um, $bumps(VDD) VDD and $bumps(VSS) VSS, $moved joined to the nearest strap"
foreach net {VDD VSS} {
  puts $toml "sources.$net = [toml_points $points($net)]"
}
puts $toml "# clu_channel: the top's M5 to M6 vias over $partition"
foreach net {VDD VSS} {
  puts $toml "sources.$net = [toml_points $feeds($net)]"
}
close $toml

foreach level {clu_top clu_channel} list_name {points feeds} {
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTS) : 0.0}]
    set file [open $out/$level.$net.vsrc w]
    foreach point [set ${list_name}($net)] {
      lassign $point layer x y
      puts $file "$x, $y, $::env(SOURCE_SIZE), $volts"
    }
    close $file
  }
}
puts "bumps VDD $bumps(VDD) VSS $bumps(VSS) ($moved joined to the nearest strap), top points VDD [llength $points(VDD)] VSS [llength $points(VSS)],\
 partition points VDD [llength $feeds(VDD)] VSS [llength $feeds(VSS)]"
