lassign $argv handoff build parasitics
set levels {clu_channel clu_top}
set corners {SS TT FF}

# FILES
# One row a file: level, kind, corner or mode, source under the build folder, name in the hand-off. The shift
# constraints are written straight into the hand-off by their own layout run.
set rows {}
foreach level $levels {
  lappend rows [list $level gds - $build/$level/final.gds $level.gds]
  lappend rows [list $level lef - $build/$level/views/$level.lef $level.lef]
  foreach corner $corners {
    set suffix [string tolower $corner]
    lappend rows [list $level liberty $corner $build/$level/views/${level}_$suffix.lib ${level}_$suffix.lib]
  }
  lappend rows [list $level netlist - $build/$level/views/$level.v $level.v]
  foreach corner $corners {
    set suffix [string tolower $corner]
    lappend rows [list $level spef $corner $parasitics/$level/${level}_$suffix.spef ${level}_$suffix.spef]
  }
  lappend rows [list $level sdc func {} $level.func.sdc]
  lappend rows [list $level sdc shift {} $level.shift.sdc]
}

# COMMIT
# A checkout with changes to tracked or new files is marked, since its files may not be what the commit builds.
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain] ne ""} {
  append commit -dirty
}

# COPY AND MANIFEST
set manifest [open $handoff/MANIFEST.tsv.new w]
puts $manifest [join {level kind corner_or_mode file commit sha256} \t]
foreach row $rows {
  lassign $row level kind condition source name
  set target $handoff/$level/$name
  if {$source ne ""} {
    if {![file isfile $source] || [file size $source] == 0} {
      error "$source is missing or empty"
    }
    file mkdir $handoff/$level
    file copy -force $source $target
  } elseif {![file isfile $target] || [file size $target] == 0} {
    error "$target was not written"
  }
  set sum [lindex [exec sha256sum $target] 0]
  puts $manifest [join [list $level $kind $condition $level/$name $commit $sum] \t]
}
close $manifest
file rename -force $handoff/MANIFEST.tsv.new $handoff/MANIFEST.tsv
puts "hand-off of [join $levels {, }] in $handoff: [llength $rows] files, commit $commit"
