# worst setup slack by class of path, at the slow corner, on a routed or
# placed top with the grade partition's views
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
if {[info exists ::env(EXTRACT_SPEF)]} {
  read_spef -corner slow $::env(EXTRACT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set mode [expr {[info exists ::env(CLASS_MODE)] ? $::env(CLASS_MODE) : "func"}]
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CLASS_CONSTRAINTS)] ? $::env(CLASS_CONSTRAINTS) : "constraints/redm_top_1100"}]
source $constraints/$mode.sdc
set_propagated_clock [all_clocks]

# classes by start and end, first match wins
set classes {
  ready_in     {^(pilot|data)_ready}                  {}
  fft_in       {^fft_}                                 {}
  stream_out   {}                                      {^(pilot|data)_(valid|last|re|keep)}
  fft_ready    {}                                      {^fft_ready}
  command      {}                                      {^u_antenna[0-3]/cmd_}
  memories     {}                                      {u_macro/}
  to_partition {}                                      {^u_antenna[0-3]/}
  from_partition {^u_antenna[0-3]/}                    {}
  merge        {}                                      {u_merge\.}
  bist         {u_mbist|mbist}                         {}
  top_other    {}                                      {}
}

proc class_of {start end} {
  foreach {name start_pattern end_pattern} $::classes {
    if {$start_pattern ne "" && ![regexp $start_pattern $start]} { continue }
    if {$end_pattern ne "" && ![regexp $end_pattern $end]} { continue }
    return $name
  }
}


set count [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 20000}]
array set worst {}
array set example {}
array set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [expr {[$path slack] * 1e12}]
  set class [class_of $start $end]
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  if {$slack < 0} { incr failing($class) }
}
foreach {name start_pattern end_pattern} $classes {
  if {![info exists worst($name)]} { continue }
  set fails [expr {[info exists failing($name)] ? $failing($name) : 0}]
  puts [format "class %-15s %8.1f ps  %5d failing  %s" $name $worst($name) $fails $example($name)]
}
