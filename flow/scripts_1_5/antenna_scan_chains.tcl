# Scan chains of the 1.5 partition: the 1.0 partition's stitching by place,
# toward the scan pins that the 1.5 floorplan fixed where the 1.0 partition
# has them. Spare flops, made just before, are scan flops and join the chains
# like any other.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
}

# Chain i takes the i-th of eight strips of equal flop count from west to east.
# It climbs the western half of its strip and comes back down the eastern half,
# so that both of its ends lie on the band-facing edge. Within each half it
# runs in bands of four rows, turning at the end of every band.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set strip [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length

    set half [expr {($length + 1) / 2}]
    set order {}
    foreach part [list [lrange $strip 0 $half-1] [lrange $strip $half end]] direction {up down} {
        set bands {}
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
        }
        set band_keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set band_keys [lreverse $band_keys]
        }
        set turn 0
        foreach key $band_keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$turn} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set turn [expr {!$turn}]
        }
    }
    lappend chains [list $order [lindex $strip 0 1] [lindex $strip end 1]]
}

# scan pins where the 1.0 partition has them
# The pins were placed at the floorplan from the 1.0 partition's routed DEF
# and are not moved here: chain i still takes the i-th strip from west to
# east, and its ends run to the fixed scan_in[i] and scan_out[i].
set die [$block getDieArea]
set pin_places {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            error "scan chains: no placed pin $pin"
        }
        set box [$bterm getBBox]
        if {[$box yMin] != [$die yMin]} {
            error "scan chains: $pin is not on the band-facing edge"
        }
        dict set pin_places $pin [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

# The chains stay within one flop of each other.
set lengths [lmap chain $chains {llength [lindex $chain 0]}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan chains: lengths $lengths differ by more than one flop"
}

# stitch
# A port buffer sits at each end of a chain. SI of every later flop takes the
# QN of the one before it, so that the chain inverts once per flop.
set in_master [$db findMaster BUFx2_ASAP7_75t_L]
set out_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain 0]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set x [dict get $pin_places "scan_in\[$chain\]"]
    set buffer [new_buffer $block $in_master scan_in_buffer_$chain $x [expr {[$die yMin] + $dbu}]]
    [$buffer findITerm A] connect [$port getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the tie that held the port low until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set x [dict get $pin_places "scan_out\[$chain\]"]
    set buffer [new_buffer $block $out_master scan_out_buffer_$chain $x [expr {[$die yMin] + $dbu}]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net

    puts [format "scan chain %d: %d flops, %s, x %.1f to %.1f um" $chain [llength $order] \
        [expr {[llength $order] % 2 ? "inverting" : "not inverting"}] \
        [expr {double([lindex $chains $chain 1]) / $dbu}] [expr {double([lindex $chains $chain 2]) / $dbu}]]
}

# scan enable tree
# The enable arrives through its port buffer and a tree that the placer's repair
# built with no regard to place. Every scan flop and clock gate SE pin moves to
# a tree of its own: leaves of at most 40 pins by recursive halving of their
# places, eight branches over sixteen leaves each, and one root buffer.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$port_buffer findITerm Y] getNet]
set old_cells {}
set enable_pins {}
set queue [list [list $enable_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend old_cells $inst
            lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
            lassign [$iterm getAvgXY] found x y
            lappend enable_pins [list $iterm $x $y]
        }
    }
}

proc halve {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set middle [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 $middle-1] $limit] [halve [lrange $sorted $middle end] $limit]
}

proc centroid {points} {
    set count [llength $points]
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set leaves [halve $enable_pins 40]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set root_master [$db findMaster BUFx12_ASAP7_75t_L]

set leaf_places {}
foreach pins $leaves {
    set index [llength $leaf_places]
    lassign [centroid $pins] x y
    set buffer [new_buffer $block $leaf_master scan_enable_leaf_buffer_$index $x $y]
    set net [odb::dbNet_create $block scan_enable_leaf_$index]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend leaf_places [list $buffer $x $y]
}

set branch_size [expr {([llength $leaf_places] + 7) / 8}]
set branch_places {}
for {set first 0} {$first < [llength $leaf_places]} {incr first $branch_size} {
    set group [lrange $leaf_places $first [expr {$first + $branch_size - 1}]]
    set index [llength $branch_places]
    lassign [centroid $group] x y
    set buffer [new_buffer $block $branch_master scan_enable_branch_buffer_$index $x $y]
    set net [odb::dbNet_create $block scan_enable_branch_$index]
    [$buffer findITerm Y] connect $net
    foreach leaf $group {
        [[lindex $leaf 0] findITerm A] connect $net
    }
    lappend branch_places [list $buffer $x $y]
}

lassign [centroid $branch_places] x y
set root [new_buffer $block $root_master scan_enable_root_buffer $x $y]
[$root findITerm A] connect $enable_net
set net [odb::dbNet_create $block scan_enable_root]
[$root findITerm Y] connect $net
foreach branch $branch_places {
    [[lindex $branch 0] findITerm A] connect $net
}

# the old tree's cells that now drive nothing
set removed 0
set again 1
while {$again} {
    set again 0
    set kept {}
    foreach inst $old_cells {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        } else {
            lappend kept $inst
        }
    }
    set old_cells $kept
}
puts "scan enable: [llength $enable_pins] SE pins on [llength $leaf_places] leaves and\
    [llength $branch_places] branches, $removed cells of the old tree removed, [llength $old_cells] kept"
