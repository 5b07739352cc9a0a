# SCAN CELLS
# A scan cell is a scan flop, with its scan input on SI, or a register behind a scan multiplexer: an AO22 with
# scan enable on one pin of an AND pair, the chain on the other, and inverted scan enable in the other pair,
# whose Y drives the register's D. Repair may route the scan enable tree through the multiplexers' own select
# inverters.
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

# Scan cells of the block by name, each with its scan input pin.
proc scan_inputs {} {
  set inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set inputs [$inst getName] [$inst findITerm SI]
      continue
    }
    if {![string match AO22* $master]} { continue }
    set mux [scan_mux_register $inst]
    if {[llength $mux]} {
      dict set inputs [[lindex $mux 0] getName] [lindex $mux 1]
    }
  }
  return $inputs
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN TRACE
# From a net, the scan inputs and scan_out ports that it reaches through buffers and inverters, the nets passed
# on the way and the number of other loads met. Repair may have put buffers and inverter pairs into a link.
proc chain_loads {net owner_of} {
  set found {}
  set passed {}
  set others 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend passed $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $owner_of $key]} {
        lappend found [list cell [dict get $owner_of $key]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $passed && $output ni $pending} { lappend pending $output }
      } else {
        incr others
      }
    }
  }
  return [list $found $passed $others]
}

# A chain as its head net (the net at its first scan input), its cells in order, its tail pin (the input that
# leads from the last cell to the scan_out port), the nets of its links and the nets behind its tail pin.
proc trace_chain {scan_in scan_out owner_of} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  if {$net eq "NULL"} {
    error "$scan_in is not connected"
  }
  set cells {}
  set head ""
  set link_nets {}
  while {1} {
    lassign [chain_loads $net $owner_of] found passed
    if {[llength $found] != 1} {
      error "chain from $scan_in reaches [llength $found] scan inputs or ports after [llength $cells] cells"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne $scan_out} {
        error "chain from $scan_in ends at [$object getName]"
      }
      break
    }
    set inst [[ord::get_db_block] findInst $object]
    if {$head eq ""} {
      set head [[dict get $::scan_input_of $object] getNet]
    } else {
      lappend link_nets {*}$passed
    }
    lappend cells $inst
    set net [scan_output_net $inst]
  }

  # The tail pin is the first buffer input on the way from the last cell to the port behind which lies the
  # port alone, since it follows the chain's new last cell. Repair may have put a buffer that also drives
  # functional loads ahead of it.
  set tail ""
  set pending [list $net]
  while {$tail eq "" && [llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm Y] getNet]
      lassign [chain_loads $output $owner_of] found passed others
      if {[lsearch -index 0 $found port] < 0} { continue }
      if {[llength $found] == 1 && $others == 0} {
        set tail $iterm
        set tail_nets $passed
        break
      }
      lappend pending $output
    }
  }
  if {$tail eq ""} {
    error "chain from $scan_in reaches $scan_out through no buffer of its own"
  }
  return [list $head $cells $tail $link_nets $tail_nets]
}

# CLOCK LEAVES AND GATES
# A cell's leaf is the net at its clock pin. A leaf's gate is the first clock gate above it, or the clock port
# for the free-running part of the tree.
proc leaf_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver getFirstInput] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc cell_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Links within one leaf and within one gate, and the wire estimate from the scan_in port through the cells to
# the scan_out port, in um.
proc chain_figures {scan_in scan_out cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set same_leaf 0
  set same_gate 0
  lassign [port_centre [$block findBTerm $scan_in]] x y
  set length 0
  set previous ""
  foreach inst $cells {
    lassign [pin_centre [dict get $::scan_input_of [$inst getName]]] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$previous ne ""} {
      set leaf [cell_leaf $inst]
      set previous_leaf [cell_leaf $previous]
      if {$leaf eq $previous_leaf} { incr same_leaf }
      if {[dict get $::gate_of $leaf] eq [dict get $::gate_of $previous_leaf]} { incr same_gate }
    }
    lassign [pin_centre [$inst findITerm QN]] x y
    set previous $inst
  }
  lassign [port_centre [$block findBTerm $scan_out]] next_x next_y
  incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
  return [list [expr {[llength $cells] - 1}] $same_leaf $same_gate [expr {$length / double($dbu)}]]
}

