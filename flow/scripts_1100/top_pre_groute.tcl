source $::env(TOP_BASE_SCRIPTS)/top_route_layers.tcl
source [file join [file dirname [info script]] stream_layers.tcl]
