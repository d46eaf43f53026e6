set insertion_limit 600.0
set skew_limit 100.0

# insertion is judged in the functional mode at the slow corner
if {![info exists ::env(FLAT_MODE)]} {
    set ::env(FLAT_MODE) func
}
set ::env(FLAT_CORNER) slow
source scripts/flat_load.tcl

# register sinks of clk, macros left out
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend sinks [list [get_full_name $pin] $arrival]
}
if {![llength $sinks]} {
    puts "FAIL no register sinks of clk"
    exit 1
}

# latest and earliest sink, by level
set sorted [lsort -real -index 1 $sinks]
lassign [lindex $sorted 0] early_pin early
lassign [lindex $sorted end] late_pin late
set skew [expr {$late - $early}]
foreach level [concat top $partitions] {
    set times {}
    foreach sink $sinks {
        set owner [lindex [split [lindex $sink 0] /] 0]
        if {$owner eq $level || ($level eq "top" && $owner ni $partitions)} {
            lappend times [lindex $sink 1]
        }
    }
    if {[llength $times]} {
        puts [format "%-11s %6d sinks, insertion %.1f to %.1f ps" $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
        puts "FAIL no register sinks of clk in $level"
        lappend incomplete "no sinks in $level"
    }
}
puts [format "clock clk at the slow corner: %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    [llength $sinks] $late $late_pin $early $early_pin $skew]

set failed 0
if {$late > $insertion_limit} {
    puts [format "FAIL insertion %.1f ps over %.0f ps" $late $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps over %.0f ps" $skew $skew_limit]
    set failed 1
}
foreach item $incomplete {
    puts "FAIL $item"
    set failed 1
}
if {!$failed} {
    puts "PASS clock insertion and skew"
}
exit $failed
