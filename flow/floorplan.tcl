source [file dirname [info script]]/common.tcl

# NETLIST
read_kit
foreach netlist $::env(SYNTH_NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# OUTLINE, ROWS AND TRACKS
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source $platform/openRoad/make_tracks.tcl

# MACROS
if {$MACRO_PLACEMENT_TCL ne ""} {
  source $MACRO_PLACEMENT_TCL
}

# PINS
source $IO_CONSTRAINTS
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without an edge: [lrange $unplaced 0 9]"
}

# KEEP-OUTS
# Rows are cut out of each keep-out, so that no cell, tap or short row is left in it.
proc cut_rows_in {region} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $region {expr {round($value * $dbu)}}] x_low y_low x_high y_high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($x_low - $origin_x) / $site_width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $site_width
    }
    set first [expr {($x_high - $origin_x + $site_width - 1) / $site_width}]
    if {$first < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $first * $site_width}] $origin_y $orient \
        HORIZONTAL [expr {$sites - $first}] $site_width
    }
  }
}

foreach region $KEEPOUT_REGIONS {
  cut_rows_in $region
}

# TAPS
tapcell \
  -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X \
  -halo_width_y $MACRO_ROWS_HALO_Y

report_design_area
save_stage 01_floorplan
