# Worst setup slack at each register's data input of a routed level, at the
# slow corner, on an extraction made as sign-off makes it. Settings from the
# environment: SLOW_LIB_FILES, EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_SPEF,
# SLACK_SDC (the mode's constraints), SLACK_FILE and REGISTER_PATTERN.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
read_spef -corner slow $::env(EXTRACT_SPEF)

set ::clock_tree_built 1
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# A register whose D has no constrained path in this mode is written as
# unconstrained, so that the reach script can tell it from a missing line.
# Spare flops are left out: they have no function yet.
set pattern $::env(REGISTER_PATTERN)
set out [open $::env(SLACK_FILE).part w]
set count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match spare_* $name] || ![regexp $pattern [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  if {[llength $pin] != 1} {
    error "register slack: $name has no single D pin"
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    puts $out [format "%s %.2f" $name $slack]
  } else {
    puts $out "$name unconstrained"
  }
  incr count
}
close $out
if {$count == 0} {
  error "register slack: no register matches $pattern"
}
file rename -force $::env(SLACK_FILE).part $::env(SLACK_FILE)
puts "register slack: $count registers"
