proc fail {message} {
  puts "HOLD CENSUS FAIL: $message"
  exit 1
}

foreach name {CENSUS_FLOW_DIR CENSUS_DB CENSUS_SPEF CENSUS_REPORT DESIGN_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CENSUS_DB CENSUS_SPEF DESIGN_CONFIG} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set database $::env(CENSUS_DB)
set parasitics $::env(CENSUS_SPEF)
set report_file $::env(CENSUS_REPORT)
file delete $report_file [file rootname $report_file]_buffers.tsv

# DESIGN
# Read as the flow's later stages read it: functional and shift mode at SS and FF, with the parasitics
# extracted from the same database.
if {[catch {
  source $::env(CENSUS_FLOW_DIR)/common.tcl
  source $::env(CENSUS_FLOW_DIR)/scenes.tcl
  set ::clock_tree_built 1
  read_kit_corners $SCENES
  read_db $database
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  dict for {scene corner} $SHIFT_SCENES {
    define_scene $scene -mode shift -liberty [scene_lib_files $corner]
  }
  source $platform/setRC.tcl
  read_spef $parasitics
} message]} {
  fail "cannot load $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set scenes [concat [dict keys $SCENES] [dict keys $SHIFT_SCENES]]

# SCAN INPUTS
# A register that the scan swap put behind a multiplexer takes its scan data through one pin of an AO22, whose
# partner in the AND pair comes from the scan enable port through buffers and pairs of inverters, and whose
# other pair takes inverted scan enable. Repair may route the scan enable tree through the multiplexers' own
# select inverters. The dictionary is keyed by the timer's names, which carry no escapes.

# How a net follows the scan enable port through buffers and inverters: 1 in phase, 0 inverted, -1 not at all.
proc scan_enable_sense {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $::SCAN_ENABLE_PORT} { return -1 }
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return -1 }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[$driver getFirstInput] getNet]
  }
  return -1
}

# The register behind an AO22 that works as a scan multiplexer, and the AO22's scan input pin, or an empty
# list. Repair may swap the pins of each AND pair and the pairs themselves, and put buffers between the AO22
# and the register's D.
proc scan_mux_register {inst} {
  set scan_pin ""
  set has_select_n 0
  foreach pair {{A1 A2} {B1 B2}} {
    foreach pin $pair other [lreverse $pair] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { continue }
      set sense [scan_enable_sense $net]
      if {$sense == 1} { set scan_pin [$inst findITerm $other] }
      if {$sense == 0} { set has_select_n 1 }
    }
  }
  if {$scan_pin eq "" || !$has_select_n} { return {} }
  set registers {}
  set pending [list [list [[$inst findITerm Y] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D" && !$inverted} {
        lappend registers $load
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        lappend pending [list [[$load findITerm Y] getNet] [expr {$inverted ^ [regexp {^(CK)?INV} [$master getName]]}]]
      }
    }
  }
  if {[llength $registers] != 1} { return {} }
  return [list [lindex $registers 0] $scan_pin]
}

set scan_mux [dict create]
foreach inst [$block getInsts] {
  if {![string match AO22* [[$inst getMaster] getName]]} { continue }
  set mux [scan_mux_register $inst]
  if {[llength $mux]} {
    lassign $mux register scan_pin
    dict set scan_mux [string map {\\ {}} [$register getName]] \
      [string map {\\ {}} "[$inst getName]/[[$scan_pin getMTerm] getName]"]
  }
}

# ENDPOINTS
# A scan input is a scan flop's SI, a multiplexed register's D reached through the multiplexer's scan side, or
# a partition pin of a scan chain.
proc is_port {pin} {
  return [expr {[$::block findBTerm [get_full_name $pin]] ne "NULL"}]
}

proc path_end_kind {path} {
  set end [get_property $path endpoint]
  if {[is_port $end]} {
    return output
  }
  set name [get_full_name $end]
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set pin [string range $name [expr {[string last / $name] + 1}] end]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return unknown
  }
  set master [$inst getMaster]
  if {$pin eq "SI" && [string match SDF* [$master getName]]} {
    return scan
  }
  if {[$master isBlock] && [string match scan_in* $pin]} {
    return scan
  }
  if {$pin eq "D" && [dict exists $::scan_mux $inst_name]} {
    set scan_side [dict get $::scan_mux $inst_name]
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $scan_side} { return scan }
    }
  }
  return data
}

