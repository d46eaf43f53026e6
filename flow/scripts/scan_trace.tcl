read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# Each chain is followed from its scan_in port through buffers and inverters to
# the next SI pin, and from each flop's QN to the next, until it reaches the
# scan_out port. Inversions are counted on the way, QN and inverters alike.
proc next_stop {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend found {*}[next_stop [[$inst findITerm Y] getNet] \
                [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}

# A clock pin is followed back through the tree's buffers, inverters and gates
# to its port. An odd number of inversions swaps the element's active edge or
# transparent level.
proc clock_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list [$bterm getName] $inverted]
                }
            }
            break
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$gate findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$gate findITerm CLK] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] comes from [$gate getName] ($master), which is no clock buffer or gate"
        }
    }
    error "clock of [[$iterm getInst] getName] reaches no input port"
}

proc clock_event {inst} {
    lassign [clock_port [$inst findITerm CLK]] clock inverted
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
        {^SDFH} {set events {rise fall}}
        {^SDFL} {set events {fall rise}}
        {^DLL} {set events {low high}}
        {^DHL} {set events {high low}}
        default {error "[$inst getName] ($master) is no scan flop or latch"}
    }
    return [list $clock [lindex $events $inverted]]
}

set chains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$port getNet]
    set inverted 0
    set flops {}
    while {1} {
        set stops [next_stop $net $inverted]
        if {[llength $stops] != 1} {
            error "chain $index splits or ends after [llength $flops] flops: [llength $stops] next stops"
        }
        lassign [lindex $stops 0] kind object inverted
        if {$kind eq "port"} {
            break
        }
        lappend flops [list [string map {\\ {}} [$object getName]] $inverted {*}[clock_event $object]]
        set net [[$object findITerm QN] getNet]
        set inverted [expr {!$inverted}]
    }
    lappend chains [list $index [$object getName] $inverted $flops]
    incr index
}

set lengths [lmap chain $chains {llength [lindex $chain 3]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set file [open $::env(SCAN_FILE) w]
puts $file "# chain INDEX INPUT OUTPUT FLOPS INVERTED: INVERTED is 1 where OUTPUT gives the complement of the bit shifted in at INPUT"
puts $file "# flop INDEX POSITION INSTANCE INVERTED CLOCK EDGE: POSITION counts from INPUT, INSTANCE is the flat netlist name, INVERTED is 1 where the flop holds the complement of the bit shifted in, CLOCK is the port that clocks it and EDGE the edge it takes"
foreach chain $chains {
    lassign $chain index output inverted flops
    puts $file "chain $index scan_in\[$index\] $output [llength $flops] $inverted"
    set position 0
    foreach flop $flops {
        puts $file "flop $index $position [join $flop]"
        incr position
    }
}
close $file
puts [format "scan chains: %d, %d to %d flops, imbalance %.2f%%" [llength $chains] $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]
