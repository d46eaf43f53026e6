set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/3_3_place_gp_top.rpt

proc area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}

# cells of the top's own
set cells 0
set flops 0
set taps 0
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    if { [$master getName] != "redm_antenna" } {
      set memory_area [expr { $memory_area + [area_um2 $master] }]
    }
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    incr taps
  } else {
    incr cells
    if { [$master isSequential] } {
      incr flops
    }
  }
  set cell_area [expr { $cell_area + [area_um2 $master] }]
}

# band utilization
# The core is the band. Cells and taps are counted over the rows, which leave
# out the memories and their halos, and together with the memories over the
# whole band.
set band [$block getCoreArea]
set band_area [expr { [$band dx] * double([$band dy]) / ($dbu * $dbu) }]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu) }]
}

set report [open $report_file w]
puts $report [format "cells %d (%d flops), taps and end caps %d" $cells $flops $taps]
puts $report [format "band %.0f um2, rows %.0f um2, cells %.0f um2, memories %.0f um2" \
  $band_area $row_area $cell_area $memory_area]
puts $report [format "utilization %.1f%% of the rows (cells), %.1f%% of the band (cells and memories)" \
  [expr { 100.0 * $cell_area / $row_area }] \
  [expr { 100.0 * ($cell_area + $memory_area) / $band_area }]]
puts $report [format "setup wns %.3f ns, tns %.3f ns" \
  [expr { 1e9 * min(0.0, [sta::worst_slack_cmd max]) }] \
  [expr { 1e9 * [sta::total_negative_slack_cmd max] }]]
puts $report ""
close $report

# timing with placement parasitics
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
