lassign $argv out_dir top expected
set netlists [lrange $argv 3 end]
if {$out_dir eq "" || $top eq "" || [llength $netlists] == 0} {
  puts stderr "usage: scan_chains.tcl OUT_DIR TOP \"DOMAIN:COUNT ...\" NETLIST..."
  exit 2
}

proc fail {message} {
  puts stderr "SCAN TRACE FAIL: $message"
  exit 1
}

# NETLIST READING
# Escaped names lose their backslash and closing space, so "\a[3] " and the bus bit a[3] are one net.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc declare {module kind text} {
  global ports ranges
  set text [string trim $text]
  set msb ""
  if {[regexp {^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\](.*)$} $text -> msb lsb text]} {}
  foreach name [split $text ","] {
    set name [net_name $name]
    if {$name eq ""} { continue }
    if {$msb ne ""} {
      set ranges($module,$name) [list $msb $lsb]
    }
    if {$kind ne "wire"} {
      dict set ports($module) $name $kind
    }
  }
}

proc bus_bits {module name} {
  global ranges
  if {![info exists ranges($module,$name)]} {
    return [list $name]
  }
  lassign $ranges($module,$name) msb lsb
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set index $msb} {1} {incr index $step} {
    lappend bits "$name\[$index\]"
    if {$index == $lsb} { break }
  }
  return $bits
}

# An expression becomes its list of bit nets, most significant first.
proc expression_bits {module text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ","] {
      lappend bits {*}[expression_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^\d*'[bB]([01]+)$} $text -> value]} {
    return [lmap bit [split $value ""] {string cat const $bit}]
  }
  if {$text eq ""} {
    return {}
  }
  set name [net_name $text]
  if {[string index $text 0] ne "\\" && ![string match {*\[*} $name]} {
    return [bus_bits $module $name]
  }
  return [list $name]
}

proc read_netlist {file} {
  global instances
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {(^|\n)\s*//[^\n]*} $text "\n" text
  regsub -all {\mendmodule\M} $text {endmodule;} text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [string map {"\n" " " "\t" " "} $statement]]
    if {$statement eq ""} { continue }
    if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> module]} {
      set module [net_name $module]
      set instances($module) {}
      continue
    }
    if {$statement eq "endmodule"} {
      set module ""
      continue
    }
    if {[regexp {^(input|output|inout|wire)\M\s*(.*)$} $statement -> kind rest]} {
      declare $module $kind $rest
      continue
    }
    # An assignment acts as one buffer a bit.
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      foreach target [expression_bits $module $left] source [expression_bits $module $right] {
        lappend instances($module) [list ASSIGN assign[llength $instances($module)] [list A $source Y $target]]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      fail "$file: statement not understood: [string range $statement 0 80]"
    }
    set pins {}
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      lappend pins $pin [expression_bits $module $expression]
    }
    lappend instances($module) [list $cell [net_name $name] $pins]
  }
}

foreach file $netlists {
  if {![file readable $file]} {
    fail "netlist $file is missing"
  }
  read_netlist $file
}
if {![info exists instances($top)]} {
  fail "module $top is in none of $netlists"
}

# CONNECTIVITY
# A pin of a module instance is split into its bits; leaf cells have scalar pins.
set output_pins {Y QN Q GCLK H L CON SN}

proc pin_bits {module cell pin count} {
  global ranges
  if {[info exists ranges($cell,$pin)]} {
    set bits [bus_bits $cell $pin]
    if {[llength $bits] != $count} {
      fail "$module: $count bits on pin $pin of a $cell, which has [llength $bits]"
    }
    return $bits
  }
  return [list $pin]
}

