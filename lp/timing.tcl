# SCENES AND PARASITICS
# Functional and shift mode at SS and FF, once for each extraction in LP_SPEF. Sign-off extracts as the hand-off
# does, flat timing reads the router's extraction, and neither is the worse on every path (the two put the
# clock branches apart differently), so a path must meet its target with each.
proc load_swap_timing {} {
  global SCENES SHIFT_SCENES setup_scenes hold_scenes
  set ::clock_tree_built 1
  define_corners {*}[dict keys $SCENES]
  dict for {scene corner} $SCENES {
    foreach lib [scene_lib_files $corner] {
      read_liberty -corner $scene $lib
    }
  }
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  dict for {scene corner} $SHIFT_SCENES {
    define_scene $scene -mode shift -liberty [scene_lib_files $corner]
  }
  set spefs $::env(LP_SPEF)
  if {[llength $spefs] == 0} {
    error "LP_SPEF names no parasitics"
  }
  read_spef [lindex $spefs 0]
  set setup_scenes [list func_ss shift_ss]
  set hold_scenes [list func_ff shift_ff]
  set index 1
  foreach spef [lrange $spefs 1 end] {
    read_spef -name rc$index $spef
    foreach {mode corner} {func SS func FF shift SS shift FF} {
      set scene ${mode}_[string tolower $corner]_rc$index
      define_scene $scene -mode $mode -liberty [scene_lib_files $corner] -spef rc$index
      if {$corner eq "SS"} { lappend setup_scenes $scene } else { lappend hold_scenes $scene }
    }
    incr index
  }
}
