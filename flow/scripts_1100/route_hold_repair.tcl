# Hold repair after routing, on the parasitics that sign-off extracts
# (release 1.2). The routed layout's extraction by the open extractor is read
# for each corner, the functional mode's constraints are timed with the
# built tree, and hold is repaired to ROUTE_HOLD_MARGIN ps wherever the open
# timer's view (HOLD_VIEW) reads less; setup is repaired only if that view
# reads it negative. Unchanged cells are locked, so only the repair's own and
# resized cells move; the changed nets are routed again incrementally.

# corners as the flow defines them
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(HOLD_IN_ODB)
set block [ord::get_db_block]

# Sign-off's extraction, read for each corner. Nets that it lacked would keep
# their estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(HOLD_SPEF)
read_spef -corner fast $::env(HOLD_SPEF)

cd $::env(HOLD_PROJECT)
set ::clock_tree_built 1
source constraints/redm_top_1100/func.sdc
set_propagated_clock [all_clocks]

# Output budgets against the late arrival of their reference register.
# Sign-off takes that register's late clock arrival as the capture edge of an
# output's setup check, while this timer takes its early arrival less the
# shared trunk, 29 ps earlier at the slow corner on the 1.0 top. The setup
# side of each such output is stated again against the slow corner's late
# arrival, so fast-corner output setup then reads kinder than sign-off's.
proc late_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return $late
}
close [file tempfile written]
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
file delete $written
set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .+\])$}
set restated 0
foreach line $lines {
  if {[regexp $pattern $line -> delay clock reference ports]} {
    set late [late_arrival $clock [get_pins $reference]]
    if {[catch {eval [list set_output_delay [expr {$delay - $late}] -clock $clock -max] $ports} message]} {
      error "hold repair: $message in: $line"
    }
    incr restated
  }
}
if {$restated == 0} {
  error "hold repair: no output budget with a reference pin was found to restate"
}

proc worst {side corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "hold repair: no $side path at the $corner corner"
  }
  return $worst
}

set router {}
foreach corner {slow fast} {
  foreach side {max min} {
    dict set router $corner $side [worst $side $corner]
  }
}
puts [format "route hold: router view before repair, func: setup %.2f ps slow, %.2f ps fast; hold %.2f ps slow, %.2f ps fast" \
  [dict get $router slow max] [dict get $router fast max] [dict get $router slow min] [dict get $router fast min]]

# the open timer's view of the same layout and extraction decides
set view {}
set handle [open $::env(HOLD_VIEW)]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line corner side slack
  dict set view $corner $side $slack
}
close $handle
foreach corner {slow fast} {
  foreach side {max min} {
    if {![dict exists $view $corner $side]} {
      error "hold repair: $::env(HOLD_VIEW) has no $side slack at the $corner corner"
    }
  }
}
puts [format "route hold: sign-off's view before repair, func: setup %.2f ps slow, %.2f ps fast; hold %.2f ps slow, %.2f ps fast" \
  [dict get $view slow max] [dict get $view fast max] [dict get $view slow min] [dict get $view fast min]]

set margin $::env(ROUTE_HOLD_MARGIN)
set setup [expr {min([dict get $view slow max], [dict get $view fast max])}]
set hold [expr {min([dict get $view slow min], [dict get $view fast min])}]
set repaired 0
if {$setup < 0 || $hold < $margin} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -skip_pin_swap
  }
  if {$hold < $margin} {
    repair_timing -hold -hold_margin $margin
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $name
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/route_hold_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set repaired [llength $changed]
}
puts "route hold: $repaired cells added or resized"

set after {}
foreach corner {slow fast} {
  foreach side {max min} {
    dict set after $corner $side [worst $side $corner]
  }
}

write_db $::env(HOLD_OUT_ODB)
set report [open $::env(HOLD_OUT_ODB).repair.txt w]
foreach {name figures} [list router_before $router view_before $view router_after $after] {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts $report [format "%s_%s_%s_ps %.2f" $name [dict get {max setup min hold} $side] $corner \
        [dict get $figures $corner $side]]
    }
  }
}
puts $report "hold_margin_ps $margin"
puts $report "repaired_cells $repaired"
close $report
