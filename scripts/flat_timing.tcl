source scripts/flat_load.tcl

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

puts "flat timing $mode $corner"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# five worst over every group
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "setup WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold WNS %.1f ps TNS %.1f ps" $hold_wns $hold_tns]

set failed 0
if {$setup_wns < 0} {
    puts "FAIL negative setup slack in $mode at $corner"
    set failed 1
}
if {$hold_wns < 0} {
    puts "FAIL negative hold slack in $mode at $corner"
    set failed 1
}
foreach item $incomplete {
    puts "FAIL $item"
    set failed 1
}
if {!$failed} {
    puts "PASS flat timing $mode $corner"
}
exit $failed
