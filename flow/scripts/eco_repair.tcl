# corners as the flow defines them
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(ECO_IN_ODB)
set block [ord::get_db_block]

# The edited layout's extraction, as sign-off extracts it, read for each
# corner. Nets that it lacked would keep their estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# the functional mode's constraints, with port budgets from this tree
cd $::env(ECO_PROJECT)
set ::clock_tree_built 1
source constraints/redm_top/func.sdc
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
      error "eco view: $message in: $line"
    }
    incr restated
  }
}
if {$restated == 0} {
  error "eco view: no output budget with a reference pin was found to restate"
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
    error "eco view: no $side path at the $corner corner"
  }
  return $worst
}

set figures {}
foreach corner {slow fast} {
  foreach side {max min} {
    dict set figures $corner $side [worst $side $corner]
  }
}
puts [format "eco router view before repair, func: setup %.2f ps slow, %.2f ps fast; hold %.2f ps slow, %.2f ps fast" \
  [dict get $figures slow max] [dict get $figures fast max] [dict get $figures slow min] [dict get $figures fast min]]

# the open timer's view of the same layout and extraction decides
set router_figures $figures
set figures {}
set view [open $::env(ECO_VIEW)]
foreach line [split [string trim [read $view]] \n] {
  lassign $line corner side slack
  dict set figures $corner $side $slack
}
close $view
foreach corner {slow fast} {
  foreach side {max min} {
    if {![dict exists $figures $corner $side]} {
      error "eco view: $::env(ECO_VIEW) has no $side slack at the $corner corner"
    }
  }
}
puts [format "eco view before repair, func: setup %.2f ps slow, %.2f ps fast; hold %.2f ps slow, %.2f ps fast" \
  [dict get $figures slow max] [dict get $figures fast max] [dict get $figures slow min] [dict get $figures fast min]]
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 2 \
  > $::env(REPORTS_DIR)/eco_view_setup_slow.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 2 \
  > $::env(REPORTS_DIR)/eco_view_hold_fast.rpt

# Repair only what the change has cost: a negative slack in this view. The
# cells of the start are locked, so that only the repair's own and resized
# cells move.
set setup [expr {min([dict get $figures slow max], [dict get $figures fast max])}]
set hold [expr {min([dict get $figures slow min], [dict get $figures fast min])}]
set repaired 0
if {$setup < 0 || $hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -skip_pin_swap
  }
  if {$hold < 0} {
    repair_timing -hold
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
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set repaired [llength $changed]
}
puts "eco repair: $repaired cells added or resized"

write_db $::env(ECO_OUT_ODB)
set report [open $::env(ECO_OUT_ODB).repair.txt w]
puts $report [format "router_setup_slow_ps %.2f" [dict get $router_figures slow max]]
puts $report [format "router_hold_fast_ps %.2f" [dict get $router_figures fast min]]
puts $report [format "view_setup_slow_ps %.2f" [dict get $figures slow max]]
puts $report [format "view_setup_fast_ps %.2f" [dict get $figures fast max]]
puts $report [format "view_hold_slow_ps %.2f" [dict get $figures slow min]]
puts $report [format "view_hold_fast_ps %.2f" [dict get $figures fast min]]
puts $report "repaired_cells $repaired"
close $report
