source [file dirname [info script]]/common.tcl

# One run a corner. The kit has one set of extraction rules, so the corners share their wire values and
# differ only in name; each still gets its own file for the top's flat timing.
set corner $::env(VIEW_CORNER)
read_kit_lefs
read_db $results/final.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $results/views
write_spef $results/views/$::env(DESIGN_NAME)_[string tolower $corner].spef
