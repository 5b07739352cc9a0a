source [file dirname [info script]]/common.tcl

# The continuous-integration gate after global placement: every endpoint constrained, every macro legal and
# every supply pin on its net. Names in the SDC that match nothing are caught from this script's log.
load_stage 06_global_place
set failures {}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock -verbose }
set count 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+\S} $line]} {
    incr count
  }
}
puts "unconstrained_endpoints $count"
if {$count} {
  puts $unconstrained
  lappend failures "unconstrained endpoints: $count"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  if {![$inst isPlaced] || !$inside} {
    puts "illegal macro [$inst getName]"
    incr illegal
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} { continue }
    if {[string compare [$inst getName] [$other getName]] >= 0} { continue }
    set other_box [$other getBBox]
    set dx [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set dy [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      puts "overlapping macros [$inst getName] [$other getName]"
      incr illegal
    }
  }
}
puts "illegal_macros $illegal"
if {$illegal} {
  lappend failures "illegal macros: $illegal"
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} {
      if {$unconnected < 20} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts "unconnected_supply_pins $unconnected"
if {$unconnected} {
  lappend failures "unconnected supply pins: $unconnected"
}

# VERDICT
if {[llength $failures]} {
  puts "CHECK FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS"
