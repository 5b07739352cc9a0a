# TARGETS
# From the floorplan plan: utilization after global placement (cells without taps or fill, and macros, over
# the core) within one point, pin edges by port group, macro orientations, scan chains by clock domain and
# the routing and supply layers. The first pin pattern that a port matches gives its edge.
set targets(clu_channel) {
  die {98 72}
  utilization {58.0 1.0}
  routing_layers {M1 M5}
  supply_top_layer M5
  pin_edges {
    north {port_clk port_rst_n req_* res_*}
    south {*}
  }
  centre_pins {core_clk}
  west_of_centre_pins {}
  orientations {}
  halo 2.0
  max_channel 0
  chains {core_clk 3 port_clk 1}
  sync_first_stage {*meta_q*}
  scan_enable scan_en
}
set targets(clu_top) {
  die {442 201}
  utilization {53.0 1.0}
  routing_layers {M1 M7}
  supply_top_layer M9
  pin_edges {
    north {port_clk* port_rst_n* req* res*}
    west {ahb_*}
    south {*}
  }
  centre_pins {core_clk}
  west_of_centre_pins {fab_clk}
  orientations {*u_chan* R0 *u_data0* MY *u_data1* R0 *u_tag* R0}
  halo 2.0
  max_channel 12.0
  north_gap 4.5
  chains {core_clk 3 fab_clk 1}
  sync_first_stage {*meta_q*}
  scan_enable scan_en
}

set design $::env(DESIGN_NAME)

# A layout after its placement stage, such as an ECO's, is held to the utilization of the layout it started
# from, given as planned figure and tolerance.
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} {
  dict set targets($design) utilization $::env(FLOORPLAN_UTILIZATION)
}
set target $targets($design)
source $::env(DESIGN_CONFIG)

# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $ASAP7_USE_VT {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc verdict {ok item detail} {
  set line [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  puts $::report $line
  if {!$ok} { incr ::failures }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# OUTLINE
set die [$block getDieArea]
lassign [dict get $target die] die_width die_height
verdict [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}] die \
  [format "%.3f x %.3f um, planned %s x %s" [um [$die dx]] [um [$die dy]] $die_width $die_height]

# The core is the smallest box that holds every row and macro, since rows are cut where the floorplan keeps
# cells out.
set macros {}
set core_box {}
proc grow {box other} {
  if {$box eq ""} { return $other }
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_box [grow $core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set core_box [grow $core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] planned tolerance
verdict [expr {abs($utilization - $planned) <= $tolerance}] utilization \
  [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), planned %.0f +- %.0f" $utilization \
    $cell_area $macro_area $core_area $planned $tolerance]

# ROUTING AND SUPPLY LAYERS
lassign [dict get $target routing_layers] low_layer high_layer
verdict [expr {$MIN_ROUTING_LAYER in {M1 M2} && $MAX_ROUTING_LAYER eq $high_layer}] routing_setting \
  "flow routes $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, planned $low_layer to $high_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [layer_number $high_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers \
  "[llength $high_pins] signal pins above $high_layer [lrange $high_pins 0 4]"
set supply_top [dict get $target supply_top_layer]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      dict set supply_layers [$layer getName] [$layer getRoutingLevel]
    }
  }
}
set supply_high [tcl::mathfunc::max 0 {*}[dict values $supply_layers]]
verdict [expr {[dict size $supply_layers] > 0 && $supply_high == [layer_number $supply_top]}] supply_layers \
  "supply on [lsort [dict keys $supply_layers]], planned up to $supply_top"

# HALOS AND KEEP-OUTS
# No row may enter a macro's halo, so no cell can be placed there.
set halo [expr {round([dict get $target halo] * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
      lappend intruders "[$row getName] at [$inst getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] halos \
  "[llength $intruders] rows within [dict get $target halo] um of a macro [lrange $intruders 0 2]"

set misplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
        [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      lappend misplaced [$inst getName]
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] halo_cells "[llength $misplaced] cells in a halo [lrange $misplaced 0 2]"

# MACROS
set wrong {}
dict for {pattern orientation} [dict get $target orientations] {
  set count 0
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      incr count
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  if {$count == 0} {
    lappend wrong "none matches $pattern"
  }
}
verdict [expr {[llength $wrong] == 0}] orientations "[llength $macros] macros, wrong: [lrange $wrong 0 3]"

set max_channel [dict get $target max_channel]
if {$max_channel > 0} {
  set partitions {}
  foreach inst $macros {
    if {[string match *u_chan* [$inst getName]]} { lappend partitions $inst }
  }
  set row_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set widest 0.0
  set aligned 1
  for {set index 1} {$index < [llength $row_macros]} {incr index} {
    set west [[lindex $row_macros [expr {$index - 1}]] getBBox]
    set east [[lindex $row_macros $index] getBBox]
    set widest [expr {max($widest, [um [expr {[$east xMin] - [$west xMax]}]])}]
    if {[$east yMin] != [$west yMin]} { set aligned 0 }
  }
  # The north gap holds the port buffers' rows and the partitions' halo below them.
  set north_gap [dict get $target north_gap]
  set gap 0.0
  if {[llength $row_macros]} {
    set gap [um [expr {[$die yMax] - [[[lindex $row_macros 0] getBBox] yMax]}]]
  }
  set north [expr {[llength $row_macros] && $gap <= $north_gap}]
  verdict [expr {[llength $row_macros] == 4 && $aligned && $north && $widest <= $max_channel}] partitions \
    [format "%d in a row at the north: %s, %.2f um below the die edge (at most %.1f), widest channel %.2f um,\
      at most %.0f" [llength $row_macros] [expr {$aligned && $north ? "yes" : "no"}] $gap $north_gap $widest $max_channel]
}

# PINS
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set expected ""
  foreach {edge patterns} [dict get $target pin_edges] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
    }
  }
  incr counted
  set edge [pin_edge $bterm]
  if {$edge ne $expected} {
    lappend wrong "$name $edge"
  }
}
verdict [expr {[llength $wrong] == 0}] pin_edges "$counted ports, on a wrong edge: [llength $wrong] [lrange $wrong 0 4]"

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
foreach name [dict get $target centre_pins] {
  set box [[$block findBTerm $name] getBBox]
  if {abs([$box xCenter] - $centre) > $dbu} { lappend wrong "$name [format %.2f [um [$box xCenter]]]" }
}
foreach name [dict get $target west_of_centre_pins] {
  set box [[$block findBTerm $name] getBBox]
  if {[$box xCenter] >= $centre} { lappend wrong "$name [format %.2f [um [$box xCenter]]]" }
}
verdict [expr {[llength $wrong] == 0}] clock_pins \
  "[dict get $target centre_pins] at the centre, [dict get $target west_of_centre_pins] west of it: [lrange $wrong 0 3]"

