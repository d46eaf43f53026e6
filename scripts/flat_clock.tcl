set insertion_limit 600.0
set skew_limit 100.0

# insertion is judged in the functional mode at the slow corner
if {![info exists ::env(FLAT_MODE)]} {
    set ::env(FLAT_MODE) func
}
set ::env(FLAT_CORNER) slow
source scripts/flat_load.tcl

# register sinks of clk
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend registers [list [get_full_name $pin] $arrival]
}
if {![llength $registers]} {
    puts "FAIL no register sinks of clk"
    exit 1
}

# macro sinks of clk
# The macros are found by master rather than through all_registers, so that
# one that clk no longer reaches is named instead of silently left out.
set macro_count 36
set macros {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
    set name [get_full_name $cell]/clk
    if {![llength $pin]} {
        lappend incomplete "no clock pin on macro [get_full_name $cell]"
        continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend incomplete "macro clock pin $name is not reached by clk"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        lappend incomplete "no clock arrival at $name"
        continue
    }
    lappend macros [list $name $arrival]
}
if {[llength $macros] < $macro_count} {
    lappend incomplete "[llength $macros] macro sinks of clk, expected $macro_count"
}

# sinks by level
proc level_times {sinks level partitions} {
    set times {}
    foreach sink $sinks {
        set owner [lindex [split [lindex $sink 0] /] 0]
        if {$owner eq $level || ($level eq "top" && $owner ni $partitions)} {
            lappend times [lindex $sink 1]
        }
    }
    return $times
}
foreach level [concat top $partitions] {
    set times [level_times $registers $level $partitions]
    if {![llength $times]} {
        puts "FAIL no register sinks of clk in $level"
        lappend incomplete "no sinks in $level"
        continue
    }
    set line [format "%-11s %6d registers, insertion %.1f to %.1f ps" $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set times [level_times $macros $level $partitions]
    if {[llength $times]} {
        append line [format ", %d macros, %.1f to %.1f ps" [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
        append line ", no macros"
    }
    puts $line
}

# latest and earliest sink
proc spread {sinks} {
    set sorted [lsort -real -index 1 $sinks]
    return [concat [lindex $sorted end] [lindex $sorted 0]]
}
lassign [spread $registers] late_pin late early_pin early
puts [format "clock clk registers: %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    [llength $registers] $late $late_pin $early $early_pin [expr {$late - $early}]]
if {[llength $macros]} {
    lassign [spread $macros] late_pin late early_pin early
    puts [format "clock clk macros: %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
        [llength $macros] $late $late_pin $early $early_pin [expr {$late - $early}]]
}
lassign [spread [concat $registers $macros]] late_pin late early_pin early
set skew [expr {$late - $early}]
puts [format "clock clk at the slow corner: %d sinks (%d registers, %d macros), insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    [expr {[llength $registers] + [llength $macros]}] [llength $registers] [llength $macros] \
    $late $late_pin $early $early_pin $skew]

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