proc index_module {module} {
  global instances ports cell_of conn loads driver output_pins indexed
  if {[info exists indexed($module)]} { return }
  set indexed($module) 1
  foreach entry $instances($module) {
    lassign $entry cell name pins
    set cell_of($module,$name) $cell
    set submodule [info exists instances($cell)]
    foreach {pin nets} $pins {
      foreach bit [pin_bits $module $cell $pin [llength $nets]] net $nets {
        set conn($module,$name,$bit) $net
        if {$submodule} {
          set base [regsub {\[.*$} $bit ""]
          set out [expr {[dict exists $ports($cell) $base] && [dict get $ports($cell) $base] eq "output"}]
        } else {
          set out [expr {$pin in $output_pins || [string match rd_out* $pin]}]
        }
        if {$out} {
          set driver($module,$net) [list $name $bit]
        } else {
          lappend loads($module,$net) [list $name $bit]
        }
      }
    }
  }
}

proc is_port {module net direction} {
  global ports
  set base [regsub {\[.*$} $net ""]
  return [expr {[dict exists $ports($module) $base] && [dict get $ports($module) $base] eq $direction}]
}

# CLOCK ROOTS
# A flop's domain is the input port behind its clock pin, through buffers, inverters and clock gates.
proc clock_root {module net} {
  global driver cell_of conn
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[is_port $module $net input]} {
      return $net
    }
    if {![info exists driver($module,$net)]} {
      fail "$module: clock net $net has no driver"
    }
    lassign $driver($module,$net) name pin
    set cell $cell_of($module,$name)
    if {[regexp {^(BUF|HB|INV|CKINV|ASSIGN)} $cell]} {
      set net $conn($module,$name,A)
    } elseif {[string match ICG* $cell]} {
      set net $conn($module,$name,CLK)
    } else {
      fail "$module: clock net $net is driven by $name ($cell)"
    }
  }
  fail "$module: clock net $net is more than 64 cells from a port"
}

# SCAN MULTIPLEXERS
# A register with an asynchronous clear or set has no scan twin in the kit and takes its scan data through an
# AO22 in front of its D: scan_en on one pin of an AND pair and the chain on the other, inverted scan_en in the
# other pair. Repair may swap the pins of each pair and the pairs themselves, route scan_en through the
# multiplexers' own select inverters, and put buffers between the AO22 and the D pin.

# How a net follows the scan_en port through buffers and inverters: 1 in phase, 0 inverted, -1 not at all.
proc scan_enable_sense {module net} {
  global cell_of conn driver
  set inverted 0
  for {set depth 0} {![is_port $module $net input]} {incr depth} {
    if {$depth >= 64 || ![info exists driver($module,$net)]} { return -1 }
    lassign $driver($module,$net) source pin
    set cell $cell_of($module,$source)
    if {![regexp {^(BUF|HB|INV|CKINV|ASSIGN)} $cell] || ![info exists conn($module,$source,A)]} {
      return -1
    }
    set inverted [expr {$inverted ^ [regexp {^(CK)?INV} $cell]}]
    set net $conn($module,$source,A)
  }
  if {$net ne "scan_en"} { return -1 }
  return [expr {!$inverted}]
}

# The register behind an AO22 that works as a scan multiplexer and the AO22's scan input pin, or an empty list.
proc mux_scan_register {module name} {
  global cell_of conn loads
  if {![string match AO22* $cell_of($module,$name)]} { return {} }
  set scan_pin ""
  set has_select_n 0
  foreach pair {{A1 A2} {B1 B2}} {
    foreach pin $pair other [lreverse $pair] {
      if {![info exists conn($module,$name,$pin)]} { continue }
      set sense [scan_enable_sense $module $conn($module,$name,$pin)]
      if {$sense == 1} { set scan_pin $other }
      if {$sense == 0} { set has_select_n 1 }
    }
  }
  if {$scan_pin eq "" || !$has_select_n || ![info exists conn($module,$name,Y)]} { return {} }
  set registers {}
  set pending [list [list $conn($module,$name,Y) 0]]
  for {set steps 0} {[llength $pending] && $steps < 64} {incr steps} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {![info exists loads($module,$net)]} { continue }
    foreach load $loads($module,$net) {
      lassign $load register pin
      set cell $cell_of($module,$register)
      if {$pin eq "D" && [regexp {^(S?DFF)} $cell] && !$inverted} {
        lappend registers $register
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV|ASSIGN)} $cell] && [info exists conn($module,$register,Y)]} {
        lappend pending [list $conn($module,$register,Y) [expr {$inverted ^ [regexp {^(CK)?INV} $cell]}]]
      }
    }
  }
  if {[llength $registers] != 1} { return {} }
  return [list [lindex $registers 0] $scan_pin]
}

