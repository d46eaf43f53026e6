# settings
foreach name {BOUNDARY_MODE BOUNDARY_CHECK BOUNDARY_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set mode $::env(BOUNDARY_MODE)
set check $::env(BOUNDARY_CHECK)
if {$check ni {hold_fast hold_slow setup_slow}} {
    puts "FAIL unknown check $check, expected hold_fast, hold_slow or setup_slow"
    exit 1
}
lassign [split $check _] side corner
set path_delay [dict get {hold min setup max} $side]

# top with the partition as its liberty view, for hold
if {$side eq "hold"} {
    foreach name {BOUNDARY_TOP_NETLIST BOUNDARY_TOP_SPEF BOUNDARY_PARTITION_LIB} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL $name is not set"
            exit 1
        }
    }
    set sdc constraints/redm_top/$mode.sdc
    foreach path [list $::env(BOUNDARY_TOP_NETLIST) $::env(BOUNDARY_TOP_SPEF) $::env(BOUNDARY_PARTITION_LIB) $sdc] {
        if {![file exists $path]} {
            puts "FAIL missing $path"
            exit 1
        }
    }

    set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
    set key [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach kind {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [glob $kit/asap7sc7p5t_${kind}_${vt}_${key}_nldm_*.lib*] 0]
        }
    }
    set macros {fakeram7_128x64 fakeram7_256x32}
    foreach macro $macros {
        read_liberty $kit/$macro.lib
    }
    read_liberty $::env(BOUNDARY_PARTITION_LIB)
    lappend macros redm_antenna
    read_verilog $::env(BOUNDARY_TOP_NETLIST)
    link_design redm_top
    read_spef $::env(BOUNDARY_TOP_SPEF)

    # Sign-off times the top in openroad, whose mean clock arrival leaves the
    # macros' clock pins out. sta counts them and moves the port budgets'
    # reference register, by 0.5 ps at the fast corner, so the macros are
    # named to the budget procs right after the SDC has read them.
    proc name_macros {args} {
        proc ::clock_arrival::macros {} [list return $::macros]
    }
    trace add execution source leave name_macros
    set ::clock_tree_built 1
    source $sdc
    trace remove execution source leave name_macros
    set_propagated_clock [all_clocks]
} else {
    # both levels flat, for setup
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_SDC) constraints/redm_top/$mode.sdc
    source scripts/flat_load.tcl
}

set partitions [lsort [lmap cell [get_cells u_antenna?] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    puts "FAIL [llength $partitions] partition copies in the top netlist, expected 4"
    exit 1
}

# slack through each pin
# A flat boundary pin is hierarchical and has no slack of its own, and the
# slack of the loads beyond it misses part of the reconvergence credit (15 ps
# on bist_fail), so every pin is timed from its paths. That takes about 0.4 s
# a pin in the flat session.
proc clock_pin {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set connected [$net connected_pin_iterator]
    set clock 0
    while {[$connected has_next]} {
        if {[sta::is_clock [$connected next]]} {
            set clock 1
        }
    }
    $connected finish
    return $clock
}

# load that the top puts on an output
proc output_load {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0.00
    }
    return [format %.2f [sta::capacitance_sta_ui [$net capacitance [lindex [sta::scenes] 0] max]]]
}

# partition pins on the net of an input
# A broadcast net drives the same port of several copies, and a change of
# that port's capacitance then counts once for each.
proc shared_pins {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 1
    }
    set count 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        if {[string match u_antenna?/* [get_full_name [$pins next]]]} {
            incr count
        }
    }
    $pins finish
    return $count
}

proc boundary_slack {pin} {
    if {[clock_pin $pin]} {
        return clock
    }
    set slacks [lmap path [find_timing_paths -path_delay $::path_delay -through $pin -group_path_count 1] {
        sta::time_sta_ui [$path slack]
    }]
    if {![llength $slacks]} {
        return unconstrained
    }
    return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

set out [open $::env(BOUNDARY_FILE).part w]
set count 0
set worst ""
foreach instance $partitions {
    set pins {}
    foreach pin [get_pins $instance/*] {
        dict set pins [get_full_name $pin] $pin
    }
    foreach name [lsort -dictionary [dict keys $pins]] {
        set pin [dict get $pins $name]
        set slack [boundary_slack $pin]
        puts $out "$name $mode $check $slack"
        if {$side eq "hold" && [get_property $pin direction] eq "output"} {
            puts $out "$name $mode load_$corner [output_load $pin]"
        } elseif {$side eq "hold"} {
            puts $out "$name $mode shared_$corner [shared_pins $pin]"
        }
        if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $name]
        }
        incr count
    }
}
close $out
if {$count == 0} {
    puts "FAIL no partition pins"
    exit 1
}
file rename -force $::env(BOUNDARY_FILE).part $::env(BOUNDARY_FILE)
if {$worst eq ""} {
    puts "boundary slack $mode $check: $count pins, none constrained"
} else {
    puts "boundary slack $mode $check: $count pins, worst [lindex $worst 0] ps at [lindex $worst 1]"
}
