# corners as the flow defines them, on the edited layout's DEF
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the extraction of the edited layout, read for each corner on its own
read_spef -corner slow $::env(EXTRACT_SPEF)
read_spef -corner fast $::env(EXTRACT_SPEF)

# one mode's constraints, with port budgets from this tree
set ::clock_tree_built 1
source constraints/redm_top_1100/$::env(ECO_VIEW_MODE).sdc
set_propagated_clock [all_clocks]

proc worst {side corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco view: no $side path at the $corner corner"
  }
  return $worst
}

set out [open $::env(ECO_VIEW) w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [worst $side $corner]
    puts $out [format "%s %s %.2f" $corner $side $slack]
    puts [format "eco view %s %s %.2f ps" $corner $side $slack]
  }
}
close $out
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 2
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 2