# CHAIN WALK
# From a net, the next element of a chain is a scan flop's SI, the scan input of a register behind a scan
# multiplexer, a partition's scan_in bit or a scan_out port, reached through buffers and inverters. Other loads
# are the flop's functional fan-out.
proc next_elements {module net} {
  global loads cell_of conn instances
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[is_port $module $net output] && [string match scan_out* $net]} {
      lappend found [list port $net $inverted]
    }
    if {![info exists loads($module,$net)]} { continue }
    foreach load $loads($module,$net) {
      lassign $load name pin
      set cell $cell_of($module,$name)
      if {[info exists instances($cell)]} {
        if {[string match {scan_in\[*} $pin]} {
          lappend found [list partition $name $pin $inverted]
        }
      } elseif {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $name $inverted]
      } elseif {[string match AO22* $cell] && [lindex [set mux [mux_scan_register $module $name]] 1] eq $pin} {
        lappend found [list flop [lindex $mux 0] $inverted]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV|ASSIGN)} $cell]} {
        set next $conn($module,$name,Y)
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue [list $next [expr {$inverted ^ [regexp {^(CK)?INV} $cell]}]]
        }
      }
    }
  }
  return $found
}

proc walk_chain {module scan_in} {
  global chain_of cell_of conn on_chain
  if {[info exists chain_of($module,$scan_in)]} {
    return $chain_of($module,$scan_in)
  }
  index_module $module
  set net $scan_in
  set length 0
  set inverted 0
  set root ""
  set first ""
  set last ""
  set where "port $scan_in"
  while {1} {
    set found [next_elements $module $net]
    if {[llength $found] == 0} {
      fail "$module: chain from $scan_in ends after $where ($length flops) at no scan_out"
    }
    if {[llength $found] > 1} {
      fail "$module: chain from $scan_in forks after $where: $found"
    }
    set step [lindex $found 0]
    switch [lindex $step 0] {
      port {
        lassign $step - scan_out step_inverted
        set inverted [expr {$inverted ^ $step_inverted}]
        break
      }
      flop {
        lassign $step - name step_inverted
        if {[info exists on_chain($module,$name)]} {
          fail "$module: $name is reached twice (chains from $on_chain($module,$name) and $scan_in)"
        }
        set on_chain($module,$name) $scan_in
        set flop_root [clock_root $module $conn($module,$name,CLK)]
        set inverted [expr {$inverted ^ $step_inverted ^ 1}]
        set net $conn($module,$name,QN)
        set where $name
      }
      partition {
        lassign $step - name pin step_inverted
        set cell $cell_of($module,$name)
        lassign [walk_chain $cell $pin] inner_out inner_length inner_inverted inner_root inner_first inner_last
        set flop_root [clock_root $module $conn($module,$name,$inner_root)]
        incr length [expr {$inner_length - 1}]
        set inverted [expr {$inverted ^ $step_inverted ^ $inner_inverted}]
        set net $conn($module,$name,$inner_out)
        set where "$name/$inner_out"
        set name "$name/$inner_first"
        set last_inner "$name/$inner_last"
      }
    }
    incr length
    if {$first eq ""} { set first $name }
    set last [expr {[lindex $step 0] eq "partition" ? $last_inner : $name}]
    if {$root eq ""} {
      set root $flop_root
    } elseif {$flop_root ne $root} {
      fail "$module: chain from $scan_in mixes $root and $flop_root (at $where)"
    }
  }
  if {$length == 0} {
    fail "$module: chain from $scan_in holds no flop"
  }
  set chain_of($module,$scan_in) [list $scan_out $length $inverted $root $first $last]
  return $chain_of($module,$scan_in)
}

# TOP CHAINS
# A partition instance is entered through its own netlist, which must be among the files.
index_module $top
set scan_ins [lsort -dictionary [lsearch -all -inline [bus_bits $top scan_in] scan_in*]]
if {[llength $scan_ins] == 0 || ![is_port $top [lindex $scan_ins 0] input]} {
  fail "$top has no scan_in port"
}
set chains {}
set per_domain [dict create]
foreach scan_in $scan_ins {
  lassign [walk_chain $top $scan_in] scan_out length inverted root first last
  if {[string map {scan_in scan_out} $scan_in] ne $scan_out} {
    fail "$top: chain from $scan_in ends at $scan_out"
  }
  lappend chains [list $scan_in $scan_out $length $inverted $root $first $last]
  dict incr per_domain $root
}