# SCAN CHAINS
# Each chain is followed from its scan_in port, through SI and QN, to a scan_out port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Repair may have put buffers or inverters between a QN and the next SI, or in front of the scan_out port.
proc through_buffers {net} {
  set nets [list $net]
  set reached {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend reached $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $reached
}

# A register with an asynchronous clear or set is a scan cell behind a scan multiplexer: an AO22 whose Y reaches
# the register's D, with the chain on one pin of an AND pair and scan enable, in phase, on the other. Scan enable
# is followed back through up to 64 buffers and inverters: repair has strung 17 from the pin to one multiplexer.
proc enable_sense {net} {
  set sense 1
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq [dict get $::target scan_enable] ? $sense : -1}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return -1 }
    set master [[$driver getMaster] getName]
    if {[regexp {^INV} $master]} {
      set sense [expr {1 - $sense}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[$driver getFirstInput] getNet]
  }
  return -1
}

proc mux_register {iterm} {
  set inst [$iterm getInst]
  if {![string match AO22* [[$inst getMaster] getName]]} { return "" }
  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $partners $pin]} { return "" }
  set partner [$inst findITerm [dict get $partners $pin]]
  if {$partner eq "NULL" || [enable_sense [$partner getNet]] != 1} { return "" }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} { return "" }
  foreach reached [through_buffers $out] {
    foreach load [$reached getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$register findITerm RESETN] ne "NULL" ||
          [[$load getMTerm] getName] eq "D" && [$register findITerm SETN] ne "NULL"} {
        return $register
      }
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set register [mux_register $iterm]
        if {$register ne ""} { lappend loads $register }
      }
    }
  }
  return $loads
}

proc chain_end {net} {
  foreach reached [through_buffers $net] {
    foreach bterm [$reached getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
    }
  }
  return ""
}

set chains_by_domain [dict create]
set on_chain 0
set faults {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set to_block 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set to_block 1 }
  }
  if {$to_block} { continue }
  set domains {}
  set last ""
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} { break }
    if {[llength $loads] > 1} {
      lappend faults "[$bterm getName] forks"
      break
    }
    set last [lindex $loads 0]
    incr length
    dict set domains [clock_root [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} { break }
  }
  if {$length == 0} { continue }
  set end [expr {$net eq "NULL" ? "" : [chain_end $net]}]
  if {$end eq ""} { lappend faults "[$bterm getName] reaches no scan_out" }
  if {[dict size $domains] != 1} { lappend faults "[$bterm getName] mixes [dict keys $domains]" }
  foreach pattern [dict get $target sync_first_stage] {
    if {[string match $pattern [$last getName]]} { lappend faults "[$bterm getName] ends on [$last getName]" }
  }
  dict incr chains_by_domain [lindex [dict keys $domains] 0]
  incr on_chain $length
}
set scan_flops 0
set mux_registers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match AO22* $master]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set register [mux_register $iterm]
      if {$register ne ""} { dict set mux_registers [$register getName] 1 }
    }
  }
}
incr scan_flops [dict size $mux_registers]
if {$on_chain != $scan_flops} {
  lappend faults "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops on no chain"
}
set planned [dict get $target chains]
set counts_match [expr {[dict size $chains_by_domain] == [dict size $planned]}]
dict for {domain count} $planned {
  if {![dict exists $chains_by_domain $domain] || [dict get $chains_by_domain $domain] != $count} { set counts_match 0 }
}
verdict [expr {$counts_match && [llength $faults] == 0}] scan_chains \
  "by domain $chains_by_domain, planned $planned; [llength $faults] faults [lrange $faults 0 3]"

set settings [dict create]
foreach chain $SCAN_CHAINS {
  dict incr settings [lindex $chain 2]
}
set settings_match [expr {[dict size $settings] == [dict size $planned]}]
dict for {domain count} $planned {
  if {![dict exists $settings $domain] || [dict get $settings $domain] != $count} { set settings_match 0 }
}
verdict $settings_match scan_setting "flow stitches $settings, planned $planned"

close $report
puts "$failures failed"
exit [expr {$failures > 0}]
