read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# partition chains, from the partition's own chain file
set partition_chains [dict create]
set handle [open $::env(SCAN_PARTITION_FILE)]
foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
        chain {
            dict set partition_chains [lindex $line 1] inverted [lindex $line 5]
            dict set partition_chains [lindex $line 1] flops {}
        }
        flop {
            set members [dict get $partition_chains [lindex $line 1] flops]
            lappend members [list [lindex $line 3] [lindex $line 4]]
            dict set partition_chains [lindex $line 1] flops $members
        }
    }
}
close $handle

# The chain is followed from its scan_in port through buffers and inverters to
# the next SI pin, latch or partition pin, and from each flop's QN to the next,
# until it reaches the scan_out port. Inversions are counted on the way.
proc next_stop {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq "redm_antenna" && [string match scan_in* $pin]} {
            lappend found [list partition $iterm $inverted]
        } elseif {$pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst $inverted]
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

set chains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$port getNet]
    set inverted 0
    set flops {}
    set latches {}
    set top_flops 0
    while {1} {
        set stops [next_stop $net $inverted]
        if {[llength $stops] != 1} {
            error "chain $index splits or ends after [llength $flops] flops: [llength $stops] next stops"
        }
        lassign [lindex $stops 0] kind object inverted
        switch -- $kind {
            port {
                break
            }
            flop {
                lappend flops [list [string map {\\ {}} [$object getName]] $inverted]
                incr top_flops
                set net [[$object findITerm QN] getNet]
                set inverted [expr {!$inverted}]
            }
            latch {
                lappend latches [list [llength $flops] [$object getName]]
                set net [[$object findITerm Q] getNet]
            }
            partition {
                set instance [[$object getInst] getName]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> partition_chain
                if {![dict exists $partition_chains $partition_chain]} {
                    error "chain $index enters $instance scan_in\[$partition_chain\], which the partition file lacks"
                }
                foreach flop [dict get $partition_chains $partition_chain flops] {
                    lassign $flop name flop_inverted
                    lappend flops [list $instance/$name [expr {$inverted ^ $flop_inverted}]]
                }
                set inverted [expr {$inverted ^ [dict get $partition_chains $partition_chain inverted]}]
                set net [[[$object getInst] findITerm "scan_out\[$partition_chain\]"] getNet]
            }
        }
    }
    lappend chains [list $index [$object getName] $inverted $flops $latches $top_flops]
    incr index
}

set lengths [lmap chain $chains {llength [lindex $chain 3]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set file [open $::env(SCAN_FILE) w]
puts $file "# chain INDEX INPUT OUTPUT FLOPS INVERTED: INVERTED is 1 where OUTPUT gives the complement of the bit shifted in at INPUT"
puts $file "# flop INDEX POSITION INSTANCE INVERTED: POSITION counts from INPUT, INSTANCE is the flat netlist name, INVERTED is 1 where the flop holds the complement of the bit shifted in"
puts $file "# latch INDEX AFTER INSTANCE: a lockup latch follows the flop at position AFTER - 1 and holds its bit through the high phase"
foreach chain $chains {
    lassign $chain index output inverted flops latches
    puts $file "chain $index scan_in\[$index\] $output [llength $flops] $inverted"
    set position 0
    foreach flop $flops {
        puts $file "flop $index $position [lindex $flop 0] [lindex $flop 1]"
        incr position
    }
    foreach latch $latches {
        puts $file "latch $index [lindex $latch 0] [lindex $latch 1]"
    }
}
close $file
set segments [lmap chain $chains {lindex $chain 5}]
puts [format "scan chains: %d, %d to %d flops, imbalance %.2f%%, top segments %d to %d flops" \
    [llength $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
    [tcl::mathfunc::min {*}$segments] [tcl::mathfunc::max {*}$segments]]
