# 1.25 GHz grade of clu_top: release 1.0's settings, changed below where the grade needs it.
source [file join [file dirname [file normalize [info script]]] .. flow clu_top.cfg.tcl]
