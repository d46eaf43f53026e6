foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances in ohms from the platform's RC settings, with V0 at 0 and
# V9 as V8, as sign-off sets them before its extraction. The router's own
# extraction of the 1.0 top read fast-corner hold 2.2 ps kinder than
# sign-off's; this one gives sign-off's file.
set cuts {V0 0.0}
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> cut kilohms]} {
    lappend cuts $cut [expr {$kilohms * 1000.0}]
  }
}
close $rc
lappend cuts V9 [dict get $cuts V8]
dict for {cut ohms} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
