source [file dirname [info script]]/../flow/common.tcl

# Wires are estimated from the placement with the platform's layer resistance and capacitance, which load_stage
# sets, until the routed database gives extracted parasitics.
load_stage 08_detail_place
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
