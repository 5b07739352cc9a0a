if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# CORNER LIBRARIES
# Each corner gets the same groups of cells in every threshold flavour. Corner names are the kit's: SS, TT, FF.
proc kit_lib_files {corner} {
  global platform ASAP7_USE_VT
  set files {}
  foreach vt $ASAP7_USE_VT {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
    }
  }
  return $files
}

# A level whose cfg defines corner_macro_libs also gets its macros' views of each corner, read after the kit's.
proc scene_lib_files {corner} {
  set files [kit_lib_files $corner]
  if {[info procs corner_macro_libs] ne ""} {
    foreach lib [corner_macro_libs $corner] {
      if {$lib ni $files} { lappend files $lib }
    }
  }
  return $files
}

# Scenes are given as pairs of a name and the kit's corner, as {func_ss SS func_ff FF}.
proc read_kit_corners {scenes} {
  read_kit_lefs
  define_corners {*}[dict keys $scenes]
  dict for {scene corner} $scenes {
    foreach lib [scene_lib_files $corner] {
      read_liberty -corner $scene $lib
    }
  }
}

# SCENES
# Functional and shift mode, each at SS and FF. The constraints count port budgets from the mean clock arrival,
# so a stage behind the tree reads them with ::clock_tree_built set.
set SCENES {func_ss SS func_ff FF}
set SHIFT_SCENES {shift_ss SS shift_ff FF}

proc load_stage_scenes {stage} {
  global SCENES SHIFT_SCENES platform
  set ::clock_tree_built 1
  read_kit_corners $SCENES
  read_db [stage_path $stage odb]
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  dict for {scene corner} $SHIFT_SCENES {
    define_scene $scene -mode shift -liberty [scene_lib_files $corner]
  }
  source $platform/setRC.tcl
}

# TIMING SUMMARY
# One line a scene, capturing clock and check: worst slack, total negative slack and failing endpoints, in ps.
proc report_scene_timing {file_name} {
  global SCENES SHIFT_SCENES
  set summary [open $file_name w]
  foreach scene [concat [dict keys $SCENES] [dict keys $SHIFT_SCENES]] {
    foreach check {max min} {
      set label [expr {$check eq "max" ? "setup" : "hold"}]
      set worst [dict create]
      set total [dict create]
      set count [dict create]
      foreach path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 100000 \
          -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set group [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $group]} {
          dict set worst $group $slack
          dict set total $group 0.0
          dict set count $group 0
        }
        if {$slack < 0} {
          dict set total $group [expr {[dict get $total $group] + $slack}]
          dict incr count $group
        }
      }
      foreach group [lsort [dict keys $worst]] {
        puts $summary [format "%-9s %-6s %-12s wns %8.1f tns %10.1f failing %d" $scene $label \
          [string map {" " _} $group] [dict get $worst $group] [dict get $total $group] [dict get $count $group]]
      }
    }
  }
  close $summary
  set summary [open $file_name]
  puts [read $summary]
  close $summary
}

# ROUTER MARKERS
proc count_markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" [string trim $line]]} { incr count }
  }
  close $file
  return $count
}
