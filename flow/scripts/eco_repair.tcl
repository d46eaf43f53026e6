source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco_view.spef

# Timing view as sign-off takes it: one extraction with the platform's rules,
# read for each corner on its own. Read once, the extraction reached the
# slow corner only and the fast corner was timed on estimates.
proc eco_view {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_view.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_view.spef
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco view %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return [list $setup $hold]
}

lassign [eco_view before] setup hold
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Repair only where the change has cost slack. Cells of the start are locked,
# so that only the repair's own and resized cells move.
set repaired 0
if {$setup < $setup_margin || $hold < $hold_margin} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master status
      if {$master eq [[$inst getMaster] getName] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
      } else {
        lappend moved $name
      }
    } else {
      lappend moved $name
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
  set repaired [llength $moved]
  puts "eco repair: $repaired cells added or resized"
  eco_view after
}

write_db $::env(ECO_OUT_ODB)
set report [open $::env(ECO_OUT_ODB).repair.txt w]
puts $report "repaired_cells $repaired"
close $report
