source [file dirname [info script]]/common.tcl

read_kit_lefs
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_SHAPES) w]

# QUERIES
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_of {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc is_physical {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# CLOCK TREES
# Each clock port's tree is walked through buffers and gates. On the top, the planned trunk is the part made of
# the trunk's own cells (named trunk_*) that leads to a regional gate or a partition pin.
set clock_class [dict create]
set tree_gates {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
  set port [$bterm getName]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set class $port
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_gate $inst]} {
        set next [output_net $inst]
        if {$next ne ""} { lappend pending $next }
        if {[is_gate $inst]} { lappend tree_gates [list $port $inst] }
      } else {
        set class ${port}_leaf
      }
    }
    dict set clock_class [$current getName] $class
  }
}

proc trunk_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_gate $inst] || [[$inst getMaster] isBlock]} {
      lappend ends $inst
    } elseif {[string match trunk_* [$inst getName]] && [output_net $inst] ne ""} {
      lappend ends {*}[trunk_ends [output_net $inst]]
    }
  }
  return $ends
}

set trunk_nets {}
set regional_gates {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "core_clk"} { lappend pending [$bterm getNet] }
}
while {[llength $pending]} {
  set pending [lassign $pending current]
  set ends [trunk_ends $current]
  if {![llength $ends]} { continue }
  lappend trunk_nets $current
  foreach inst $ends {
    if {[is_gate $inst] && $inst ni $regional_gates} { lappend regional_gates $inst }
  }
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match trunk_* [$inst getName]] && [is_buffer $inst]} {
      lappend pending [output_net $inst]
    }
  }
}
foreach net $trunk_nets {
  dict set clock_class [$net getName] trunk
}

# A level without a trunk has one regional gate: the core_clk gate with the most registers below it.
proc registers_below {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_gate $inst]} {
        set next [output_net $inst]
        if {$next ne ""} { lappend pending $next }
      } else {
        incr count
      }
    }
  }
  return $count
}

if {![llength $regional_gates]} {
  set most 0
  foreach entry $tree_gates {
    lassign $entry port gate
    if {$port ne "core_clk"} { continue }
    set count [registers_below [output_net $gate]]
    if {$count > $most} {
      set most $count
      set regional_gates [list $gate]
    }
  }
}
if {![llength $regional_gates]} {
  error "no regional gate of core_clk found"
}

# In a partition the trunk goes on from its core_clk pin to the gate, back through the buffers before the gate.
if {![llength $trunk_nets]} {
  foreach gate $regional_gates {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
      lappend trunk_nets $net
      dict set clock_class [$net getName] trunk
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { break }
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "image: [llength $trunk_nets] trunk nets, regional gates [lmap gate $regional_gates {$gate getName}]"

# OUTLINE
puts $out "die [box_of [$block getDieArea]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "core_clk"} {
    foreach pin [$bterm getBPins] {
      puts $out "pin [$bterm getName] [box_of [$pin getBBox]]"
    }
  }
}
foreach gate $regional_gates {
  puts $out "gate [$gate getName] [box_of [$gate getBBox]]"
}
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]] && ![string match *_pad* [$inst getName]]} {
    puts $out "buffer [$inst getName] [box_of [$inst getBBox]]"
  }
}

# UNITS
# A cell's unit is the first level of its name (two for a bank). A cell that synthesis or the flow named without
# a hierarchy takes the unit that most of its loads have, so that logic goes with the registers it feeds. Cells
# still left then take the unit of most of their neighbours over nets of up to 16 pins.
proc unit_of {name} {
  if {[regexp {^(u_[^.]+)\.(bank\\?\[\d+\\?\])?} $name -> unit bank]} {
    if {$bank ne ""} { return "$unit.[string map {\\ {}} $bank]" }
    return $unit
  }
  return ""
}

set unit [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} { continue }
  if {[$master isBlock]} {
    puts $out "macro [$master getName] [$inst getName] [$inst getOrient] [box_of [$inst getBBox]]"
    continue
  }
  set name [$inst getName]
  set net [output_net $inst]
  if {$net ne "" && [dict exists $clock_class [$net getName]]} {
    dict set unit $name clock
  } else {
    dict set unit $name [unit_of $name]
  }
  lappend cells $inst
}

set loads [dict create]
set neighbours [dict create]
foreach inst $cells {
  set name [$inst getName]
  if {[dict get $unit $name] ne ""} { continue }
  dict set loads $name {}
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set output [$iterm isOutputSignal]
    if {!$output && [$net getITermCount] > 16} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} { continue }
      if {$output && ![$other isOutputSignal]} { dict lappend loads $name [$other_inst getName] }
      if {[$net getITermCount] <= 16} { dict lappend neighbours $name [$other_inst getName] }
    }
  }
}

proc spread {links} {
  global unit
  for {set round 0} {$round < 40} {incr round} {
    set found {}
    dict for {name others} $links {
      if {[dict get $unit $name] ne ""} { continue }
      set votes [dict create]
      foreach other $others {
        set other_unit [dict get $unit $other]
        if {$other_unit ni {"" clock}} { dict incr votes $other_unit }
      }
      if {[dict size $votes]} {
        lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {![llength $found]} { break }
    foreach {name best} $found {
      dict set unit $name $best
    }
  }
  return $round
}

set rounds [spread $loads]
set rounds "$rounds and [spread $neighbours]"
set left [llength [lsearch -all -exact [lmap cell $cells {dict get $unit [$cell getName]}] ""]]
puts "image: units given in $rounds rounds, $left cells left without one"

foreach inst $cells {
  set name [$inst getName]
  set cell_unit [dict get $unit $name]
  if {$cell_unit eq ""} { set cell_unit other }
  puts $out "cell $cell_unit [box_of [$inst getBBox]]"
}

# WIRES
# Routed segments of every net by class: trunk, the clock port whose tree holds the net (with _leaf where the net
# reaches registers), or signal. Vias are left out.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set class [expr {[dict exists $clock_class [$net getName]] ? [dict get $clock_class [$net getName]] : "signal"}]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} { continue }
      puts $out "wire $class [[$shape getTechLayer] getName] [box_of $shape]"
    }
  }
}

close $out