# WALK
# The walk moves runs of cells: a cell alone, or cells whose links must stay (see below). Greedy nearest
# neighbour: the gate whose nearest leaf is closest comes next, then its leaves nearest first, and in each leaf
# its runs nearest first. A run belongs to the leaf of its first cell.
proc nearest {items x y} {
  set best -1
  set best_distance ""
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc walk_leaf {runs x y} {
  set items [lmap run $runs {concat [pin_centre [dict get $::scan_input_of [[lindex $run 0] getName]]] [list $run]}]
  set order {}
  while {[llength $items]} {
    set index [nearest $items $x $y]
    set run [lindex $items $index 2]
    set items [lreplace $items $index $index]
    lappend order $run
    lassign [pin_centre [[lindex $run end] findITerm QN]] x y
  }
  return [list $order $x $y]
}

proc walk_domain {runs x y} {
  set members [dict create]
  foreach run $runs {
    dict lappend members [cell_leaf [lindex $run 0]] $run
  }
  set leaves {}
  dict for {leaf leaf_runs} $members {
    set sum_x 0
    set sum_y 0
    foreach run $leaf_runs {
      lassign [pin_centre [dict get $::scan_input_of [[lindex $run 0] getName]]] cell_x cell_y
      incr sum_x $cell_x
      incr sum_y $cell_y
    }
    set count [llength $leaf_runs]
    lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf [dict get $::gate_of $leaf]]
  }

  set order {}
  while {[llength $leaves]} {
    set gate [lindex $leaves [nearest $leaves $x $y] 3]
    set group {}
    set others {}
    foreach leaf $leaves {
      if {[lindex $leaf 3] eq $gate} { lappend group $leaf } else { lappend others $leaf }
    }
    set leaves $others
    while {[llength $group]} {
      set index [nearest $group $x $y]
      set leaf [lindex $group $index 2]
      set group [lreplace $group $index $index]
      lassign [walk_leaf [dict get $members $leaf] $x $y] leaf_order x y
      lappend order {*}$leaf_order
    }
  }
  return $order
}

proc is_sync_first_stage {inst} {
  foreach pattern $::SCAN_SYNC_FIRST_STAGE {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# The output pin or port behind a net through buffers and inverters, with the number of inversions, kept in
# the dictionary named by cache.
proc net_source {net cache} {
  upvar $cache known
  if {[dict exists $known $net]} { return [dict get $known $net] }
  set start $net
  set inverted 0
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} { set source [$bterm getName] }
    }
    if {$source ne ""} { break }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set source "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [[$inst getFirstInput] getNet] eq "NULL"} {
      set source "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set inverted [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
    set net [[$inst getFirstInput] getNet]
  }
  set result [list $source $inverted]
  dict set known $start $result
  return $result
}

