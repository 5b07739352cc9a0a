# Options and checks of the router that OpenROAD spells differently. Flow scripts call these procs by name.

# CLOCK TREE
# The tree builder bounds skew and the slew at register pins itself, in the tool's time unit.
proc tree_limit_options {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# ROUTER CHECK
# Runs the router's rule check on the routed design and writes the markers to the report.
proc check_routing {report} {
  detailed_route -check_only -output_drc $report
}
