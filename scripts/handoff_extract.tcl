source [file dirname [info script]]/../flow/common.tcl

# OpenROAD can't read the router's database, so the layout comes from its DEF.
set name $::env(DESIGN_NAME)
read_kit_lefs
read_def $results/final.def

# VIA RESISTANCE
# The kit's LEF gives the cut layers no resistance, so without these every via would extract as a short. The
# values are the kit's via resistances in ohms, with V9 taken as V8.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit has one set of extraction rules, so the three corners get the same values under their own names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set folder $::env(HANDOFF_SPEF_DIR)
write_spef $folder/${name}_ss.spef
foreach corner {tt ff} {
  file copy -force $folder/${name}_ss.spef $folder/${name}_$corner.spef
}