# ORDER
# The cells of each clock domain are walked once from the first chain's scan_in port, and the walk is cut into
# the domain's chains near their stitched lengths, in the order of SCAN_CHAINS. The scan-in pins of cells with
# a new predecessor are then connected afresh. Buffers and inverters left without loads on the old links are
# removed, the scan-out buffers follow the chains' new last cells, and the block is legalized.
proc order_scan_chains {} {
  global SCAN_CHAINS SCAN_SYNC_FIRST_STAGE
  set block [ord::get_db_block]

  set ::scan_input_of [scan_inputs]
  set owner_of [dict create]
  dict for {name iterm} $::scan_input_of {
    dict set owner_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
  }

  set chains {}
  set traced 0
  foreach chain $SCAN_CHAINS {
    lassign $chain scan_in scan_out domain
    set trace [trace_chain $scan_in $scan_out $owner_of]
    lappend chains [concat $chain $trace]
    incr traced [llength [lindex $trace 1]]
  }
  if {$traced != [dict size $::scan_input_of]} {
    error "[dict size $::scan_input_of] scan cells, $traced of them on the chains"
  }

  set ::gate_of [dict create]
  foreach chain $chains {
    foreach inst [lindex $chain 4] {
      set leaf [cell_leaf $inst]
      if {![dict exists $::gate_of $leaf]} {
        dict set ::gate_of $leaf [leaf_gate $leaf]
      }
    }
  }

  # Before
  set before [dict create]
  foreach chain $chains {
    lassign $chain scan_in scan_out domain head cells
    dict set before $scan_in [chain_figures $scan_in $scan_out $cells]
  }

  # Fixed links
  # A link whose net is don't-touch (a planned reset tree may pass through a register's output) stays as it
  # is, so its two cells stay neighbours, and a chain whose scan_in or scan_out net is don't-touch keeps its
  # first or last run in place. Runs are the cells joined by such links.
  set runs_of [dict create]
  foreach chain $chains {
    lassign $chain scan_in scan_out domain head cells tail
    set runs {}
    set run {}
    set previous ""
    foreach inst $cells {
      set pin_net [[dict get $::scan_input_of [$inst getName]] getNet]
      if {$previous ne "" && ![$pin_net isDoNotTouch] && ![[scan_output_net $previous] isDoNotTouch]} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set previous $inst
    }
    lappend runs $run
    set first_fixed [$head isDoNotTouch]
    set last_fixed [expr {[[$tail getNet] isDoNotTouch] || [[scan_output_net $previous] isDoNotTouch]}]
    if {$first_fixed && $last_fixed && [llength $runs] > 1} {
      error "chain from $scan_in has don't-touch nets at both ends"
    }
    dict set runs_of $scan_in [list $runs $first_fixed $last_fixed]
  }

  # Walk and cut
  set domains {}
  foreach chain $chains {
    if {[lindex $chain 2] ni $domains} { lappend domains [lindex $chain 2] }
  }
  set ordered [dict create]
  foreach domain $domains {
    set members {}
    set free_runs {}
    foreach chain $chains {
      if {[lindex $chain 2] ne $domain} { continue }
      lappend members $chain
      lassign [dict get $runs_of [lindex $chain 0]] runs first_fixed last_fixed
      if {$first_fixed} { set runs [lrange $runs 1 end] }
      if {$last_fixed} { set runs [lrange $runs 0 end-1] }
      lappend free_runs {*}$runs
    }
    lassign [port_centre [$block findBTerm [lindex $members 0 0]]] x y
    set walk [walk_domain $free_runs $x $y]

    # Each chain takes runs from the walk up to its stitched length, less its fixed runs; the last chain of the
    # domain takes the rest. A run is never split, so a chain may end a cell or two off its stitched length.
    set index 0
    set member 0
    foreach chain $members {
      incr member
      lassign [dict get $runs_of [lindex $chain 0]] runs first_fixed last_fixed
      set head_run {}
      set tail_run {}
      if {$first_fixed} { set head_run [lindex $runs 0] }
      if {$last_fixed} { set tail_run [lindex $runs end] }
      set target [expr {[llength [lindex $chain 4]] - [llength $head_run] - [llength $tail_run]}]
      set taken {}
      set count 0
      while {$index < [llength $walk] && ($member == [llength $members] || $count < $target)} {
        set run [lindex $walk $index]
        incr index
        if {$count > 0 && $member < [llength $members] && $count + [llength $run] > $target \
            && $count + [llength $run] - $target > $target - $count} {
          incr index -1
          break
        }
        lappend taken $run
        incr count [llength $run]
      }

      # A chain must not end on the first stage of a synchronizer: the last run that ends on a plain cell
      # moves to the end.
      if {!$last_fixed} {
        for {set plain [expr {[llength $taken] - 1}]} {$plain >= 0} {incr plain -1} {
          if {![is_sync_first_stage [lindex $taken $plain end]]} { break }
        }
        if {$plain < 0} {
          error "every run of the chain from [lindex $chain 0] ends on a synchronizer's first stage"
        }
        set taken [concat [lreplace $taken $plain $plain] [list [lindex $taken $plain]]]
      }
      set order [concat $head_run {*}$taken $tail_run]
      if {[llength $order] == 0} {
        error "chain from [lindex $chain 0] is left empty"
      }
      dict set ordered [lindex $chain 0] $order
    }
  }

  # Connect
  # Every input pin other than the scan inputs and those on the way to a scan_out port must see the same source
  # afterwards, through buffers and inverters, which is checked below, because a buffer on an old link or ahead
  # of a scan_out port may also drive functional loads.
  set scan_pins [dict create]
  foreach iterm [dict values $::scan_input_of] {
    dict set scan_pins $iterm 1
  }
  foreach chain $chains {
    dict set scan_pins [lindex $chain 5] 1
    foreach net [lindex $chain 7] {
      foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { dict set scan_pins $iterm 1 }
      }
    }
  }
  set sources [dict create]
  set kept [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $scan_pins $iterm] && [$iterm getNet] ne "NULL"} {
        dict set kept $iterm [list [$inst getName] [net_source [$iterm getNet] sources]]
      }
    }
  }

  set old_links {}
  set predecessor [dict create]
  foreach chain $chains {
    lassign $chain scan_in scan_out domain head cells tail link_nets
    foreach net $link_nets { lappend old_links [$net getName] }
    # A cell that keeps its predecessor keeps its link as it is, repair buffers included.
    set previous ""
    foreach inst $cells {
      dict set predecessor $inst $previous
      set previous $inst
    }
    set previous ""
    set order [dict get $ordered $scan_in]
    foreach inst $order {
      if {![dict exists $predecessor $inst] || [dict get $predecessor $inst] ne $previous} {
        set pin [dict get $::scan_input_of [$inst getName]]
        set net [expr {$previous eq "" ? $head : [scan_output_net $previous]}]
        $pin disconnect
        $pin connect $net
      }
      set previous $inst
    }
    if {[lindex $order end] ne [lindex $cells end]} {
      $tail disconnect
      $tail connect [scan_output_net [lindex $order end]]
      set buffer [$tail getInst]
      if {[string match scan_out_buffer* [$buffer getName]]} {
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
      }
    }
  }

  # Buffers and inverters of the old links that drive nothing now
  set removed 0
  set removed_cells [dict create]
  set pending [lsort -unique $old_links]
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { continue }
      if {[$driver isDoNotTouch] || [$net isDoNotTouch]} { continue }
      set input [[$driver getFirstInput] getNet]
      dict set removed_cells [$driver getName] 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next [$input getName] }
    }
    set pending [lsort -unique $next]
  }

  set sources [dict create]
  dict for {iterm entry} $kept {
    lassign $entry inst_name source
    if {[dict exists $removed_cells $inst_name]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [net_source $net sources] ne $source} {
      error "scan order changed the source of $inst_name/[[$iterm getMTerm] getName] from $source"
    }
  }

  # Report
  set totals [dict create]
  foreach chain $chains {
    lassign $chain scan_in scan_out domain
    set order [dict get $ordered $scan_in]
    set after [chain_figures $scan_in $scan_out $order]
    lassign [dict get $before $scan_in] links leaf_before gate_before wire_before
    lassign $after links leaf_after gate_after wire_after
    puts [format "scan order: %-12s %-9s %5d cells, links in one leaf %5d -> %5d, in one gate %5d -> %5d, wire %7.0f -> %7.0f um" \
      $scan_in $domain [llength $order] $leaf_before $leaf_after $gate_before $gate_after $wire_before $wire_after]
    puts [format "scan order: %-12s first %s, last %s" $scan_in [[lindex $order 0] getName] [[lindex $order end] getName]]
    foreach {key value} [list links $links leaf_before $leaf_before leaf_after $leaf_after gate_before $gate_before \
        gate_after $gate_after wire_before $wire_before wire_after $wire_after] {
      dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0) + $value}]
    }
  }
  dict with totals {
    puts [format "scan order: all chains, %d links: in one leaf %d -> %d, in one gate %d -> %d, wire %.0f -> %.0f um, %d link buffers removed" \
      $links $leaf_before $leaf_after $gate_before $gate_after $wire_before $wire_after $removed]
  }

  detailed_placement
  check_placement -verbose
}
