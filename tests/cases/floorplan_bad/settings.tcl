source [file join [file dirname [info script]] ../../../flow/settings.tcl]
set signal_layers Metal2-TopMetal2
set scan_chains 1
