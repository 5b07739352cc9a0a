# Release 1.4 settings of clu_channel: the 1.25 GHz grade's.
source [file join [file dirname [file normalize [info script]]] .. grade clu_channel.cfg.tcl]

# FILL
# Most cells beside a freed site are RVT since the grade's swap, and filler placement leaves a site empty where
# no filler of its neighbours' flavour is listed. The netlist writers drop every cell of this list.
lappend FILL_CELLS FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
