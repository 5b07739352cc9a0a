# Release 1.4 settings of clu_channel: the 1.25 GHz grade's.
source [file join [file dirname [file normalize [info script]]] .. grade clu_channel.cfg.tcl]

# FILL
# Most cells beside a freed site are RVT since the grade's swap, and filler placement leaves a site empty where
# no filler of its neighbours' flavour is listed. The netlist writers drop every cell of this list.
lappend FILL_CELLS FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# RECOVERY
# The partition's input pins are timed against its own minimum input delays, and the grade's top delivers at
# least 13.1 ps over each (make boundary-budgets), so the hold buffers between the inputs and the first
# registers may go where the partition's own hold keeps the stage's guard.
set AR_TRY_INPUT_PATHS 1
