# One corner is loaded a session. With several, the model takes the slow
# corner's clock-to-output at every corner, which hides hold misses in the
# design that reads it.
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

# constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc,
# which flat timing does not, so set_driving_cell commands are left out.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set kept {}
set command {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if { ![info complete $command] || [string match {*\\} [string trimright $line]] } {
    continue
  }
  if { ![regexp {^\s*set_driving_cell\s} $command] } {
    append kept $command
  }
  set command {}
}
set copy $::env(HANDOFF_WORK)/[file rootname [file tail $::env(HANDOFF_LIBERTY)]].sdc
set handle [open $copy w]
puts -nonewline $handle $kept
close $handle
read_sdc $copy

source $::env(HANDOFF_RC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set cell [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
puts "timing model $cell of [file tail $::env(HANDOFF_DATABASE)] at the $corner corner"
write_timing_model -library_name $cell $::env(HANDOFF_LIBERTY)
