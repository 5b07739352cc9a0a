# Release 1.2 settings of clu_top: release 1.0's, with RVT among the flavours that the levels may use.
source [file join [file dirname [file normalize [info script]]] .. flow clu_top.cfg.tcl]
set ASAP7_USE_VT {LVT SLVT RVT}
