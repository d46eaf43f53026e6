source $::env(SCRIPTS_DIR)/load.tcl

# One corner is loaded a session. With several, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set view_corner $::env(CORNERS)
set database $::env(ABSTRACT_DATABASE)
lassign [find_sdc_file $database] stage sdc
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

# constraints without driving cells
# write_timing_model counts the driving cell of the clock port into every
# arc, so those lines are dropped from a copy of the stage's constraints.
set handle [open $sdc]
set text [read $handle]
close $handle
set command ""
set kept {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if { ![info complete $command] || [string match {*\\} [string trimright $line]] } {
    continue
  }
  if { ![regexp {^\s*set_driving_cell\s} $command] } {
    append kept $command
  }
  set command ""
}
set copy $::env(ABSTRACT_DIR)/redm_antenna_$view_corner.sdc
set handle [open $copy w]
puts -nonewline $handle $kept
close $handle
read_sdc $copy
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage
if { $stage >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif { $stage >= 3 } {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

utl::info FLW 931 "abstract of [file tail $database] at the $view_corner corner"
write_timing_model -library_name redm_antenna_$view_corner \
  $::env(ABSTRACT_DIR)/redm_antenna_$view_corner.lib
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/redm_antenna.lef
}
