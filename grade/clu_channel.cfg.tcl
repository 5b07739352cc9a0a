# 1.25 GHz grade of clu_channel: release 1.0's settings, changed below where the grade needs it.
source [file join [file dirname [file normalize [info script]]] .. flow clu_channel.cfg.tcl]
