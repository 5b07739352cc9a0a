set handoff $::env(HANDOFF_DIR)
set corner $::env(INTEGRATION_CORNER)
set mode $::env(INTEGRATION_MODE)
set figures_file $::env(INTEGRATION_FIGURES)
set suffix [string tolower $corner]

# LIBRARIES
# Kit cells first, since the first library sets the units. The kit's cell libraries hold timing groups on output
# pins, which the timer skips with one warning each.
suppress_msg 1212
foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty $lib
}
read_liberty $handoff/clu_channel/clu_channel_$suffix.lib

# NETLIST
read_verilog $handoff/clu_top/clu_top.v
if {![link_design -no_black_boxes clu_top]} {
  error "the top's netlist does not link: a cell is in no library"
}
set partitions [get_cells -filter "ref_name == clu_channel" *]
if {[llength $partitions] != 4} {
  error "[llength $partitions] instances of clu_channel in the top's netlist, 4 expected"
}

# CONSTRAINTS AND PARASITICS
# The constraints carry the clocks as propagated, the OCV derates and the port budgets. The parasitics are read
# after them, so that the port loads are timed with the extracted nets.
read_sdc $handoff/clu_top/clu_top.$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $handoff/clu_top/clu_top_$suffix.spef

# Drivers of nets without a load (unused SRAM and adder outputs) have no wire and are left out of the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # An input port that no cell uses has no wire, and is listed by its port name. Its net has the same name.
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  # An output pin left unconnected (an adder's carry) is listed too, with no net to look up.
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "no parasitics for [llength $unannotated] loaded drivers: [lrange $unannotated 0 9]"
}

# WORST SLACK BY GROUP
# Paths bounded by set_max_delay form their own group, as in the timer's reports; every other group is the
# capturing clock.
set figures [open $figures_file w]
foreach {check label} {max setup min hold} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path is_path_delay]} {
      set group path_delay
    } else {
      set group [get_name [get_property $path endpoint_clock]]
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  if {![dict size $worst]} {
    error "no $label path found"
  }
  foreach group [lsort [dict keys $worst]] {
    puts $figures [format "%s %s %s %s %.1f" $mode $corner $label $group [dict get $worst $group]]
  }
  puts $figures [format "%s %s %s worst %.1f" $mode $corner $label [tcl::mathfunc::min {*}[dict values $worst]]]
}
close $figures

# WORST PATHS
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > [file rootname $figures_file].setup.rpt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > [file rootname $figures_file].hold.rpt