# Every scan flop and every register behind a scan multiplexer must be on a chain, and no plain flop may be
# left without its scan twin. The reset synchronizers' flops have no twin and stay out.
set missed 0
set plain 0
set multiplexed [dict create]
foreach module [array names instances] {
  foreach entry $instances($module) {
    lassign $entry cell name
    if {[info exists indexed($module)] && [string match AO22* $cell] \
        && [llength [set mux [mux_scan_register $module $name]]]} {
      set register [lindex $mux 0]
      dict incr multiplexed $module
      if {![info exists on_chain($module,$register)]} {
        if {$missed < 5} { puts stderr "not on a chain: $module/$register" }
        incr missed
      }
    }
    if {[string match SDFH* $cell] && ![info exists on_chain($module,$name)]} {
      if {$missed < 5} { puts stderr "not on a chain: $module/$name" }
      incr missed
    } elseif {[regexp {^DFF(H|L)Q} $cell]} {
      if {$plain < 5} { puts stderr "no scan flop: $module/$name ($cell)" }
      incr plain
    }
  }
}
if {$missed > 0} {
  fail "$top: $missed scan flops are on no chain"
}
if {$plain > 0} {
  fail "$top: $plain flops are not scan flops"
}

foreach pair $expected {
  lassign [split $pair :] domain count
  set traced [expr {[dict exists $per_domain $domain] ? [dict get $per_domain $domain] : 0}]
  if {$traced != $count} {
    fail "$top: $traced chains on $domain, $count expected"
  }
  dict unset per_domain $domain
}
if {[llength $expected] > 0 && [dict size $per_domain] > 0} {
  fail "$top: chains on unexpected clocks: $per_domain"
}

# CHAIN TABLE
file mkdir $out_dir
set report [open $out_dir/chains.txt w]
set index_of [dict create]
foreach chain $chains {
  lassign $chain scan_in scan_out length inverted root first last
  puts $report [format "%-13s %-14s %-10s %5d flops  %s  first %s  last %s" $scan_in $scan_out $root $length \
    [expr {$inverted ? "inverted" : "true    "}] $first $last]
}
close $report

# HARNESS
# Every clock that a chain uses runs from the bench's one shift clock. Scan enable and test mode are 1, the
# resets are released, and every other input is 0.
set roots [lsort -unique [lmap chain $chains {lindex $chain 4}]]
set width [llength [bus_bits $top scan_in]]
set harness [open $out_dir/clu_scan_chains.sv w]
puts $harness "package clu_scan_chains_pkg;"
puts $harness "localparam int CHAINS = [llength $chains];"
puts $harness "localparam int WIDTH = $width;"
foreach {field position} {IN_BIT 0 OUT_BIT 1 LENGTH 2 INVERTED 3} {
  set values {}
  foreach chain $chains {
    set value [lindex $chain $position]
    regexp {\[(\d+)\]$} $value -> value
    lappend values $value
  }
  puts $harness "localparam int ${field} \[CHAINS\] = '{[join $values {, }]};"
}
puts $harness "endpackage\n"
puts $harness "module clu_scan_harness (input wire clock, input wire \[$width-1:0\] scan_in, output wire \[$width-1:0\] scan_out);"
puts $harness "$top dut ("
set connections {}
dict for {port direction} $ports($top) {
  if {$direction eq "input"} {
    if {$port in $roots} {
      lappend connections "  .$port\(clock)"
    } elseif {$port eq "scan_in"} {
      lappend connections "  .scan_in(scan_in)"
    } elseif {$port in {scan_en test_mode} || [string match *rst_n* $port]} {
      lappend connections "  .$port\('1)"
    } else {
      lappend connections "  .$port\('0)"
    }
  } elseif {$port eq "scan_out"} {
    lappend connections "  .scan_out(scan_out)"
  }
}
puts $harness "[join $connections ",\n"]\n);\nendmodule"
close $harness

# Layout-only cells (taps, fill, decap) have no Liberty function; they get empty models.
set stubs [open $out_dir/physical_cells.v w]
set cells {}
foreach module [array names instances] {
  foreach entry $instances($module) {
    lassign $entry cell name pins
    if {[llength $pins] == 0 && ![info exists instances($cell)]} {
      dict set cells $cell 1
    }
  }
}
foreach cell [dict keys $cells] {
  puts $stubs "module $cell;\nendmodule"
}
close $stubs

puts "[llength $chains] chains traced in $top:"
if {[dict size $multiplexed] > 0} {
  puts "  registers behind a scan multiplexer, by module: [join [lsort -stride 2 $multiplexed] { }]"
}
foreach chain $chains {
  lassign $chain scan_in scan_out length inverted root
  puts [format "  %-13s -> %-14s %-10s %5d flops%s" $scan_in $scan_out $root $length [expr {$inverted ? ", inverted" : ""}]]
}
