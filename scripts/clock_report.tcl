source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/scenes.tcl

# LIMITS
# The specification's limits on insertion delay and skew at SS with the 5% derate, in ps, by clock.
set limits {
  core_clk  {595 100}
  port_clk* {595 80}
  fab_clk   {350 80}
}

# FLAT DESIGN
# The top and every copy of the partition are linked from their routed netlists, each with its own extracted
# parasitics, so that arrivals run from the clock pins to the partitions' registers.
foreach variable {CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_BLOCK_NETLIST CLOCK_BLOCK_SPEF CLOCK_REPORT} {
  if {![info exists ::env($variable)]} { error "clock report: $variable is not set" }
}
foreach variable {CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_BLOCK_NETLIST CLOCK_BLOCK_SPEF} {
  if {![file exists $::env($variable)]} { error "clock report: $::env($variable) does not exist" }
}

read_kit_lefs
foreach lib [kit_lib_files SS] {
  read_liberty $lib
}
foreach lib $SRAM_LIBS {
  read_liberty $lib
}
read_verilog $::env(CLOCK_BLOCK_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design -hier $::env(DESIGN_NAME)

set block_module ""
regexp -line {^\s*module\s+(\w+)} [read [open $::env(CLOCK_BLOCK_NETLIST)]] -> block_module
set block_instances [regexp -all -line -inline "^\\s*$block_module\\s+(\\S+)\\s*\\(" [read [open $::env(CLOCK_TOP_NETLIST)]]]
set block_instances [lsort [lmap {match name} $block_instances {set name}]]
if {[llength $block_instances] == 0} { error "clock report: no $block_module in $::env(CLOCK_TOP_NETLIST)" }

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TOP_SPEF)
foreach instance $block_instances {
  read_spef -path $instance $::env(CLOCK_BLOCK_SPEF)
}
if {[info exists ::env(CLOCK_EXTRA)] && $::env(CLOCK_EXTRA) ne ""} {
  source $::env(CLOCK_EXTRA)
}

# CLOCK SINKS
# Register and macro clock pins of each clock, clock gates aside, as pairs of a name and the timer's pin.
# Names are kept without escapes, as the database and the timer escape brackets differently.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sinks_of {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} { continue }
    lappend sinks [list [plain [get_full_name $pin]] $pin]
  }
  return $sinks
}

set block [ord::get_db_block]
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Every clock pin below a net of the top, through buffers and inverters.
proc pins_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# REGIONS OF core_clk
# The partitions by instance, then the top's two regional gates: the one whose tree reaches the SRAMs is the
# bank array's, the one in the insert engine its own. Everything else of the top runs on the free branch,
# local write-enable gates included.
set core_sinks [sinks_of core_clk]
set region_of [dict create]
foreach pin [lmap sink $core_sinks {lindex $sink 0}] {
  dict set region_of $pin free
  foreach instance $block_instances {
    if {[string first $instance/ $pin] == 0} { dict set region_of $pin $instance }
  }
}

