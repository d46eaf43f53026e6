source $::env(TOP_BASE_SCRIPTS)/top_spare_cells.tcl
source [file join [file dirname [info script]] stream_repeaters.tcl]
