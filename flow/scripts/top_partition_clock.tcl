# mean clock insertion of the partition's registers at the slow corner
set kit $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $kit/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $kit/fakeram_256x128.lib
set database $::env(PARTITION_DATABASE)
read_db $database
read_sdc [file rootname $database].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set handle [open $::env(PARTITION_CLOCK_FILE) w]
puts $handle [format "%.1f %.1f %.1f %d" $mean [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $handle
puts [format "partition clock: %d registers, mean %.1f ps, %.1f to %.1f ps, from %s" [llength $arrivals] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [file tail $database]]