proc sram_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match -nocase clk [[$iterm getMTerm] getName]]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string first / [$inst getName]] < 0} {
    lappend gates $inst
  }
}
set array_pins {}
set insert_pins {}
foreach gate $gates {
  set pins [pins_below [[$gate findITerm GCLK] getNet]]
  set reaches_sram 0
  foreach iterm [sram_clock_iterms] {
    if {[plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] in $pins} { set reaches_sram 1 }
  }
  if {$reaches_sram} {
    set array_gate $gate
    set array_pins $pins
  } elseif {[string match u_insert.* [$gate getName]]} {
    set insert_gate $gate
    set insert_pins $pins
  }
}
if {![info exists array_gate] || ![info exists insert_gate]} {
  error "clock report: found [llength $gates] gates of the top, not the bank array's and the insert engine's"
}
set sram_pins [lmap iterm [sram_clock_iterms] {plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
foreach pin $array_pins {
  if {![dict exists $region_of $pin]} { continue }
  dict set region_of $pin [expr {$pin in $sram_pins ? "sram" : "array"}]
}
foreach pin $insert_pins {
  if {[dict exists $region_of $pin]} { dict set region_of $pin insert }
}

# ARRIVALS
# Rise arrivals at SS: late and early with the constraints' derates, then both without them.
proc arrivals {pins} {
  set figures {}
  foreach object $pins {
    lappend figures [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
  return $figures
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set derated [dict create]
set nominal [dict create]
set sinks_by_clock [dict create]
set objects_by_clock [dict create]
foreach clock $clocks {
  set sinks [expr {$clock eq "core_clk" ? $core_sinks : [sinks_of $clock]}]
  dict set sinks_by_clock $clock [lmap sink $sinks {lindex $sink 0}]
  dict set objects_by_clock $clock [lmap sink $sinks {lindex $sink 1}]
  dict set derated $clock [arrivals [dict get $objects_by_clock $clock]]
}
set taps [concat [lmap instance $block_instances {get_pins $instance/core_clk}] \
  [list [get_pins [$array_gate getName]/CLK] [get_pins [$insert_gate getName]/CLK]]]
set tap_derated [arrivals $taps]
unset_timing_derate
foreach clock $clocks {
  dict set nominal $clock [arrivals [dict get $objects_by_clock $clock]]
}
set tap_nominal [arrivals $taps]

# TABLE
set report [open $::env(CLOCK_REPORT) w]
proc line {args} {
  puts $::report [format "%-34s %6s %8s %8s %8s %8s %8s %8s %8s  %s" {*}$args]
}

# Nominal figures take the late arrival alone, so a region's skew is the spread of its latencies. Derated ones
# take the early arrival for the least and the late one for the most.
proc figures_of {label nominal derated {limit ""}} {
  set count [llength $nominal]
  if {$count == 0} { error "clock report: no sinks in $label" }
  set late [lsort -real [lmap pair $nominal {lindex $pair 1}]]
  set mean [expr {[::tcl::mathop::+ {*}$late] / $count}]
  set derated_early [lsort -real [lmap pair $derated {lindex $pair 0}]]
  set derated_late [lsort -real [lmap pair $derated {lindex $pair 1}]]
  set insertion [lindex $derated_late end]
  set skew [expr {[lindex $derated_late end] - [lindex $derated_early 0]}]
  set verdict ""
  if {$limit ne ""} {
    lassign $limit insertion_limit skew_limit
    set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    append verdict " (limits $insertion_limit / $skew_limit)"
    if {[string match FAIL* $verdict]} { incr ::failures }
  }
  line $label $count [format %.1f [lindex $late 0]] [format %.1f $mean] [format %.1f [lindex $late end]] \
    [format %.1f [expr {[lindex $late end] - [lindex $late 0]}]] \
    [format %.1f [lindex $derated_early 0]] [format %.1f $insertion] [format %.1f $skew] $verdict
}

proc select {clock region} {
  set nominal {}
  set derated {}
  foreach pin [dict get $::sinks_by_clock $clock] pair [dict get $::nominal $clock] derated_pair [dict get $::derated $clock] {
    if {$region eq "" || [dict get $::region_of $pin] eq $region} {
      lappend nominal $pair
      lappend derated $derated_pair
    }
  }
  return [list $nominal $derated]
}
proc limit_of {clock} {
  dict for {pattern limit} $::limits {
    if {[string match $pattern $clock]} { return $limit }
  }
  error "clock report: no limit for $clock"
}

set failures 0
puts $report "Clock insertion delay and skew at SS, in ps, from the rise arrival at register and macro clock pins."
puts $report "Nominal figures are late arrivals without derates; derated ones take the early arrival with the 5%"
puts $report "derate for the least and the late one for the most. Skew is the most less the least."
puts $report ""
line region sinks nom_min nom_mean nom_max nom_skew der_min der_max der_skew verdict
foreach tap $taps nominal_pair $tap_nominal derated_pair $tap_derated {
  figures_of "tap [get_full_name $tap]" [list $nominal_pair] [list $derated_pair]
}
foreach instance $block_instances {
  figures_of "core_clk channel $instance" {*}[select core_clk $instance]
}
figures_of "core_clk bank array registers" {*}[select core_clk array]
figures_of "core_clk bank array SRAM clocks" {*}[select core_clk sram]
figures_of "core_clk insert engine" {*}[select core_clk insert]
figures_of "core_clk free branch" {*}[select core_clk free]
figures_of "core_clk whole domain" {*}[select core_clk ""] [limit_of core_clk]
foreach clock $clocks {
  if {$clock eq "core_clk"} { continue }
  figures_of "$clock" {*}[select $clock ""] [limit_of $clock]
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
if {$failures > 0} {
  error "clock report: $failures clock(s) over the specification's limits"
}
