# CLOCK GATES
# They are fixed once the taps stand, because the tap placer takes fixed cells for the ends of rows.
# The bank-array gate stands at the centre of the middle band, where the trunk splits, and the insert-engine
# gate beside the trunk's vertical run in the south band, among the engine's logic. Each gate's enable register
# and the inverter behind its QN are fixed beside the gate, so that nothing but wire lies between them.
source [file dirname [info script]]/clu_top.gates.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [list [expr {[$core xMin] / 1000.0}] [expr {[$core xMax] / 1000.0}]]
set core_y [list [expr {[$core yMin] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
set centre_x [expr {([lindex $core_x 0] + [lindex $core_x 1]) / 2.0}]
fix_gate [array_gate] [expr {$centre_x + [lindex $ARRAY_GATE_PLACE 0]}] [lindex $ARRAY_GATE_PLACE 1]
fix_gate [insert_gate] [expr {$centre_x + [lindex $INSERT_GATE_PLACE 0]}] [lindex $INSERT_GATE_PLACE 1]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 within the routing layers, and the M8 and M9 mesh that carries the
# supply across the die and holds its pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0

# M8 and M9 carry no signals, so they are filled at the maximum width of 2 um and the wide-metal spacing of 1 um.
# The 6 um pitch puts three or four straps of each net under every 20 um bump pad, and the bumps feed them all.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via pitches that the default arrays break: V6 needs 45 nm between cuts and V8 a wider pitch for the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars across the macro, met by M5 straps of their own. The partitions'
# supply pins are their M5 straps, met by the core grid's M6.
# Each SRAM draws about 10 mA, the narrow tag SRAM too, so its M5 straps are wider than the core's and it
# gets M7 straps at four times the core's density. The rest of the die keeps the core's M7 for signals.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells clu_channel -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {M5 M6}
