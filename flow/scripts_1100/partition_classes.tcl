# worst setup slack by class of path in a routed partition, at the slow corner
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
read_spef -corner slow $::env(EXTRACT_SPEF)

set mode [expr {[info exists ::env(CLASS_MODE)] ? $::env(CLASS_MODE) : "func"}]
set ::clock_tree_built 1
source $::env(CLASS_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

# classes by start and end, first match wins
set classes {
  ready_in     {^(pilot|data)_ready$}          {}
  inputs       {^[a-z_]+(\[\d+\])?$}           {}
  outputs      {}                              {^[a-z_]+(\[\d+\])?$}
  macros       {}                              {u_macro/}
  bank_read    {u_bank_|u_macro/}              {}
  rotator      {}                              {u_rotator\.}
  bist         {u_mbist\.}                     {}
  other        {}                              {}
}

proc class_of {start end} {
  foreach {name start_pattern end_pattern} $::classes {
    if {$start_pattern ne "" && ![regexp $start_pattern $start]} { continue }
    if {$end_pattern ne "" && ![regexp $end_pattern $end]} { continue }
    return $name
  }
}

array set worst {}
array set example {}
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 50000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [expr {[$path slack] * 1e12}]
  set class [class_of $start $end]
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
}
foreach {name start_pattern end_pattern} $classes {
  if {[info exists worst($name)]} {
    puts [format "class %-10s %8.1f ps  %s" $name $worst($name) $example($name)]
  }
}
