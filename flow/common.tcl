# SETTINGS
source $::env(DESIGN_CONFIG)
set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# KIT VIEWS
proc read_kit_lefs {} {
  global platform ASAP7_USE_VT ADDITIONAL_LEFS
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $ASAP7_USE_VT {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
}

proc read_kit {} {
  global platform ASAP7_USE_VT ADDITIONAL_LIBS
  read_kit_lefs

  # Standard-cell libraries come first, because the first one read sets the time unit.
  set lib_dir $platform/lib/NLDM
  foreach vt $ASAP7_USE_VT {
    set tag [string map {VT ""} $vt]
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${tag}VT] $group]
    }
  }
  foreach lib $ADDITIONAL_LIBS {
    read_liberty $lib
  }
}

# STAGE DATABASES
proc stage_path {stage ext} {
  return $::results/$stage.$ext
}

proc load_stage {stage} {
  read_kit
  read_db [stage_path $stage odb]
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
}

# PIN PLACEMENT
proc port_sort_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set ordered {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} { continue }
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend matches [list {*}[port_sort_key $name] $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 -dictionary $matches]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc on_track {layer_name axis coordinate} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# Ports matching the patterns are spread evenly between from and to along one die edge, in pattern order and
# then by bit, each on a routing track of its layer.
proc place_edge_pins {edge layer from to patterns} {
  set ports [ports_in_order $patterns]
  set count [llength $ports]
  if {$count == 0} {
    error "no port matches $patterns"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set position [expr {$count > 1 ? $from : ($from + $to) / 2.0}]
  set previous ""
  foreach port $ports {
    set along [on_track $layer $axis $position]
    if {$previous ne "" && $along - $previous < 1.5 * $::PIN_MIN_PITCH($layer)} {
      error "$edge edge from $from to $to is too short for [llength $ports] pins on $layer"
    }
    set previous $along
    set half [expr {$::PIN_LENGTH / 2.0}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $half}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $half}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $half}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $half}] $along] }
    }
    set size [expr {$axis eq "x" ? [list $::PIN_WIDTH($layer) $::PIN_LENGTH] : [list $::PIN_LENGTH $::PIN_WIDTH($layer)]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  return $count
}

# Ports on the net of a macro pin that lies against the same die edge are placed right across from it, so the
# wire between them is one straight segment.
proc place_pins_across {edge layer patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half [expr {$::PIN_LENGTH / 2.0}]
  set count 0
  foreach port [ports_in_order $patterns] {
    set net [[$block findBTerm $port] getNet]
    set target ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set target $iterm }
      }
    }
    if {$target eq ""} {
      error "$port reaches no macro pin"
    }
    set box [$target getBBox]
    switch $edge {
      north { set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu) - $half}]] }
      south { set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$die yMin] / double($dbu) + $half}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $half}] [expr {[$box yCenter] / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $half}] [expr {[$box yCenter] / double($dbu)}]] }
    }
    set size [expr {$edge in {north south} ? [list $::PIN_WIDTH($layer) $::PIN_LENGTH] : [list $::PIN_LENGTH $::PIN_WIDTH($layer)]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr count
  }
  return $count
}
