source [file join [file dirname [info script]] stream_layers.tcl]
source $::env(TOP_BASE_SCRIPTS)/top_clock_repair.tcl