# CLOCK LEAVES
# A register-to-register path shares a leaf where the launch and capture clock pins are on one clock net. The
# launch clock pin is the register clock pin whose arc drives the startpoint, which also finds it on an SRAM or
# a partition.
proc clock_leaf {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    fail "clock pin [get_full_name $pin] is on no net"
  }
  return [get_full_name $net]
}

proc launch_clock_pin {path} {
  set start [get_property $path startpoint]
  set pins {}
  foreach edge [get_timing_edges -to $start] {
    set from [get_property $edge from_pin]
    if {[get_property $from is_register_clock] && $from ni $pins} {
      lappend pins $from
    }
  }
  if {[llength $pins] != 1} {
    fail "[llength $pins] register clock pins drive [get_full_name $start]"
  }
  return [lindex $pins 0]
}

proc leaf_kind {path} {
  set capture [get_property $path endpoint_clock_pin]
  if {$capture eq "NULL" || $capture eq ""} {
    fail "no capture clock pin at [get_full_name [get_property $path endpoint]]"
  }
  if {[clock_leaf [launch_clock_pin $path]] eq [clock_leaf $capture]} {
    return shared
  }
  return separate
}

# CLASSES
set classes {
  input "boundary input to register"
  scan_port "scan input port to scan input"
  data_shared "register to register, data, shared leaf"
  data_separate "register to register, data, separate leaves"
  scan_link_shared "register to register, scan link, shared leaf"
  scan_link_separate "register to register, scan link, separate leaves"
  output "register to output"
}
dict for {key label} $classes {
  set count($key) 0
  set area($key) 0.0
  set ends($key) [dict create]
}
set masters [dict create]
set unclassified {}
set dbu [$block getDbUnitsPerMicron]

set buffers {}
set rows {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend buffers $inst }
}

foreach inst $buffers {
  set name [$inst getName]
  set worst ""
  foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scenes \
      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} {
    lappend unclassified "$name (no timed hold path)"
    continue
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set from_port [is_port $start]
  set kind [path_end_kind $worst]
  if {$from_port && $kind eq "scan" && [string match scan_in* [get_full_name $start]]} {
    set key scan_port
  } elseif {$from_port && $kind in {scan data}} {
    set key input
  } elseif {!$from_port && $kind eq "scan"} {
    set key scan_link
  } elseif {!$from_port && $kind eq "data"} {
    set key data
  } elseif {!$from_port && $kind eq "output"} {
    set key output
  } else {
    lappend unclassified "$name ([get_full_name $start] to [get_full_name $end])"
    continue
  }
  set leaf -
  if {$key in {data scan_link}} {
    set leaf [leaf_kind $worst]
  }
  set master [$inst getMaster]
  lappend rows [join [list $name [$master getName] $key $leaf [format %.1f [get_property $worst slack]] \
    [get_full_name $start] [get_full_name $end]] \t]
  if {$leaf ne "-"} {
    set key ${key}_$leaf
  }
  incr count($key)
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set ends($key) [get_full_name $end] 1
  dict incr masters [$master getName]
}

if {[llength $unclassified] > 0} {
  foreach entry [lrange $unclassified 0 9] {
    puts "unclassified: $entry"
  }
  fail "[llength $unclassified] of [llength $buffers] hold buffers are not classified"
}

# REPORT
# The table, and beside it one line a buffer with its class, clock leaf and worst path.
set detail [open [file rootname $report_file]_buffers.tsv w]
puts $detail [join {buffer master class leaf slack_ps startpoint endpoint} \t]
puts $detail [join $rows \n]
close $detail
set report [open $report_file w]
puts $report "hold buffers of $::env(DESIGN_NAME) in $database"
puts $report "worst hold path through each buffer over [join $scenes {, }], parasitics of [file tail $parasitics]"
puts $report ""
puts $report [format "%-48s %8s %10s %9s" class buffers endpoints area_um2]
set total 0
set total_area 0.0
set total_ends 0
dict for {key label} $classes {
  puts $report [format "%-48s %8d %10d %9.2f" $label $count($key) [dict size $ends($key)] $area($key)]
  incr total $count($key)
  incr total_ends [dict size $ends($key)]
  set total_area [expr {$total_area + $area($key)}]
}
puts $report [format "%-48s %8d %10d %9.2f" all $total $total_ends $total_area]
puts $report ""
dict for {master number} [lsort -stride 2 $masters] {
  puts $report [format "%-48s %8d" $master $number]
}
puts $report ""
puts $report "[dict size $scan_mux] multiplexed scan registers"
close $report

set report [open $report_file]
puts [read $report]
close $report
